# Reference model tests

import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import denim_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
CASE_NAMES = ("workload", "partial", "mixed", "tiles", "window", "identity", "ties")


def flat(value, size):
    return [[value] * size for _ in range(size)]


def config(lam=256, qstep=40, qrecip=None, lane_en=0b1111, tile_cells=4):
    if qrecip is None:
        qrecip = model.legal_qrecip(qstep)
    return model.TileConfig(lam=lam, qstep=qstep, qrecip=qrecip, lane_en=lane_en, tile_cells=tile_cells)


def filled_coder(settings, cell_rows, value=100):
    coder = model.TileCoder(settings, cell_rows, [0] * model.COST_ENTRIES)
    for plane in coder.recon:
        for row in plane:
            row[:] = [value] * len(row)
    return coder


class Arithmetic(unittest.TestCase):
    def test_round2_negative(self):
        print("\n  Round2 of negative values rounds halves up")
        self.assertEqual(model.round2(-1, 1), 0)
        self.assertEqual(model.round2(-3, 1), -1)
        self.assertEqual(model.round2(-2, 2), 0)
        self.assertEqual(model.round2(-6, 2), -1)
        self.assertEqual(model.round2(-7, 2), -2)
        self.assertEqual(model.round2(-2049, 12), -1)
        self.assertEqual(model.round2(-2048, 12), 0)
        self.assertEqual(model.round2(-5, 0), -5)

    def test_identity4_round_trip(self):
        print("\n  4x4 identity: residual 125 -> level 1 -> 1000 -> 125")
        coefficients = model.forward_identity(flat(125, 4), 4)
        self.assertEqual(coefficients, flat(1000, 4))
        level = model.quantize(1000, 66)
        self.assertEqual(level, 1)
        dequantized = model.dequantize(level, 1000)
        self.assertEqual(dequantized, 1000)
        residual = model.inverse_identity(flat(dequantized, 4), 4)
        self.assertEqual(residual, flat(125, 4))

        # A single x5793 pass misses by 37
        single = model.round2(model.round2(1000 * 5793, 12), 4)
        self.assertEqual(single, 88)
        self.assertEqual(residual[0][0] - single, 37)

        # Negative and double values
        self.assertEqual(model.inverse_identity(flat(-1000, 4), 4), flat(-125, 4))
        self.assertEqual(model.inverse_identity(flat(2000, 4), 4), flat(250, 4))

    def test_identity8(self):
        print("\n  8x8 identity: gain 8 forward, exact inverse at QSTEP 8")
        residual = [[(i * 8 + j) * 8 - 255 for j in range(8)] for i in range(8)]
        coefficients = model.forward_identity(residual, 8)
        self.assertEqual(coefficients, [[r * 8 for r in row] for row in residual])
        levels = [[model.quantize(t, 8192) for t in row] for row in coefficients]
        self.assertEqual(levels, residual)
        dequantized = [[model.dequantize(level, 8) for level in row] for row in levels]
        self.assertEqual(model.inverse_identity(dequantized, 8), residual)
        self.assertEqual(model.inverse_identity(flat(1000, 8), 8), flat(125, 8))

    def test_quantizer_rounding(self):
        print("\n  quantizer rounds half away from zero")
        self.assertEqual(model.quantize(1, 32768), 1)
        self.assertEqual(model.quantize(-1, 32768), -1)
        self.assertEqual(model.quantize(3, 32768), 2)
        self.assertEqual(model.quantize(-3, 32768), -2)
        self.assertEqual(model.quantize(1, 32767), 0)
        self.assertEqual(model.quantize(-1, 32767), 0)
        self.assertEqual(model.quantize(0, 65535), 0)
        self.assertEqual(model.quantize(2041, 16385), 510)
        self.assertEqual(model.quantize(-2041, 16385), -510)

    def test_dpcm(self):
        print("\n  block DPCM along rows (lane 0) and columns (lane 1)")
        levels = [[1, 3, 0, -2], [4, 4, 4, 4], [0, 0, 1, 0], [-1, 2, 2, 5]]
        self.assertEqual(model.block_dpcm(levels, 0),
                         [[1, 2, -3, -2], [4, 0, 0, 0], [0, 0, 1, -1], [-1, 3, 0, 3]])
        self.assertEqual(model.block_dpcm(levels, 1),
                         [[1, 3, 0, -2], [3, 1, 4, 6], [-4, -4, -3, -4], [-1, 2, 1, 5]])
        self.assertEqual(model.block_dpcm(levels, 2), levels)
        self.assertEqual(model.block_dpcm(levels, 3), levels)

    def test_rate(self):
        print("\n  rate adds 16 per nonzero level, caps the index at 127 and adds the vector rate")
        table = list(range(model.COST_ENTRIES))
        coded = [[0, 1, -1, 200], [0, 0, 0, 0], [-127, 0, 0, 0], [0, 0, 0, 3]]
        expected = 4 * 0 + (1 + 16) + (1 + 16) + (127 + 16) + (127 + 16) + (3 + 16) + 50
        self.assertEqual(model.block_rate(coded, table, 50), expected)


