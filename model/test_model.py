# ----------------------------------------------------------------------
# test_model.py  Self-tests of the reference model and decoder
# ----------------------------------------------------------------------

import io
import os
import random
import tempfile
import unittest
from contextlib import redirect_stderr, redirect_stdout

import decoder
import quarto_model as model
import schedule

W = model.token_word
LIMIT = model.REG_LIMIT
TILE_END = model.REG_TILE_END


def random_token(rng, group_end=False, context=None, symbol=None):
    count = rng.randint(0, 16)
    return W(rng.randrange(32) if context is None else context,
             rng.randrange(32) if symbol is None else symbol,
             count, rng.getrandbits(16), group_end)


def full_tile(rng):
    return [random_token(rng, index == 255) for _ in range(8) for index in range(256)]


def group_end_reserved(count=20):
    return W(0, 0, count, 0, True)


class RoundTrip(unittest.TestCase):

    def check(self, words, tiles=None):
        output, starts = model.encode_words(words)
        headers = decoder.check_output(words, output)
        if tiles is not None:
            self.assertEqual(len(headers), tiles)
        self.assertEqual(len(starts), len(headers))
        for start in starts:
            self.assertEqual(output[start][0] >> 32, model.SYNC_WORD)
        return output, headers

    def test_full_tiles(self):
        rng = random.Random(11)
        words = []
        for _ in range(3):
            words += full_tile(rng)
        output, headers = self.check(words, 3)
        self.assertEqual([h.number for h in headers], [0, 1, 2])
        self.assertEqual([h.status for h in headers], [0, 0, 0])
        self.assertEqual([h.k for h in headers], [8, 8, 8])

    def test_skewed_full_tile(self):
        rng = random.Random(12)
        words = []
        for g in range(8):
            for index in range(256):
                context = rng.choice([0, 0, 0, 1, 2, 5, 17, 31])
                symbol = min(31, int(rng.expovariate(0.5 + context / 8)))
                words.append(W(context, symbol, rng.randint(0, 3), rng.getrandbits(16), index == 255))
        self.check(words, 1)

    def test_short_groups(self):
        rng = random.Random(13)
        words = []
        for _ in range(4):
            for g in range(8):
                size = rng.randint(1, 200)
                words += [random_token(rng, index == size - 1) for index in range(size)]
        self.check(words, 4)

    def test_empty_groups(self):
        rng = random.Random(14)
        words = []
        for g in range(8):
            if g in (0, 3, 7):
                words.append(group_end_reserved())
            else:
                words += [random_token(rng, index == 9) for index in range(10)]
        output, headers = self.check(words, 1)
        self.assertEqual(headers[0].status, model.STATUS_RESERVED)
        self.assertEqual([headers[0].lengths[g] == 0 for g in range(8)],
                         [g in (0, 3, 7) for g in range(8)])

    def test_one_token_tile(self):
        words = [W(3, 9, 5, 0x15), model.config_word(TILE_END)]
        output, headers = self.check(words, 1)
        self.assertEqual(headers[0].k, 1)
        self.assertEqual(headers[0].lengths, [37, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(len(output), model.HEADER_WORDS + 1)
        self.assertTrue(output[-1][1])

    def test_one_context_and_symbol(self):
        words = [W(6, 21, 4, 0xA, index == 255) for _ in range(8) for index in range(256)]
        output, headers = self.check(words, 1)
        self.assertEqual(headers[0].k, 1)
        self.assertEqual(headers[0].freqs[0][21], 4096)
        # A frequency of 4096 leaves the state unchanged, so only raw bits follow it.
        self.assertEqual(headers[0].lengths, [32 + 256 * 4] * 8)
        first_group = output[model.HEADER_WORDS][0]
        self.assertEqual(first_group & 0xFFFFFFFF, model.STATE_INIT)

    def test_one_symbol_cluster(self):
        rng = random.Random(15)
        words = []
        for index in range(600):
            if index % 3 == 0:
                words.append(W(4, 7, 2, index))
            else:
                words.append(W(rng.randrange(8, 16), rng.randrange(32), 3, index))
        words.append(model.config_word(TILE_END))
        tile = model.tiles_from_words(words)[0]
        k, mapping, histograms = model.cluster(tile)
        q = mapping[4]
        self.assertTrue(k > 1)
        self.assertEqual(model.normalize(histograms[q])[7], 4096)
        self.check(words, 1)

    def test_known_answer_single_token(self):
        words = [W(0, 0, 0, 0), model.config_word(TILE_END)]
        output, _ = model.encode_words(words)
        self.assertEqual(output[0], (0x4A584C5400000010, False))
        self.assertEqual(output[1], (0, False))
        self.assertEqual(output[3], (4096, False))
        self.assertEqual(output[67], (32, False))
        self.assertEqual(output[69], (model.STATE_INIT, True))
        self.assertEqual(len(output), 70)

    def test_known_answer_two_symbols(self):
        # Worked by hand: f = 2048 for symbols 0 and 1, slot(1, 0) = 128 and
        # slot(0, 128) = 256, so the state goes 0x130000, 0x260080, 0x4C0100.
        words = [W(0, 0, 3, 5), W(0, 1, 0, 0), model.config_word(TILE_END)]
        output, _ = model.encode_words(words)
        self.assertEqual(output[3], (0x0000000008000800, False))
        self.assertEqual(output[67], (35, False))
        self.assertEqual(output[69], (0x00000005004C0100, True))
        table = model.alias_table([2048, 2048] + [0] * 30)
        self.assertEqual(table[1][2:], [0] * 15 + [1] * 15)
        self.assertEqual(table[2][2:], [128 * i for i in range(1, 16)] * 2)

    def test_zero_token_tile(self):
        words = [group_end_reserved(17 + g) for g in range(8)]
        output, headers = self.check(words, 1)
        self.assertEqual(len(output), model.HEADER_WORDS)
        self.assertEqual([last for _, last in output].index(True), 68)
        self.assertEqual(headers[0].k, 1)
        self.assertEqual(headers[0].freqs[0][0], 4096)
        self.assertEqual(headers[0].status, model.STATUS_RESERVED)


class Framing(unittest.TestCase):

    def test_limit_from_next_tile(self):
        rng = random.Random(21)
        words = full_tile(rng)
        words[700:700] = [model.config_word(LIMIT, 2)]
        words += full_tile(rng)
        words += [model.config_word(LIMIT, 5)]
        words += full_tile(rng)
        words += full_tile(rng)
        tiles = model.tiles_from_words(words)
        self.assertEqual([t.limit for t in tiles], [8, 2, 5, 5])
        output, starts = model.encode_words(words)
        headers = decoder.check_output(words, output)
        self.assertEqual([h.k for h in headers], [8, 2, 5, 5])

    def test_limit_in_initial_state(self):
        rng = random.Random(23)
        words = [model.config_word(LIMIT, 3)] + full_tile(rng)
        words += [model.config_word(LIMIT, 7), model.config_word(LIMIT, 1)] + full_tile(rng)
        tiles = model.tiles_from_words(words)
        self.assertEqual([t.limit for t in tiles], [3, 1])

    def test_tile_end(self):
        rng = random.Random(22)
        words = [model.config_word(TILE_END)]
        words += [random_token(rng, index == 4) for index in range(5)]
        words += [random_token(rng) for _ in range(7)]
        words += [model.config_word(TILE_END), model.config_word(TILE_END)]
        words += [random_token(rng) for _ in range(3)]
        words += [model.config_word(TILE_END)]
        tiles = model.tiles_from_words(words)
        self.assertEqual(len(tiles), 2)
        self.assertEqual([len(g) for g in tiles[0].groups], [5, 7, 0, 0, 0, 0, 0, 0])
        self.assertEqual([len(g) for g in tiles[1].groups], [3, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual([t.status for t in tiles], [0, 0])
        decoder.check_output(words, model.encode_words(words)[0])

    def test_tile_end_after_empty_group(self):
        words = [group_end_reserved(), model.config_word(TILE_END)]
        tiles = model.tiles_from_words(words)
        self.assertEqual(len(tiles), 1)
        self.assertEqual(tiles[0].status, model.STATUS_RESERVED)
        self.assertEqual(len(tiles[0].tokens()), 0)

    def test_reserved_group_end(self):
        rng = random.Random(23)
        words = []
        for g in range(8):
            words += [random_token(rng) for _ in range(20)]
            words.append(group_end_reserved(20 if g == 3 else 30))
        words += [random_token(rng, True)] * 8
        tiles = model.tiles_from_words(words)
        self.assertEqual(len(tiles), 2)
        self.assertEqual([len(g) for g in tiles[0].groups], [20] * 8)
        self.assertEqual(tiles[0].status, model.STATUS_RESERVED)
        self.assertEqual(tiles[1].status, 0)
        decoder.check_output(words, model.encode_words(words)[0])

    def test_257_token_group(self):
        rng = random.Random(24)
        words = [random_token(rng) for _ in range(257)]
        words[256] = random_token(rng, True)
        words += [group_end_reserved()] * 5
        words += [random_token(rng, True)]
        tiles = model.tiles_from_words(words)
        self.assertEqual(len(tiles), 1)
        self.assertEqual([len(g) for g in tiles[0].groups], [256, 1, 0, 0, 0, 0, 0, 1])
        self.assertEqual(tiles[0].status, model.STATUS_OVERFULL | model.STATUS_RESERVED)
        decoder.check_output(words, model.encode_words(words)[0])

    def test_256th_token_with_flag(self):
        rng = random.Random(25)
        words = full_tile(rng)
        self.assertEqual(model.tiles_from_words(words)[0].status, 0)

    def test_bad_configuration(self):
        words = [model.config_word(LIMIT, 0), model.config_word(LIMIT, 9),
                 W(0, 0, 1, 1), model.config_word(TILE_END),
                 model.config_word(7, 3), W(0, 0, 1, 1), model.config_word(TILE_END),
                 W(0, 0, 1, 1), model.config_word(TILE_END)]
        tiles = model.tiles_from_words(words)
        self.assertEqual([t.status for t in tiles], [4, 4, 0])
        self.assertEqual([t.limit for t in tiles], [8, 8, 8])

    def test_raw_bits_masked(self):
        tiles = model.tiles_from_words([W(1, 2, 3, 0xFFFF), model.config_word(TILE_END)])
        self.assertEqual(tiles[0].groups[0][0], model.Token(1, 2, 3, 7))

    def test_tile_number_wraps(self):
        tile_words = [group_end_reserved()] * 8
        tiles = model.tiles_from_words(tile_words * 65537)
        self.assertEqual(tiles[65535].number, 65535)
        self.assertEqual(tiles[65536].number, 0)


class LogTable(unittest.TestCase):

    def test_known_values(self):
        known = {0: 0, 1: 0, 2: 64, 3: 101, 4: 128, 5: 149, 100: 425, 1024: 640,
                 2048: 704, 3000: 739, 4095: 767}
        for n, value in known.items():
            self.assertEqual(model.log_fixed(n), value, n)

    def test_table(self):
        self.assertEqual(len(model.LOGTAB), 64)
        self.assertEqual(model.LOGTAB[:8], [0, 1, 3, 4, 6, 7, 8, 10])
        self.assertEqual(model.LOGTAB[32], 37)
        self.assertEqual(model.LOGTAB[63], 63)

    def test_monotonic(self):
        values = [model.log_fixed(n) for n in range(1, 4096)]
        self.assertEqual(values, sorted(values))

    def test_cost(self):
        self.assertEqual(model.term(3), 303)
        self.assertEqual(model.cost([1, 1] + [0] * 30), 128)
        self.assertEqual(model.cost([5] + [0] * 31), 0)
        self.assertEqual(model.delta([2] + [0] * 31, [0, 2] + [0] * 30), 256)


class Clustering(unittest.TestCase):

    def test_small_case(self):
        counts = [[0] * 32 for _ in range(32)]
        counts[0][0] = 10
        counts[1][0] = 5
        counts[2][31] = 8
        trace = model.ClusterTrace()
        k, mapping, histograms = model.cluster_counts(counts, 2, trace)
        self.assertEqual(k, 2)
        self.assertEqual(trace.seeds, [0, 2])
        self.assertEqual(trace.seed_scores[1], model.term(18) - model.term(10) - model.term(8))
        self.assertEqual(mapping, [0, 0, 1] + [0] * 29)
        self.assertEqual(histograms[0][0], 15)
        self.assertEqual(histograms[1][31], 8)
        self.assertEqual(histograms[2:], [[0] * 32] * 6)
        self.assertEqual((trace.evaluations, trace.decisions), (7, 2))

    def test_seed_tie_lowest_index(self):
        counts = [[0] * 32 for _ in range(32)]
        counts[9][1] = 4
        counts[3][2] = 4
        k, mapping, _ = model.cluster_counts(counts, 1, None)
        self.assertEqual(k, 1)
        self.assertEqual(mapping, [0] * 32)
        trace = model.ClusterTrace()
        model.cluster_counts(counts, 8, trace)
        self.assertEqual(trace.seeds, [3, 9])

    def test_no_tokens(self):
        k, mapping, histograms = model.cluster_counts([[0] * 32 for _ in range(32)], 8)
        self.assertEqual((k, mapping), (1, [0] * 32))


class AliasTable(unittest.TestCase):

    def check_bijection(self, freqs):
        table = model.alias_table(freqs)
        seen = [0] * 32
        for x in range(4096):
            s, r = model.lookup(table, x)
            self.assertLess(r, freqs[s])
            seen[s] += 1
        self.assertEqual(seen, freqs)
        slots = model.slot_table(table)
        for s in range(32):
            self.assertEqual(sorted(model.lookup(table, x)[1] for x in slots[s]), list(range(freqs[s])))

    def test_random(self):
        rng = random.Random(31)
        for trial in range(60):
            used = rng.randint(1, 32)
            histogram = [0] * 32
            for s in rng.sample(range(32), used):
                histogram[s] = int(rng.paretovariate(0.7)) if trial % 2 else rng.randint(1, 300)
            freqs = model.normalize(histogram)
            self.assertEqual(sum(freqs), 4096)
            self.assertEqual([f > 0 for f in freqs], [n > 0 for n in histogram])
            self.check_bijection(freqs)

    def test_edges(self):
        self.check_bijection([4096] + [0] * 31)
        self.check_bijection([0] * 31 + [4096])
        self.check_bijection([4095, 1] + [0] * 30)
        self.check_bijection([1] * 31 + [4065])
        self.check_bijection([128] * 32)
        self.check_bijection([129, 127] * 16)

    def test_uniform_identity(self):
        cutoff, sym, offset = model.alias_table([128] * 32)
        self.assertEqual(cutoff, [0] * 32)
        self.assertEqual(sym, list(range(32)))
        self.assertEqual(offset, [0] * 32)

    def test_single_symbol(self):
        cutoff, sym, offset = model.alias_table([0] * 5 + [4096] + [0] * 26)
        self.assertEqual(sym, [5] * 32)
        self.assertEqual(offset, [128 * i for i in range(32)])

    def test_normalize_empty(self):
        self.assertEqual(model.normalize([0] * 32), [4096] + [0] * 31)


class BadInput(unittest.TestCase):

    def setUp(self):
        rng = random.Random(41)
        self.words = [random_token(rng, index == 99) for _ in range(8) for index in range(100)]
        self.output, self.starts = model.encode_words(self.words)
        decoder.check_output(self.words, self.output)

    def flipped(self, index, bit):
        output = list(self.output)
        data, last = output[index]
        output[index] = (data ^ (1 << bit), last)
        return output

    def test_stream_bit(self):
        for index, bit in ((model.HEADER_WORDS, 0), (model.HEADER_WORDS + 5, 37), (len(self.output) - 2, 63)):
            with self.assertRaises(decoder.DecodeError):
                decoder.check_output(self.words, self.flipped(index, bit))

    def test_every_bit_of_one_word(self):
        index = model.HEADER_WORDS + 3
        for bit in range(64):
            with self.assertRaises(decoder.DecodeError):
                decoder.check_output(self.words, self.flipped(index, bit))

    def test_padding_bit(self):
        length = decoder.parse_header([d for d, _ in self.output[:69]]).lengths[0]
        self.assertNotEqual(length % 64, 0)
        last_word = model.HEADER_WORDS + (length + 63) // 64 - 1
        with self.assertRaises(decoder.DecodeError):
            decoder.check_output(self.words, self.flipped(last_word, 63))

    def test_header_frequency(self):
        with self.assertRaises(decoder.DecodeError):
            decoder.check_output(self.words, self.flipped(3, 2))

    def test_command_line(self):
        with tempfile.TemporaryDirectory() as directory:
            tokens = os.path.join(directory, "tokens.hex")
            good = os.path.join(directory, "good.hex")
            bad = os.path.join(directory, "bad.hex")
            with open(tokens, "w") as handle:
                handle.write("".join("%08x\n" % word for word in self.words))
            sink = io.StringIO()
            with redirect_stdout(sink), redirect_stderr(sink):
                self.assertEqual(model.main(["--in", tokens, "--out", good, "--dump"]), 0)
                self.assertEqual(decoder.main(["--in", tokens, "--out", good]), 0)
                lines = open(good).read().splitlines()
                data = int(lines[80][:16], 16) ^ (1 << 20)
                lines[80] = "%016x%s" % (data, lines[80][16:])
                with open(bad, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
                self.assertEqual(decoder.main(["--in", tokens, "--out", bad]), 1)
            self.assertIn("seeds", sink.getvalue())
            self.assertIn("PASS 1 tiles", sink.getvalue())
            self.assertIn("FAIL", sink.getvalue())


class Schedule(unittest.TestCase):

    def test_banks_follow_thue_morse(self):
        for generation in range(4):
            schedule.bank_orders(generation)

    def test_encode_trial(self):
        reads, writes = schedule.bank_orders(1)
        encode, written, _ = schedule.encode_trial(reads, writes, True, 2)
        self.assertLessEqual(max(encode, written), 2053)
        encode, written, _ = schedule.encode_trial(reads, writes, False, 2)
        self.assertGreaterEqual(encode, 2306)

    def test_full_tile_evaluations(self):
        work = schedule.tile_work(schedule.random_full_tile(random.Random(51)))
        self.assertEqual((work.k, work.evaluations, work.decisions), (8, 420, 31))


if __name__ == "__main__":
    unittest.main()
