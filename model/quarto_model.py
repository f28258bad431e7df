#!/usr/bin/env python3
# ----------------------------------------------------------------------
# quarto_model.py  Bit-exact reference model of the encoder
# ----------------------------------------------------------------------

import argparse
import math
import sys
from collections import namedtuple

# ======================================================================
# Constants
# ======================================================================

CONTEXTS       = 32
SYMBOLS        = 32
GROUPS         = 8
GROUP_TOKENS   = 256
MAX_CLUSTERS   = 8
TABLE_BITS     = 12
TABLE_SIZE     = 1 << TABLE_BITS
BUCKET_SIZE    = 128
STATE_INIT     = 0x00130000
SYNC_WORD      = 0x4A584C54
HEADER_WORDS   = 69

COUNT_CONFIG   = 31
REG_LIMIT      = 0
REG_TILE_END   = 1

STATUS_RESERVED   = 0x01
STATUS_OVERFULL   = 0x02
STATUS_BAD_CONFIG = 0x04

Token = namedtuple("Token", "context symbol count raw")


class Tile:
    def __init__(self, number, limit):
        self.number = number
        self.limit = limit
        self.status = 0
        self.groups = [[] for _ in range(GROUPS)]

    def tokens(self):
        return [token for group in self.groups for token in group]

    def counts(self):
        counts = [[0] * SYMBOLS for _ in range(CONTEXTS)]
        for token in self.tokens():
            counts[token.context][token.symbol] += 1
        return counts


# ======================================================================
# Token words and tile framing
# ======================================================================

def token_word(context, symbol, count, raw=0, group_end=False):
    return ((context & 31) << 27) | ((symbol & 31) << 22) | ((count & 31) << 17) \
        | (int(bool(group_end)) << 16) | (raw & 0xFFFF)


def config_word(register, value=0):
    return ((register & 31) << 27) | (COUNT_CONFIG << 17) | (value & 0xFFFF)


def tiles_from_words(words, with_open=False):
    """Split a word stream into complete tiles.

    The tile still open at the end of the stream is not returned unless
    with_open is set, in which case (tiles, open_tile) is returned.
    """
    tiles = []
    limit_register = 8
    tile = Tile(0, limit_register)
    group = 0
    group_size = 0
    tile_started = False

    def close_group():
        nonlocal group, group_size, tile, tile_started
        if group == GROUPS - 1:
            tiles.append(tile)
            tile = Tile((tile.number + 1) & 0xFFFF, limit_register)
            group = 0
            tile_started = False
        else:
            group += 1
            tile_started = True
        group_size = 0

    for word in words:
        count = (word >> 17) & 31
        group_end = (word >> 16) & 1
        context = (word >> 27) & 31

        # configuration words
        if count == COUNT_CONFIG:
            if context == REG_LIMIT:
                value = word & 15
                if 1 <= value <= MAX_CLUSTERS:
                    limit_register = value
                    if not tile_started:
                        tile.limit = value
                else:
                    tile.status |= STATUS_BAD_CONFIG
            elif context == REG_TILE_END:
                if tile_started:
                    group = GROUPS - 1
                    close_group()
            else:
                tile.status |= STATUS_BAD_CONFIG
            continue

        # reserved counts
        if count > 16:
            tile.status |= STATUS_RESERVED
            if group_end:
                close_group()
            continue

        # tokens
        raw = word & ((1 << count) - 1)
        tile.groups[group].append(Token(context, (word >> 22) & 31, count, raw))
        tile_started = True
        group_size += 1
        if group_size == GROUP_TOKENS and not group_end:
            tile.status |= STATUS_OVERFULL
        if group_end or group_size == GROUP_TOKENS:
            close_group()

    if with_open:
        return tiles, (tile if tile_started or tile.status else None)
    return tiles


# ======================================================================
# Fixed-point log and entropy cost
# ======================================================================

# Every entry lies at least 0.001 away from a half, so double precision
# rounds it exactly.
LOGTAB = [int(math.floor(64.0 * math.log2(1.0 + i / 64.0) + 0.5)) for i in range(64)]


def log_fixed(n):
    if n == 0:
        return 0
    exponent = n.bit_length() - 1
    index = ((n << (11 - exponent)) >> 5) & 63
    return 64 * exponent + LOGTAB[index]