class EdgeRules(unittest.TestCase):
    def setUp(self):
        self.coder = model.TileCoder(config(tile_cells=4), 2, [0] * model.COST_ENTRIES)
        for plane in range(model.PLANES):
            for y in range(16):
                for x in range(32):
                    self.coder.recon[plane][y][x] = (7 * y + 3 * x + 50 * plane) % 256

    def block(self, x, y, size):
        return model.Block(0, 0, y // 8, x // 8, 0, 0, size == 4, x, y, size)

    def test_corner(self):
        print("\n  tile corner: above 127, left 129")
        self.assertEqual(self.coder.edges(self.block(0, 0, 4)), ([127] * 4, [129] * 4))
        self.assertEqual(self.coder.edges(self.block(0, 0, 8)), ([127] * 8, [129] * 8))

    def test_top_row(self):
        print("\n  tile top row: above filled from the left sample")
        recon = self.coder.recon[0]
        above, left = self.coder.edges(self.block(4, 0, 4))
        self.assertEqual(above, [recon[0][3]] * 4)
        self.assertEqual(left, [recon[i][3] for i in range(4)])
        above, left = self.coder.edges(self.block(8, 0, 8))
        self.assertEqual(above, [recon[0][7]] * 8)
        self.assertEqual(left, [recon[i][7] for i in range(8)])

    def test_left_edge(self):
        print("\n  tile left edge: left filled from the above sample")
        recon = self.coder.recon[0]
        above, left = self.coder.edges(self.block(0, 4, 4))
        self.assertEqual(above, recon[3][0:4])
        self.assertEqual(left, [recon[3][0]] * 4)
        above, left = self.coder.edges(self.block(0, 8, 8))
        self.assertEqual(above, recon[7][0:8])
        self.assertEqual(left, [recon[7][0]] * 8)

    def test_inner(self):
        print("\n  inner block: above row and left column, no above-right")
        recon = self.coder.recon[0]
        above, left = self.coder.edges(self.block(12, 4, 4))
        self.assertEqual(above, recon[3][12:16])
        self.assertEqual(left, [recon[4 + i][11] for i in range(4)])


class CostTable(unittest.TestCase):
    def test_end_points(self):
        print("\n  p = 32768 costs 0, p = 1 costs 240")
        table = model.cdf_to_cost([0] * model.COST_ENTRIES)
        self.assertEqual(table[0], 0)
        self.assertEqual(table[1:], [240] * 127)
        table = model.cdf_to_cost([32767] + [0] * 127)
        self.assertEqual(table[0], 240)
        self.assertEqual(table[1], 16 * (15 - 14) - 15)

    def test_hand_values(self):
        print("\n  hand-worked entries, a rising CDF and the ignored bit 15")
        values = [32765, 32766, 0x5555, 0x5555 - 16, 0x5555 - 31, 100, 200, 0x8000 | 150] + [0] * 120
        table = model.cdf_to_cost(values)

        # p = 3: e = 1, f = 8 (binary 11000 below the leading one)
        self.assertEqual(table[0], 16 * 14 - 8)

        # p = -1 is taken as 1
        self.assertEqual(table[1], 240)

        # p = 32766 - 21845 = 10921 = 0b10101010101001: e = 13, f = 0b0101
        self.assertEqual(table[2], 16 * 2 - 5)

        # p = 16: e = 4, f = 0, and p = 15: e = 3, f = 0b1110
        self.assertEqual(table[3], 16 * 11)
        self.assertEqual(table[4], 16 * 12 - 14)

        # p = 21814 - 100 = 21714 = 0b101010011010010: e = 14, f = 0b0101
        self.assertEqual(table[5], 16 - 5)

        # Rising values give p below 1
        self.assertEqual(table[6], 240)

        # Bit 15 is ignored: p = 200 - 150 = 50 = 0b110010, e = 5, f = 0b1001
        self.assertEqual(table[7], 16 * 10 - 9)

        # p = 150: e = 7, f = 0b0010
        self.assertEqual(table[8], 16 * 8 - 2)

    def test_beats(self):
        print("\n  CDF beats: four values a word, last on word 31")
        values = list(range(1000, 1128))
        beats = model.cdf_beats(values)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0], (1003 << 48) | (1002 << 32) | (1001 << 16) | 1000)
        self.assertEqual(beats[31] >> 64, (1 << 8) | 31)
        self.assertEqual(beats[30] >> 64, 30)


