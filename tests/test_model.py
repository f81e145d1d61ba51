import atexit
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import attn_model as model  # noqa: E402
import gen_cases  # noqa: E402

# CLOSING LINE
# unittest prints no pass count of its own, so the shared result object is
# kept and counted once the runner has finished.
_results = []


def _closing_line():
    if not _results:
        return
    result = _results[0]
    failed = {getattr(test, "test_case", test).id() for test, _ in result.failures + result.errors}
    failed |= {test.id() for test in result.unexpectedSuccesses}
    skipped = len(result.skipped)
    passed = result.testsRun - len(failed) - skipped - len(result.expectedFailures)
    line = f"{passed} passed, {len(failed)} failed"
    if skipped:
        line += f", {skipped} skipped"
    print(line)


atexit.register(_closing_line)


class ModelTest(unittest.TestCase):
    def run(self, result=None):
        if result is not None and result not in _results:
            _results.append(result)
        return super().run(result)


def zeros(rows):
    return [[0] * model.DIMS for _ in range(rows)]


def filled(rows, value):
    return [[value] * model.DIMS for _ in range(rows)]


# PREDICT

class PredictTest(ModelTest):
    def test_hi_nibble(self):
        cases = {-128: -8, -113: -8, -112: -7, -17: -2, -16: -1, -1: -1, 0: 0, 15: 0, 16: 1, 127: 7}
        for x, nibble in cases.items():
            self.assertEqual(model.hi(x), nibble, x)

    def test_operand_range(self):
        for x in (-129, 128):
            with self.assertRaises(AssertionError):
                model.hi(x)

    def test_predicted_score_by_hand(self):
        Q, K = zeros(32), zeros(64)
        Q[0][0], K[5][0] = 16, 127
        Q[0][1], K[5][1] = -17, 40
        Q[0][2], K[9][2] = -128, -128
        P = model.predicted_scores(Q, K)
        self.assertEqual(P[0][5], 1 * 7 + (-2) * 2)
        self.assertEqual(P[0][9], 64)
        self.assertEqual(P[1][5], 0)

    def test_predicted_score_limits(self):
        self.assertEqual(model.predicted_scores(filled(32, -128), filled(64, -128))[0][0], 4096)
        self.assertEqual(model.predicted_scores(filled(32, -128), filled(64, 127))[0][0], -3584)

    def test_marks_against_margin(self):
        P = [[5, 3, 1, 5, 2]]
        M = model.row_maxima(P)
        self.assertEqual(M, [5])
        self.assertEqual(model.marks(P, M, 0), [0b01001])
        self.assertEqual(model.marks(P, M, 2), [0b01011])
        self.assertEqual(model.marks(P, M, 3), [0b11011])
        self.assertEqual(model.marks(P, M, 8191), [0b11111])

    def test_margin_range(self):
        with self.assertRaises(AssertionError):
            model.marks([[0]], [0], 8192)


# PACKING