def term(n):
    return n * log_fixed(n)


def cost(histogram):
    return term(sum(histogram)) - sum(term(n) for n in histogram)


def add(a, b):
    return [x + y for x, y in zip(a, b)]


def delta(a, b):
    return cost(add(a, b)) - cost(a) - cost(b)


# ======================================================================
# Clustering
# ======================================================================

class ClusterTrace:
    def __init__(self):
        self.context_costs = [0] * CONTEXTS
        self.seeds = []
        self.seed_scores = []
        self.seed_rounds = []
        self.assign_deltas = {}
        self.evaluations = 0
        self.decisions = 0


def cluster(tile, trace=None):
    """Return (K, map[32], cluster histograms[8][32]) for one tile."""
    return cluster_counts(tile.counts(), tile.limit, trace)


def cluster_counts(counts, limit, trace=None):
    if trace is None:
        trace = ClusterTrace()
    totals = [sum(row) for row in counts]
    used = [c for c in range(CONTEXTS) if totals[c] > 0]
    empty = [[0] * SYMBOLS for _ in range(MAX_CLUSTERS)]

    # own costs
    own = [cost(counts[c]) for c in range(CONTEXTS)]
    trace.context_costs = own
    trace.evaluations += len(used)

    if not used:
        return 1, [0] * CONTEXTS, empty

    # seeds
    first = max(used, key=lambda c: (totals[c], -c))
    seeds = [first]
    trace.seeds.append(first)
    trace.seed_scores.append(None)
    nearest = {}
    while len(seeds) < limit and len(seeds) < len(used):
        newest = seeds[-1]
        for c in used:
            if c in seeds:
                continue
            value = cost(add(counts[c], counts[newest])) - own[c] - own[newest]
            trace.evaluations += 1
            nearest[c] = value if c not in nearest else min(nearest[c], value)
        trace.seed_rounds.append({c: nearest[c] for c in used if c not in seeds})
        best = None
        for c in used:
            if c in seeds:
                continue
            if best is None or nearest[c] > nearest[best]:
                best = c
        seeds.append(best)
        trace.seeds.append(best)
        trace.seed_scores.append(nearest[best])
        trace.decisions += 1

    # assignment
    k = len(seeds)
    histograms = [list(counts[seed]) for seed in seeds]
    histogram_costs = [own[seed] for seed in seeds]
    mapping = [0] * CONTEXTS
    for j, seed in enumerate(seeds):
        mapping[seed] = j
    for c in range(CONTEXTS):
        if c in seeds or totals[c] == 0:
            continue
        best = None
        best_delta = None
        best_cost = None
        values = []
        for j in range(k):
            merged = cost(add(histograms[j], counts[c]))
            trace.evaluations += 1
            value = merged - histogram_costs[j] - own[c]
            values.append(value)
            if best is None or value < best_delta:
                best, best_delta, best_cost = j, value, merged
        trace.assign_deltas[c] = values
        trace.decisions += 1
        mapping[c] = best
        histograms[best] = add(histograms[best], counts[c])
        histogram_costs[best] = best_cost

    return k, mapping, histograms + empty[k:]


# ======================================================================
# Normalization and alias table
# ======================================================================

