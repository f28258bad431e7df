#!/usr/bin/env python3
# ----------------------------------------------------------------------
# decoder.py  Output stream decoder and round-trip check
# ----------------------------------------------------------------------

import argparse
import sys

import quarto_model as model


class DecodeError(Exception):
    pass


class Header:
    pass


def parse_header(words):
    if len(words) < model.HEADER_WORDS:
        raise DecodeError("header cut short: %d words" % len(words))
    first = words[0]
    header = Header()
    if first >> 32 != model.SYNC_WORD:
        raise DecodeError("sync word 0x%08x" % (first >> 32))
    if first & 0xF:
        raise DecodeError("word 0 bits 3:0 not zero")
    header.number = (first >> 16) & 0xFFFF
    header.status = (first >> 8) & 0xFF
    header.k = (first >> 4) & 0xF
    if header.status >> 3:
        raise DecodeError("status bits 7:3 not zero")
    if not 1 <= header.k <= model.MAX_CLUSTERS:
        raise DecodeError("K = %d" % header.k)

    # context map
    header.mapping = []
    for c in range(model.CONTEXTS):
        field = (words[1 + c // 16] >> (4 * (c % 16))) & 0xF
        if field >> 3:
            raise DecodeError("context %d map bit 3 set" % c)
        if field >= header.k:
            raise DecodeError("context %d maps to cluster %d of %d" % (c, field, header.k))
        header.mapping.append(field)

    # frequencies
    header.freqs = []
    for q in range(model.MAX_CLUSTERS):
        freqs = []
        for s in range(model.SYMBOLS):
            field = (words[3 + 8 * q + s // 4] >> (16 * (s % 4))) & 0xFFFF
            if field > model.TABLE_SIZE:
                raise DecodeError("cluster %d symbol %d frequency %d" % (q, s, field))
            freqs.append(field)
        total = sum(freqs)
        if q < header.k and total != model.TABLE_SIZE:
            raise DecodeError("cluster %d frequencies sum to %d" % (q, total))
        if q >= header.k and total != 0:
            raise DecodeError("cluster %d above K is not zero" % q)
        header.freqs.append(freqs)

    # group lengths
    header.lengths = [(words[67 + g // 4] >> (16 * (g % 4))) & 0xFFFF for g in range(model.GROUPS)]
    return header


class BitReader:
    def __init__(self, stream, length):
        self.stream = stream
        self.length = length
        self.position = 0

    def read(self, bits):
        if self.position + bits > self.length:
            raise DecodeError("read past the stream end at bit %d" % self.position)
        value = (self.stream >> self.position) & ((1 << bits) - 1)
        self.position += bits
        return value


def decode_group(stream, length, side_info, mapping, tables):
    """Forward decoding. side_info lists (context, raw count) per token."""
    if length == 0:
        if side_info:
            raise DecodeError("empty stream for %d tokens" % len(side_info))
        return []
    if not side_info:
        raise DecodeError("stream of %d bits for an empty group" % length)
    if stream >> length:
        raise DecodeError("bits set past the stream end")

    reader = BitReader(stream, length)
    x = reader.read(32)
    decoded = []
    for context, count in side_info:
        cluster_tables = tables[mapping[context]]
        s, r = model.lookup(cluster_tables.alias, x & (model.TABLE_SIZE - 1))
        x = cluster_tables.freqs[s] * (x >> model.TABLE_BITS) + r
        if x < 0x10000:
            x = (x << 16) | reader.read(16)
        raw = reader.read(count)
        decoded.append(model.Token(context, s, count, raw))
    if x != model.STATE_INIT:
        raise DecodeError("final state 0x%x" % x)
    if reader.position != length:
        raise DecodeError("%d of %d bits used" % (reader.position, length))
    return decoded


def decode_tile(words, tile):
    """Decode one tile from its output words and compare with the tile."""
    header = parse_header(words)
    if header.number != tile.number:
        raise DecodeError("tile number %d, expected %d" % (header.number, tile.number))
    if header.status != tile.status:
        raise DecodeError("status 0x%02x, expected 0x%02x" % (header.status, tile.status))

    tables = [model.ClusterTables(header.freqs[q]) if q < header.k else None
              for q in range(model.MAX_CLUSTERS)]
    position = model.HEADER_WORDS
    for g, group in enumerate(tile.groups):
        length = header.lengths[g]
        count = (length + 63) // 64
        if position + count > len(words):
            raise DecodeError("group %d cut short" % g)
        stream = 0
        for w in range(count):
            stream |= words[position + w] << (64 * w)
        position += count
        side_info = [(token.context, token.count) for token in group]
        decoded = decode_group(stream, length, side_info, header.mapping, tables)
        for index, (got, want) in enumerate(zip(decoded, group)):
            if got != want:
                raise DecodeError("group %d token %d: %s, expected %s" % (g, index, got, want))
    if position != len(words):
        raise DecodeError("%d words after the last group" % (len(words) - position))
    return header


def check_output(input_words, output):
    """Check every tile of an output word list against its input words.

    Raises DecodeError on the first fault and returns the headers.
    """
    tiles = model.tiles_from_words(input_words)
    headers = []
    position = 0
    for tile in tiles:
        end = position
        while end < len(output) and not output[end][1]:
            end += 1
        if end == len(output):
            raise DecodeError("tile %d has no last word" % tile.number)
        words = [data for data, _ in output[position:end + 1]]
        try:
            headers.append(decode_tile(words, tile))
        except DecodeError as error:
            raise DecodeError("tile %d at word %d: %s" % (tile.number, position, error))
        position = end + 1
    if position != len(output):
        raise DecodeError("%d words after the last tile" % (len(output) - position))
    return headers


def read_output(path):
    output = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[1] not in ("0", "1") or len(fields[0]) != 16:
                raise DecodeError("%s:%d: bad line %r" % (path, number, line.rstrip()))
            output.append((int(fields[0], 16), fields[1] == "1"))
    return output


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode and check Quarto-ANS output words")
    parser.add_argument("--in", dest="input", required=True, help="token words given to the encoder")
    parser.add_argument("--out", dest="output", required=True, help="output words to check")
    args = parser.parse_args(argv)
    try:
        headers = check_output(model.read_hex(args.input), read_output(args.output))
    except DecodeError as error:
        print("FAIL %s" % error)
        return 1
    print("PASS %d tiles" % len(headers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