class PackingTest(ModelTest):
    def test_sub_row_split(self):
        masks = [0] * 32
        masks[6] = 0x0004_0000_0001_8000
        masks[7] = 0x8000_0000_0000_0001
        self.assertEqual(model.sub_rows(masks, 3), [0x8000, 0x0001, 0, 0x0004, 0x0001, 0, 0, 0x8000])

    def test_shared_column_forces_second_bin(self):
        subs = [0b1000, 0b101000, 0, 0, 0b100000, 0, 0, 0]
        bins = model.pack(subs)
        self.assertEqual(bins, [0, 1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(model.tile_passes(bins), 1)
        self.assertEqual(model.assignment(bins), 0o10)

    def test_shared_column_forces_second_pass(self):
        bins = model.pack([0b1, 0b11, 0b101, 0, 0, 0, 0, 0b10])
        self.assertEqual(bins, [0, 1, 2, 0, 0, 0, 0, 0])
        self.assertEqual(model.tile_passes(bins), 2)

    def test_lowest_bin_that_fits(self):
        bins = model.pack([0b011, 0b001, 0b010, 0b100, 0b110, 0, 0, 0])
        self.assertEqual(bins, [0, 1, 1, 0, 2, 0, 0, 0])

    def test_fifth_sub_row_opens_new_bin(self):
        bins = model.pack([1 << n for n in range(8)])
        self.assertEqual(bins, [0, 0, 0, 0, 1, 1, 1, 1])
        self.assertEqual(model.tile_passes(bins), 1)
        self.assertEqual(model.assignment(bins), 0o11110000)

    def test_empty_sub_rows_take_no_room(self):
        bins = model.pack([0, 0b1, 0, 0b10, 0b100, 0, 0b1000, 0])
        self.assertEqual(bins, [0] * 8)

    def test_eight_bins_four_passes(self):
        bins = model.pack([0xFFFF] * 8)
        self.assertEqual(bins, list(range(8)))
        self.assertEqual(model.tile_passes(bins), 4)
        self.assertEqual(model.assignment(bins), 0o76543210)

    def test_pe_assignment(self):
        subs = [0b1000, 0b101000, 0, 0, 0b100000, 0, 0, 0]
        bins = model.pack(subs)
        self.assertEqual(model.pe_sub_row(subs, bins, 0, 0, 3), 0)
        self.assertEqual(model.pe_sub_row(subs, bins, 0, 0, 5), 4)
        self.assertEqual(model.pe_sub_row(subs, bins, 0, 1, 3), 1)
        self.assertEqual(model.pe_sub_row(subs, bins, 0, 1, 5), 1)
        self.assertIsNone(model.pe_sub_row(subs, bins, 0, 0, 0))
        self.assertIsNone(model.pe_sub_row(subs, bins, 1, 0, 3))
        self.assertEqual(model.pe_query_key(3, 0, 3), (6, 3))
        self.assertEqual(model.pe_query_key(3, 4, 5), (7, 5))
        self.assertEqual(model.pe_query_key(3, 1, 5), (6, 21))
        self.assertEqual(model.pe_query_key(15, 7, 15), (31, 63))

    def test_tile_mask_and_beats(self):
        masks = [0] * 32
        masks[0] = 0x8000_0000_0000_0001
        masks[1] = 0x0000_0000_0000_0003
        masks[31] = 1 << 63
        self.assertEqual(model.tile_mask(masks, 0), 3 << 64 | 0x8000_0000_0000_0001)
        self.assertEqual(model.tile_mask(masks, 15), 1 << 127)
        beats = model.mask_beats(masks)
        self.assertEqual(beats[0], 1)
        self.assertEqual(beats[1], 0x8000 | 3 << 16)
        self.assertEqual(beats[2], 1 << (48 * 15 + 127 - 96))

    def test_config_beats(self):
        bins = [[0] * 8 for _ in range(16)]
        bins[2] = list(range(8))
        beats = model.config_beats(bins)
        self.assertEqual(beats[0], (0o76543210 & 0xFFFF) << 32)
        self.assertEqual(beats[1], (0o76543210 >> 16) << 32)


# WEIGHTS

class WeightTest(ModelTest):
    def test_table_from_specification(self):
        self.assertEqual(model.TABLE, (255, 244, 234, 224, 214, 205, 197, 188,
                                       180, 173, 165, 158, 152, 145, 139, 133))

    def test_weight_by_hand(self):
        # R = 2560, x = 1560, u = 97 = 6 * 16 + 1, w = 244 >> 6
        self.assertEqual(model.weight(1000, 10, 4), 3)
        self.assertEqual(model.weight(5, 0, 0), 255)
        self.assertEqual(model.weight(256 - 16, 1, 0), 127)
        self.assertEqual(model.weight(256 - 33, 1, 0), 61)
        self.assertEqual(model.weight(-127, 0, 0), 1)
        self.assertEqual(model.weight(-112, 0, 0), 1)
        self.assertEqual(model.weight(-143, 0, 0), 0)
        self.assertEqual(model.weight(-255, 0, 0), 0)
        self.assertEqual(model.weight(-256, 0, 0), 0)
        self.assertEqual(model.weight(-(1 << 20), 4096, 31), 255)

    def test_shift_range(self):
        with self.assertRaises(AssertionError):
            model.weight(0, 0, 32)

    def test_near_minimum_row(self):
        # hi(-113) = -8 gives P = 4096 on every key, and S = 64 * 113 * 113
        self.assertEqual(model.exact_score([-113] * 64, [-113] * 64), 817216)
        self.assertEqual(256 * 4096 - 817216, 231360)
        self.assertEqual(model.weight(817216, 4096, 8), 0)
        self.assertEqual(model.weight(817216, 4096, 10), 0)
        self.assertEqual(model.weight(817216, 4096, 11), 1)


# BLOCKS

class BlockTest(ModelTest):
    def test_zero_weight_block_at_shift_8(self):
        block = model.run_block(filled(32, -113), filled(64, -113), filled(64, 127), 256, 8)
        self.assertEqual(block.passes, 4)
        self.assertEqual(set(block.weights.values()), {0})
        self.assertEqual(len(block.beats), 4 * 65)
        self.assertTrue(all(beat.data == 0 for beat in block.beats))
        flags = [(beat.last, beat.final) for beat in block.beats]
        self.assertEqual(flags[64::65], [(True, False)] * 3 + [(True, True)])
        self.assertEqual(sum(last or final for last, final in flags), 4)

    def test_unit_weight_block_at_shift_11(self):
        block = model.run_block(filled(32, -113), filled(64, -113), filled(64, 127), 256, 11)
        # query 2t takes bins 0..3 (passes 0, 1) and query 2t+1 bins 4..7
        for p in range(4):
            for q in range(32):
                expected = 32 if (q % 2) == (p >= 2) else 0
                self.assertEqual(block.W[p][q], expected)
                self.assertEqual(block.O[p][q][17], 127 * expected)

    def test_zero_operands_by_hand(self):
        V = filled(64, 1)
        V[3][5] = -4
        block = model.run_block(zeros(32), zeros(64), V, 0, 12)
        self.assertEqual(block.passes, 4)
        self.assertEqual(block.assignments, [0o76543210] * 16)
        self.assertEqual(block.W[0][0], 32 * 255)
        self.assertEqual(block.W[2][0], 0)
        self.assertEqual(block.W[2][1], 32 * 255)
        self.assertEqual(block.O[0][0][0], 32 * 255)
        self.assertEqual(block.O[0][0][5], 27 * 255)
        self.assertEqual(block.O[1][0][5], 32 * 255)
        lane = (1 << 24) - 1
        self.assertEqual(block.beats[5].data & lane, 27 * 255)
        self.assertEqual(block.beats[64].data, sum(32 * 255 << (48 * t) for t in range(16)))

    def test_negative_sums_in_lanes(self):
        O = [[[0] * 64 for _ in range(32)]]
        W = [[0] * 32]
        O[0][1][0] = -1
        O[0][31][63] = -(1 << 23) + 1
        W[0][2] = 16320
        beats = model.result_beats(O, W)
        self.assertEqual(beats[0].data, 0xFFFFFF << 24)
        self.assertEqual(beats[63].data, 0x800001 << (24 * 31))
        self.assertEqual(beats[64], model.ResultBeat(16320 << 48, True, True))

    def test_single_mark_block(self):
        Q, K, V = zeros(32), zeros(64), zeros(64)
        for k in range(64):
            K[k][0] = -16
        Q[4][0], K[37][0] = 16, 112
        V[37][9] = -3
        block = model.run_block(Q, K, V, 0, 12)
        self.assertEqual(block.masks[4], 1 << 37)
        self.assertEqual(block.M[4], 7)
        # S = 16 * 112 = 1792, x = 1792 - 1792 = 0
        self.assertEqual(block.weights[(4, 37)], 255)
        self.assertEqual(block.subs[2][2], 1 << 5)
        self.assertEqual(block.O[0][4][9], -765)
        self.assertEqual(block.W[0][4], 255)

    def test_operand_beats_round_trip(self):
        rng = gen_cases.SplitMix(7)
        Q, K, V = gen_cases.random_operands(rng)
        self.assertEqual(model.split_operand_beats(model.operand_beats(Q, K)), (Q, K))
        beats = model.value_beats(V)
        self.assertEqual(model.split_operand_beats(beats)[1], V)
        self.assertTrue(all(beat & ((1 << 256) - 1) == 0 for beat in beats))
        Q[0][0] = -1
        self.assertEqual(model.operand_beats(Q, K)[0] & 0xFF, 0xFF)


# CASE CONSTRUCTION

class ConstructionTest(ModelTest):
    def test_pair_masks_for_passes(self):
        rng = gen_cases.SplitMix(21)
        for passes in (1, 2, 3, 4):
            for _ in range(50):
                even, odd = gen_cases.pair_masks_for_passes(passes, rng)
                subs = model.sub_rows([even, odd], 0)
                self.assertEqual(model.tile_passes(model.pack(subs)), passes)
                self.assertTrue(even and odd)

    def test_full_pair_masks(self):
        rng = gen_cases.SplitMix(22)
        for passes in (1, 2, 3, 4):
            for _ in range(20):
                subs = model.sub_rows(list(gen_cases.full_pair_masks(passes, rng)), 0)
                bins = model.pack(subs)
                self.assertEqual(model.tile_passes(bins), passes)
                for p in range(passes):
                    for r in (0, 1):
                        for j in range(16):
                            self.assertIsNotNone(model.pe_sub_row(subs, bins, p, r, j))

    def test_operands_for_masks(self):
        rng = gen_cases.SplitMix(23)
        masks = []
        for tile in range(16):
            masks.extend(gen_cases.pair_masks_for_passes(tile % 4 + 1, rng))
        Q, K = gen_cases.operands_for_masks(masks, rng)
        P = model.predicted_scores(Q, K)
        M = model.row_maxima(P)
        for margin in (0, gen_cases.CONSTRUCTED_MARGIN_MAX):
            self.assertEqual(model.marks(P, M, margin), masks)
        self.assertNotEqual(model.marks(P, M, gen_cases.CONSTRUCTED_MARGIN_MAX + 1), masks)


# CASE FILE

class CaseFileTest(ModelTest):
    @classmethod
    def setUpClass(cls):
        cls.text = gen_cases.CASES.read_text()
        cls.records = gen_cases.parse_cases(cls.text)

    def test_regenerates_byte_for_byte(self):
        self.assertEqual(gen_cases.render().encode(), gen_cases.CASES.read_bytes())

    def test_header(self):
        self.assertIn("python3 model/gen_cases.py", self.text.splitlines()[0])

    def test_records_match_model(self):
        expected_passes = [1, 2, 3, 4, 4, 4, 4, 4, 4, 4, 1, 2]
        self.assertEqual([passes for _, _, passes, _ in self.records], expected_passes)
        for index, (margin, shift, passes, words) in enumerate(self.records):
            with self.subTest(block=index):
                Q, K = model.split_operand_beats(words[0:64])
                _, V = model.split_operand_beats(words[64:128])
                block = model.run_block(Q, K, V, margin, shift)
                self.assertEqual(block.passes, passes)
                results = words[128:]
                for i, beat in enumerate(block.beats):
                    self.assertEqual(results[i], beat.data)
                self.assertTrue(all(word == 0 for word in results[len(block.beats):]))

    def test_loaded_blocks_fill_every_row(self):
        for index, passes in ((10, 1), (11, 2)):
            margin, shift, _, words = self.records[index]
            Q, K = model.split_operand_beats(words[0:64])
            _, V = model.split_operand_beats(words[64:128])
            block = model.run_block(Q, K, V, margin, shift)
            self.assertEqual(block.tile_passes, [passes] * 16)
            for tile in range(16):
                for p in range(passes):
                    for r in (0, 1):
                        for j in range(16):
                            self.assertIsNotNone(
                                model.pe_sub_row(block.subs[tile], block.bins[tile], p, r, j))


if __name__ == "__main__":
    unittest.main()