def normalize(histogram):
    total = sum(histogram)
    if total == 0:
        return [TABLE_SIZE] + [0] * (SYMBOLS - 1)
    freqs = [0 if n == 0 else max(1, n * TABLE_SIZE // total) for n in histogram]
    largest = max(range(SYMBOLS), key=lambda s: (histogram[s], -s))
    freqs[largest] += TABLE_SIZE - sum(freqs)
    return freqs


def alias_table(freqs):
    """Return (cutoff, sym, offset), 32 buckets each."""
    buckets = SYMBOLS
    cutoff = list(freqs)
    sym = list(range(buckets))
    offset = [0] * buckets

    for s in range(buckets):
        if freqs[s] == TABLE_SIZE:
            return [0] * buckets, [s] * buckets, [BUCKET_SIZE * i for i in range(buckets)]

    under = []
    over = []
    for i in range(buckets):
        if cutoff[i] > BUCKET_SIZE:
            over.append(i)
        elif cutoff[i] < BUCKET_SIZE:
            under.append(i)

    while over:
        donor = over[-1]
        taker = under.pop()
        moved = BUCKET_SIZE - cutoff[taker]
        cutoff[donor] -= moved
        sym[taker] = donor
        offset[taker] = cutoff[donor]
        if cutoff[donor] < BUCKET_SIZE:
            over.pop()
            under.append(donor)
        elif cutoff[donor] == BUCKET_SIZE:
            over.pop()

    for i in range(buckets):
        if cutoff[i] == BUCKET_SIZE:
            sym[i] = i
            offset[i] = 0
            cutoff[i] = 0
        else:
            offset[i] = (offset[i] - cutoff[i]) % TABLE_SIZE
    return cutoff, sym, offset


def lookup(table, x):
    cutoff, sym, offset = table
    bucket = x >> 7
    position = x & (BUCKET_SIZE - 1)
    if position >= cutoff[bucket]:
        return sym[bucket], (offset[bucket] + position) % TABLE_SIZE
    return bucket, position


def slot_table(table):
    """Inverse of lookup: slots[s][r] is the slot x that decodes to (s, r)."""
    slots = [dict() for _ in range(SYMBOLS)]
    for x in range(TABLE_SIZE):
        s, r = lookup(table, x)
        slots[s][r] = x
    return [[slots[s][r] for r in range(len(slots[s]))] for s in range(SYMBOLS)]


def slot(slots, s, r):
    return slots[s][r]


class ClusterTables:
    def __init__(self, freqs):
        self.freqs = freqs
        self.alias = alias_table(freqs)
        self.slots = slot_table(self.alias)


def build_tables(k, histograms):
    freqs = [normalize(histograms[q]) if q < k else [0] * SYMBOLS for q in range(MAX_CLUSTERS)]
    return [ClusterTables(freqs[q]) if q < k else None for q in range(MAX_CLUSTERS)], freqs


# ======================================================================
# rANS group stream
# ======================================================================

def encode_group(tokens, mapping, tables):
    """Return (stream, length): bit i of stream is S[i]."""
    if not tokens:
        return 0, 0
    stream = 0
    length = 0

    def push(value, bits):
        nonlocal stream, length
        stream = (stream << bits) | (value & ((1 << bits) - 1))
        length += bits

    x = STATE_INIT
    for token in reversed(tokens):
        cluster_tables = tables[mapping[token.context]]
        f = cluster_tables.freqs[token.symbol]
        push(token.raw, token.count)
        if (x >> 20) >= f:
            push(x & 0xFFFF, 16)
            x >>= 16
        x = ((x // f) << TABLE_BITS) + cluster_tables.slots[token.symbol][x % f]
    push(x, 32)
    return stream, length


# ======================================================================
# Tile encoding and output framing
# ======================================================================

class TileResult:
    pass


def encode_tile(tile):
    result = TileResult()
    result.tile = tile
    result.trace = ClusterTrace()
    result.k, result.mapping, result.histograms = cluster(tile, result.trace)
    result.tables, result.freqs = build_tables(result.k, result.histograms)
    result.streams = [encode_group(group, result.mapping, result.tables) for group in tile.groups]
    result.words = tile_words(tile, result)
    return result


def tile_words(tile, result):
    header = [(SYNC_WORD << 32) | (tile.number << 16) | (tile.status << 8) | (result.k << 4)]

    # context map
    for word_index in range(2):
        word = 0
        for c in range(16 * word_index, 16 * word_index + 16):
            word |= result.mapping[c] << (4 * (c % 16))
        header.append(word)

    # frequencies
    for q in range(MAX_CLUSTERS):
        for part in range(SYMBOLS // 4):
            word = 0
            for s in range(4 * part, 4 * part + 4):
                word |= result.freqs[q][s] << (16 * (s % 4))
            header.append(word)

    # group lengths
    for word_index in range(2):
        word = 0
        for g in range(4 * word_index, 4 * word_index + 4):
            word |= result.streams[g][1] << (16 * (g % 4))
        header.append(word)

    words = list(header)
    for stream, length in result.streams:
        for w in range((length + 63) // 64):
            words.append((stream >> (64 * w)) & 0xFFFFFFFFFFFFFFFF)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def encode_words(words):
    """Return (output words as (data64, last), index of each tile's header)."""
    output = []
    starts = []
    for tile in tiles_from_words(words):
        starts.append(len(output))
        output.extend(encode_tile(tile).words)
    return output, starts


# ======================================================================
# Intermediate value dump
# ======================================================================

def dump_tile(result, out):
    tile = result.tile
    trace = result.trace
    counts = tile.counts()
    print("tile %d  status 0x%02x  limit %d  tokens %d" % (tile.number, tile.status, tile.limit,
                                                            len(tile.tokens())), file=out)

    print("  context  total  cost      counts (symbol:count)", file=out)
    for c in range(CONTEXTS):
        total = sum(counts[c])
        if total == 0:
            continue
        pairs = " ".join("%d:%d" % (s, n) for s, n in enumerate(counts[c]) if n)
        print("  %7d  %5d  %8d  %s" % (c, total, trace.context_costs[c], pairs), file=out)

    seeds = ", ".join("%d" % s if d is None else "%d (d %d)" % (s, d)
                      for s, d in zip(trace.seeds, trace.seed_scores))
    print("  seeds    %s" % (seeds or "none"), file=out)
    for number, scores in enumerate(trace.seed_rounds, 1):
        text = " ".join("%d:%d" % (c, d) for c, d in sorted(scores.items()))
        print("  round %d  nearest delta  %s" % (number, text), file=out)
    for c, values in sorted(trace.assign_deltas.items()):
        print("  assign   context %2d  deltas %s  -> %d" % (c, values, result.mapping[c]), file=out)
    print("  K        %d" % result.k, file=out)
    print("  map      %s" % " ".join(str(q) for q in result.mapping), file=out)
    print("  evaluations %d  decisions %d" % (trace.evaluations, trace.decisions), file=out)

    for q in range(result.k):
        print("  cluster %d  total %d" % (q, sum(result.histograms[q])), file=out)
        print("    counts  %s" % " ".join(str(n) for n in result.histograms[q]), file=out)
        print("    freqs   %s" % " ".join(str(f) for f in result.freqs[q]), file=out)
        cutoff, sym, offset = result.tables[q].alias
        print("    cutoff  %s" % " ".join(str(v) for v in cutoff), file=out)
        print("    sym     %s" % " ".join(str(v) for v in sym), file=out)
        print("    offset  %s" % " ".join(str(v) for v in offset), file=out)

    lengths = " ".join("%d" % length for _, length in result.streams)
    sizes = " ".join("%d" % len(group) for group in tile.groups)
    print("  group tokens  %s" % sizes, file=out)
    print("  group bits    %s" % lengths, file=out)
    print("  words         %d" % len(result.words), file=out)
    print("", file=out)


# ======================================================================
# Command line
# ======================================================================

def read_hex(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            try:
                value = int(text, 16)
            except ValueError:
                raise SystemExit("%s:%d: not a hex word: %r" % (path, number, line.rstrip()))
            if value >> 32:
                raise SystemExit("%s:%d: wider than 32 bits" % (path, number))
            words.append(value)
    return words


def write_hex(path, output):
    with open(path, "w") as handle:
        for data, last in output:
            handle.write("%016x %d\n" % (data, int(last)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Quarto-ANS reference model")
    parser.add_argument("--in", dest="input", required=True, help="token words, one hex word a line")
    parser.add_argument("--out", dest="output", help="output words, 16 hex digits and the last bit")
    parser.add_argument("--dump", action="store_true", help="print intermediate values per tile")
    args = parser.parse_args(argv)

    words = read_hex(args.input)
    tiles, open_tile = tiles_from_words(words, with_open=True)
    output = []
    for tile in tiles:
        result = encode_tile(tile)
        output.extend(result.words)
        if args.dump:
            dump_tile(result, sys.stdout)
    if args.output:
        write_hex(args.output, output)

    if open_tile is not None:
        print("note: tile %d is still open at the end of the input and is not encoded"
              % open_tile.number, file=sys.stderr)
    print("%d tiles, %d output words" % (len(tiles), len(output)), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