class Validity(unittest.TestCase):
    def check(self, x, y, size, vector, expected, tile_cells=16):
        result = model.vector_valid(x, y, size, vector, y // 8, x // 8, tile_cells)
        self.assertEqual(result, expected, f"block ({x}, {y}) size {size} vector {vector}")

    def test_area_edges(self):
        print("\n  vectors at the area's edges, cell row 4 column 5: rows 0..31, columns 16..79")
        self.check(40, 32, 4, (-24, -4), True)
        self.check(40, 32, 4, (-25, -4), False)
        self.check(40, 32, 4, (36, -4), True)
        self.check(40, 32, 4, (37, -4), False)
        self.check(40, 32, 4, (0, -32), True)
        self.check(40, 32, 4, (0, -33), False)
        self.check(40, 32, 4, (0, -3), False)
        self.check(44, 36, 4, (-28, -8), True)
        self.check(44, 36, 4, (-29, -8), False)
        self.check(44, 36, 4, (32, -36), True)
        self.check(44, 36, 4, (33, -36), False)
        self.check(44, 36, 4, (32, -37), False)
        self.check(44, 36, 4, (32, -7), False)
        self.check(40, 32, 8, (32, -8), True)
        self.check(40, 32, 8, (33, -8), False)
        self.check(40, 32, 8, (-24, -32), True)
        self.check(40, 32, 8, (-24, -7), False)

    def test_current_row(self):
        print("\n  (-8, 0) to the left neighbour is invalid")
        self.check(40, 32, 8, (-8, 0), False)
        self.check(40, 32, 4, (-8, 0), False)
        self.check(44, 36, 4, (-4, -4), False)
        self.check(40, 32, 4, (-8, -1), False)

    def test_tile_edges(self):
        print("\n  area cut at the tile's left, right and top edges")
        self.check(0, 32, 4, (0, -8), True)
        self.check(0, 32, 4, (-1, -8), False)
        self.check(120, 32, 8, (0, -8), True, tile_cells=16)
        self.check(120, 32, 8, (1, -8), False, tile_cells=16)
        self.check(8, 8, 4, (0, -8), True)
        self.check(8, 8, 4, (0, -9), False)
        self.check(8, 0, 4, (0, -4), False)
        self.check(16, 16, 8, (-16, -16), True)
        self.check(16, 16, 8, (-17, -16), False)


class Decision(unittest.TestCase):
    def test_tie_to_lower_lane(self):
        print("\n  equal costs go to the lower lane")
        first = model.LaneResult(2, None, None, None, None, 0, 10, 500)
        second = model.LaneResult(1, None, None, None, None, 0, 10, 500)
        third = model.LaneResult(3, None, None, None, None, 0, 10, 499)
        self.assertEqual(model.pick_winner([first, second]).lane, 1)
        self.assertEqual(model.pick_winner([first, second, third]).lane, 3)

    def test_tie_in_block(self):
        print("\n  flat block: H and V tie, H wins; equal copies tie, lane 2 wins")
        coder = filled_coder(config(tile_cells=4), 3)
        block = model.Block(0, 8, 2, 0, 0, 0, False, 0, 16, 8)
        source = flat(100, 8)
        candidate = model.Candidate((0, -16), (8, -16), 100, 100)
        record, ok0, ok1 = coder.code_block(block, source, candidate)
        self.assertTrue(ok0 and ok1)
        self.assertEqual(record.results[0].cost, record.results[1].cost)
        self.assertEqual(record.results[2].cost, record.results[3].cost)
        self.assertEqual(record.winner, 0)

        # Darken cell row 1 so that H and V miss and both copies stay exact
        coder = filled_coder(config(tile_cells=4), 3)
        for row in range(8, 16):
            coder.recon[0][row] = [0] * 32
        record, ok0, ok1 = coder.code_block(block, source, candidate)
        self.assertGreater(record.results[0].cost, record.results[2].cost)
        self.assertEqual(record.results[2].cost, record.results[3].cost)
        self.assertEqual(record.winner, 2)

    def test_lane0_alone(self):
        print("\n  lane 0 wins when the others are disabled or invalid")
        for lane_en in (0b1100, 0b0000, 0b1110):
            coder = filled_coder(config(lane_en=lane_en, tile_cells=4), 2)
            block = model.Block(0, 4, 1, 0, 0, 0, False, 0, 8, 8)

            # Vertical stripes: V would be exact and H is poor
            source = [[(40 * j) % 256 for j in range(8)] for _ in range(8)]
            for column in range(8):
                coder.recon[0][7][column] = source[0][column]
            candidate = model.Candidate((-8, 0), (0, -40), 40, 40)
            record, ok0, ok1 = coder.code_block(block, source, candidate)
            self.assertFalse(ok0 or ok1)
            self.assertEqual(record.winner, 0 if lane_en != 0b1110 else 1)
            self.assertFalse(record.valid0 or record.valid1)

        # Valid vectors but lanes 2 and 3 disabled
        coder = filled_coder(config(lane_en=0b0001, tile_cells=4), 2)
        record, ok0, ok1 = coder.code_block(block, flat(100, 8), model.Candidate((0, -8), (8, -8), 0, 0))
        self.assertTrue(record.valid0 and record.valid1)
        self.assertFalse(ok0 or ok1)
        self.assertEqual(sorted(record.results), [0])


class Checks(unittest.TestCase):
    def test_illegal_qrecip(self):
        print("\n  an illegal QRECIP trips the clamp check")
        settings = config(qstep=1828, qrecip=65535)
        with self.assertRaises(model.ClampActed):
            model.evaluate_lane(0, flat(255, 4), flat(0, 4), settings, [0] * model.COST_ENTRIES, 0)
        with self.assertRaises(AssertionError):
            settings.check_legal()

        # Without the check the clamps act
        result = model.evaluate_lane(0, flat(255, 4), flat(0, 4), settings, [0] * model.COST_ENTRIES, 0,
                                     check=False)
        self.assertEqual(result.levels, flat(511, 4))
        self.assertEqual(result.recon, flat(255, 4))

    def test_dequantizer_clamp(self):
        print("\n  a level beyond the legal range trips the dequantizer clamp")
        with self.assertRaises(model.ClampActed):
            model.dequantize(511, 100)
        self.assertEqual(model.dequantize(511, 100, check=False), 32767)
        self.assertEqual(model.dequantize(-511, 100, check=False), -32768)
        self.assertEqual(model.dequantize(510, 64), 32640)

    def test_legal_extremes(self):
        print("\n  the legal extremes keep every clamp idle")
        for qstep in (4, 5, 7, 64, 100, 999, 1000, 1828):
            for qrecip in (model.legal_qrecip(qstep), (65536 + qstep) // qstep):
                settings = config(qstep=qstep, qrecip=qrecip)
                settings.check_legal()
                for source, prediction in ((255, 0), (0, 255)):
                    for size in (4, 8):
                        model.evaluate_lane(0, flat(source, size), flat(prediction, size), settings,
                                            [0] * model.COST_ENTRIES, 0)


class Beats(unittest.TestCase):
    def test_source_layout(self):
        print("\n  source beats for 4x4 and 8x8 blocks")
        block4 = [[16 * i + j for j in range(4)] for i in range(4)]
        beats = model.sample_beats(block4)
        self.assertEqual(beats[0], 0x13121110_03020100)
        self.assertEqual(beats[1], 0x33323130_23222120)
        block8 = [[16 * i + j for j in range(8)] for i in range(8)]
        beats = model.sample_beats(block8)
        self.assertEqual(len(beats), 8)
        self.assertEqual(beats[2], 0x27262524_23222120)

    def test_level_layout(self):
        print("\n  level beats: 12-bit fields and tags")
        coded = [[1, -1, 2047, -2048], [0] * 4, [0] * 4, [5, 0, 0, 0]]
        beats = model.level_beats(coded, 3, 2)
        self.assertEqual(len(beats), 4)
        self.assertEqual(beats[0], (2 << 52) | (1 << 50) | (3 << 48) | (0x800 << 36) | (0x7FF << 24)
                         | (0xFFF << 12) | 1)
        self.assertEqual(beats[3], (2 << 52) | (1 << 51) | (3 << 48) | 5)
        coded = [[8 * i + j for j in range(8)] for i in range(8)]
        beats = model.level_beats(coded, 0, 0)
        self.assertEqual(len(beats), 16)
        self.assertEqual(beats[3] & 0xFFF, 12)
        self.assertEqual((beats[3] >> 36) & 0xFFF, 15)

    def test_candidate_and_decision(self):
        print("\n  candidate and decision fields")
        block = model.Block(300, 25, 1, 9, 1, 2, True, 72, 12, 4)
        beat = model.candidate_beat(block, model.Candidate((-3, -20), (5, -9), 0x123, 0xABC))
        self.assertEqual(beat, 0xABC_123_F7_05_EC_FD_06)
        self.assertEqual(model.decision_beat(block, 2, True, False), (300 & 255) << 8 | 1 << 6 | 1 << 4 | 1 << 2 | 2)
        first = model.Block(0, 0, 0, 0, 0, 0, False, 0, 0, 8)
        self.assertEqual(model.candidate_beat(first, model.Candidate()), 1)
        self.assertEqual(model.decision_beat(first, 0, False, False), 0x80)


# Generated cases, checked without the model's block functions

def read_hex(case, name):
    path = os.path.join(CASES, case, name)
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def hand_round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def hand_cost(words):
    values = []
    for word in words:
        values += [(word >> (16 * i)) & 0x7FFF for i in range(4)]
    table = []
    previous = 32768
    for value in values:
        p = max(previous - value, 1)
        exponent = 0
        while p >> (exponent + 1):
            exponent += 1
        table.append(16 * (15 - exponent) - ((p - (1 << exponent)) * 16 >> exponent))
        previous = value
    return table


def hand_lane(lane, source, prediction, qstep, qrecip, lam, table):
    size = len(source)
    levels = []
    recon = []
    error = 0
    for i in range(size):
        level_row = []
        recon_row = []
        for j in range(size):
            r = source[i][j] - prediction[i][j]
            if size == 4:
                t = hand_round2(hand_round2(4 * r * 5793, 12) * 5793, 12)
            else:
                t = 8 * r
            m = (abs(t) * qrecip + 32768) >> 16
            level = m if t >= 0 else -m
            q = level * qstep
            if size == 4:
                e = hand_round2(hand_round2(hand_round2(q * 5793, 12) * 5793, 12), 4)
            else:
                e = hand_round2(hand_round2(2 * q, 1) * 2, 4)
            value = min(max(prediction[i][j] + e, 0), 255)
            level_row.append(level)
            recon_row.append(value)
            error += (source[i][j] - value) ** 2
        levels.append(level_row)
        recon.append(recon_row)
    coded = [row[:] for row in levels]
    for i in range(size):
        for j in range(size):
            if lane == 0 and j > 0:
                coded[i][j] = levels[i][j] - levels[i][j - 1]
            if lane == 1 and i > 0:
                coded[i][j] = levels[i][j] - levels[i - 1][j]
    rate = sum(table[min(abs(d), 127)] + (16 if d else 0) for row in coded for d in row)
    return (error << 8) + lam * rate, coded, recon


def unpack_samples(beats, size):
    rows = []
    if size == 4:
        for beat in beats:
            rows.append([(beat >> (8 * j)) & 255 for j in range(4)])
            rows.append([(beat >> (32 + 8 * j)) & 255 for j in range(4)])
    else:
        for beat in beats:
            rows.append([(beat >> (8 * j)) & 255 for j in range(8)])
    return rows


def unpack_levels(beats, size):
    values = []
    for beat in beats:
        for k in range(4):
            field = (beat >> (12 * k)) & 0xFFF
            values.append(field - 4096 if field & 0x800 else field)
    return [values[size * i:size * i + size] for i in range(size)]


def signed8(value):
    return value - 256 if value & 128 else value


class GeneratedCases(unittest.TestCase):
    def load(self, case):
        data = {name: read_hex(case, name + ".hex")
                for name in ("counts", "config", "tiles", "cand", "src", "ref", "cdf", "exp_dec", "exp_rec",
                             "exp_lvl")}
        counts = data["counts"]
        self.assertEqual(len(counts), 8)
        for index, name in enumerate(("cand", "src", "ref", "cdf", "exp_dec", "exp_rec", "exp_lvl")):
            self.assertEqual(counts[index], len(data[name]), f"{case} count of {name}")
        self.assertEqual(counts[7], len(data["config"]))
        self.assertEqual(counts[7], len(data["tiles"]))
        return data

    def walk(self, data):
        """Yield one entry per block in coding order with its stream positions."""
        cand = 0
        src = 0
        lvl = 0
        ref = 0
        for tile, (word, tile_word) in enumerate(zip(data["config"], data["tiles"])):
            tile_cells = (word >> 52) & 0x1FF
            cells = tile_word & 0xFFFF
            self.assertEqual(cells % tile_cells, 0)
            start = cand
            for cell in range(cells):
                split = (data["cand"][cand] >> 1) & 1
                cell_row, cell_col = divmod(cell, tile_cells)
                for blk in range(4 if split else 1):
                    for plane in range(3):
                        size = 4 if split else 8
                        yield dict(tile=tile, config=word, cand=cand, src=src, lvl=lvl, ref=ref, size=size,
                                   plane=plane, blk=blk, cell_row=cell_row, cell_col=cell_col,
                                   tile_cells=tile_cells, index=cand - start,
                                   x=8 * cell_col + 4 * (blk & 1), y=8 * cell_row + 4 * (blk >> 1))
                        cand += 1
                        src += size * size // 8
                        lvl += size * size // 4
            self.assertEqual(cand - start, tile_word >> 16)
            ref += 24 * cells

    def test_stream_fields(self):
        for case in CASE_NAMES:
            data = self.load(case)
            blocks = 0
            for entry in self.walk(data):
                beat = data["cand"][entry["cand"]]
                decision = data["exp_dec"][entry["cand"]]
                first = entry["index"] == 0
                self.assertEqual(beat & 1, int(first))
                self.assertEqual((beat >> 2) & 3, entry["plane"])
                self.assertEqual(decision >> 8, entry["index"] & 255)
                self.assertEqual((decision >> 7) & 1, int(first))
                self.assertEqual((decision >> 6) & 1, int(entry["size"] == 4))
                self.assertEqual((decision >> 4) & 3, entry["plane"])
                lane = decision & 3
                count = entry["size"] * entry["size"] // 4
                for k in range(count):
                    level = data["exp_lvl"][entry["lvl"] + k]
                    self.assertEqual(level >> 54, 0)
                    self.assertEqual((level >> 48) & 3, lane)
                    self.assertEqual((level >> 50) & 1, int(k == 0))
                    self.assertEqual((level >> 51) & 1, int(k == count - 1))
                    self.assertEqual((level >> 52) & 3, entry["plane"])
                blocks += 1
            self.assertEqual(blocks, len(data["exp_dec"]))
            for tile in range(len(data["config"])):
                words = data["cdf"][32 * tile:32 * tile + 32]
                self.assertEqual([word >> 64 for word in words], list(range(31)) + [256 + 31])
            print(f"\n  {case}: fields of {blocks} blocks agree", end="")
        print()

    def test_first_blocks(self):
        for case in CASE_NAMES:
            data = self.load(case)
            checked = 0
            for entry in self.walk(data):
                if entry["index"] >= 3:
                    continue
                word = entry["config"]
                lam = word & 0xFFFF
                qstep = (word >> 16) & 0x7FF
                qrecip = (word >> 32) & 0xFFFF
                lane_en = (word >> 48) & 15
                table = hand_cost(data["cdf"][32 * entry["tile"]:32 * entry["tile"] + 32])
                size = entry["size"]
                beats = size * size // 8
                source = unpack_samples(data["src"][entry["src"]:entry["src"] + beats], size)
                results = [hand_lane(0, source, [[129] * size] * size, qstep, qrecip, lam, table)]
                if lane_en & 2:
                    results.append(hand_lane(1, source, [[127] * size] * size, qstep, qrecip, lam, table))
                lane = min(range(len(results)), key=lambda number: (results[number][0], number))
                decision = data["exp_dec"][entry["cand"]]
                self.assertEqual(decision & 15, lane, f"{case} block {entry['index']}")
                cost, coded, recon = results[lane]
                self.assertEqual(unpack_samples(data["exp_rec"][entry["src"]:entry["src"] + beats], size), recon)
                count = size * size // 4
                self.assertEqual(unpack_levels(data["exp_lvl"][entry["lvl"]:entry["lvl"] + count], size), coded)
                checked += 1
            print(f"\n  {case}: {checked} tile-corner blocks recomputed", end="")
        print()

    def test_reference_stream(self):
        for case in CASE_NAMES:
            data = self.load(case)
            tiles = {}
            for entry in self.walk(data):
                tile = tiles.setdefault(entry["tile"], {"ref": entry["ref"], "cells": entry["tile_cells"],
                                                        "samples": {}})
                size = entry["size"]
                rows = unpack_samples(data["exp_rec"][entry["src"]:entry["src"] + size * size // 8], size)
                for i in range(size):
                    for j in range(size):
                        tile["samples"][(entry["plane"], entry["y"] + i, entry["x"] + j)] = rows[i][j]
            beats = 0
            for tile in tiles.values():
                tile_cells = tile["cells"]
                cell_rows = len(tile["samples"]) // (3 * 64 * tile_cells)
                position = tile["ref"]
                for cell_row in range(cell_rows):
                    for column in range(tile_cells):
                        for plane in range(3):
                            for k in range(8):
                                beat = data["ref"][position]
                                position += 1
                                self.assertEqual(beat >> 256, 80 * plane + 10 * k + (cell_row * tile_cells + column) % 10)
                                for r in range(4):
                                    row = 8 * cell_row - 32 + 4 * k + r
                                    for j in range(8):
                                        value = (beat >> (8 * (8 * r + j))) & 255
                                        expected = tile["samples"][(plane, row, 8 * column + j)] if row >= 0 else 0
                                        self.assertEqual(value, expected)
                                beats += 1
            self.assertEqual(beats, len(data["ref"]))
            print(f"\n  {case}: {beats} reference beats match the expected reconstruction", end="")
        print()

    def test_copy_blocks(self):
        for case in ("workload", "window", "tiles"):
            data = self.load(case)
            checked = 0
            for entry in self.walk(data):
                decision = data["exp_dec"][entry["cand"]]
                lane = decision & 3
                if lane < 2 or checked >= 40:
                    continue
                beat = data["cand"][entry["cand"]]
                shift = 8 if lane == 2 else 24
                dx = signed8((beat >> shift) & 255)
                dy = signed8((beat >> (shift + 8)) & 255)
                self.assertTrue((decision >> lane) & 1)

                # Fetch the reference block from the reference stream
                size = entry["size"]
                tile_cells = entry["tile_cells"]
                base = entry["ref"] + 24 * tile_cells * entry["cell_row"]
                prediction = []
                for i in range(size):
                    row = entry["y"] + dy + i - (8 * entry["cell_row"] - 32)
                    self.assertTrue(0 <= row < 32)
                    prediction_row = []
                    for j in range(size):
                        column = entry["x"] + dx + j
                        word = data["ref"][base + 24 * (column // 8) + 8 * entry["plane"] + row // 4]
                        prediction_row.append((word >> (8 * (8 * (row % 4) + column % 8))) & 255)
                    prediction.append(prediction_row)

                qstep = (entry["config"] >> 16) & 0x7FF
                levels = unpack_levels(data["exp_lvl"][entry["lvl"]:entry["lvl"] + size * size // 4], size)
                recon = []
                for i in range(size):
                    recon_row = []
                    for j in range(size):
                        q = levels[i][j] * qstep
                        if size == 4:
                            e = hand_round2(hand_round2(hand_round2(q * 5793, 12) * 5793, 12), 4)
                        else:
                            e = hand_round2(hand_round2(2 * q, 1) * 2, 4)
                        recon_row.append(min(max(prediction[i][j] + e, 0), 255))
                    recon.append(recon_row)
                expected = unpack_samples(data["exp_rec"][entry["src"]:entry["src"] + size * size // 8], size)
                self.assertEqual(recon, expected, f"{case} block {entry['index']}")
                checked += 1
            self.assertGreater(checked, 0)
            print(f"\n  {case}: {checked} block-copy winners rebuilt from the reference stream", end="")
        print()

    def test_files_current(self):
        sys.path.insert(0, CASES)
        import generate
        for name, seed, builder, _ in generate.CASES:
            files = model.case_files(builder(random.Random(seed)))
            for file_name, lines in files.items():
                with open(os.path.join(CASES, name, file_name)) as handle:
                    self.assertEqual(handle.read().split(), lines, f"{name}/{file_name} differs from the generator")
            print(f"\n  {name}: files equal a fresh run of the generator", end="")
        print()

    def test_identity_case(self):
        data = self.load("identity")
        self.assertEqual(data["config"][0] >> 16 & 0x7FF, 1000)
        self.assertEqual(data["config"][0] >> 32 & 0xFFFF, 66)
        self.assertEqual(data["exp_rec"], data["src"])
        ones = 0
        for entry in self.walk(data):
            self.assertEqual(entry["size"], 4)
            lane = data["exp_dec"][entry["cand"]] & 3
            coded = unpack_levels(data["exp_lvl"][entry["lvl"]:entry["lvl"] + 4], 4)
            levels = [row[:] for row in coded]
            if lane == 0:
                levels = [[sum(row[:j + 1]) for j in range(4)] for row in coded]
            elif lane == 1:
                levels = [[sum(coded[k][j] for k in range(i + 1)) for j in range(4)] for i in range(4)]
            ones += sum(abs(level) == 1 for row in levels for level in row)
        self.assertGreater(ones, 100)
        print(f"\n  identity: reconstruction equals the source, {ones} levels dequantize to +-1000")


if __name__ == "__main__":
    unittest.main(verbosity=2)
