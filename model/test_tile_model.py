import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from nlc_model import correct_symbol, join_pair, pwl_word, unpack_weights  # noqa: E402
from nlc_tile_model import IDLE, Tile, cor_word, read_address, run  # noqa: E402

SECOND_LAYER = (0xFFFFFFFF | 0xFFFFFFFF << 64)


def pwl_data(offset, slope):
    word = pwl_word(offset, slope)
    return (word & 0xFFF) | (word >> 16 & 0xFFF) << 12


class TopUse:
    """Inputs of one tile as the top presents them, cycle by cycle."""

    def __init__(self, rng, tile_id):
        self.rng = rng
        self.tile_id = tile_id
        self.cycles = []
        self.pair = 0
        self.shifts = (0, 0, 0)

    def add(self, **fields):
        inputs = IDLE._replace(tile_id=self.tile_id, wgt_slot=self.pair % 8,
                               cfg_shift_hidden=self.shifts[0], cfg_shift_act=self.shifts[1],
                               cfg_shift_out=self.shifts[2], **fields)
        self.cycles.append(inputs)
        if inputs.core_rst_n:
            self.pair += 1
        return len(self.cycles) - 1

    def reset(self, cycles):
        for _ in range(cycles):
            self.pair = 3
            self.add(core_rst_n=0)
        self.pair = -4

    def idle_to_phase(self, phase):
        while self.pair % 4 != phase:
            self.add()

    def configure(self, table, shifts):
        self.shifts = shifts
        for entry, (offset, slope) in enumerate(table):
            self.add(cfg_pwl_we=1, cfg_pwl_addr=entry, cfg_pwl_data=pwl_data(offset, slope))
        self.idle_to_phase(0)
        self.add(cfg_switch=1)
        for _ in range(24):
            self.add()

    def traffic(self, sets, pairs):
        """Live pairs from pair 0 on, with the words of group g from sets[g]."""
        first = {}
        zero = [0] * 4
        while self.pair < 4 * len(sets) + 24:
            group = self.pair // 4 - 1
            phase = self.pair % 4
            words = sets[group] if 0 <= group < len(sets) else zero
            word = words[phase]
            if phase == 0:
                older = sets[group - 3] if 0 <= group - 3 < len(sets) else zero
                word = (word & ~SECOND_LAYER) | (older[0] & SECOND_LAYER)
            live = 0 <= self.pair < len(pairs)
            if self.pair % 4 == 0 and self.pair >= 0:
                first[self.pair // 4] = len(self.cycles)
            self.add(smp_valid=int(live), smp_data=pairs[self.pair] if live else self.rng.getrandbits(64),
                     wgt_word=word)
        return first


def random_table(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]


def random_pair(rng):
    return join_pair(*[[rng.randint(-128, 127) for _ in range(4)] for _ in range(2)])


def symbol_sample(pairs, symbol):
    if symbol < 0 or symbol // 2 >= len(pairs):
        return (0, 0, 0, 0)
    pair = pairs[symbol // 2]
    word = pair >> (32 * (symbol % 2))
    return tuple(((word >> (8 * c)) & 0xFF) - (256 if (word >> (8 * c)) & 0x80 else 0) for c in range(4))


class NormalUse(unittest.TestCase):
    def test_corrections_equal_the_block_model(self):
        rng = random.Random(7)
        checked = 0
        for trial in range(16):
            tile_id = trial % 8
            table = random_table(rng)
            shifts = (rng.randint(6, 12), rng.randint(10, 20), rng.randint(4, 9))
            groups = 12
            sets = [[rng.getrandbits(128) for _ in range(4)] for _ in range(groups)]
            pairs = [random_pair(rng) for _ in range(4 * groups)]

            top = TopUse(rng, tile_id)
            top.reset(4)
            top.configure(table, shifts)
            top.reset(rng.randint(1, 5))
            for _ in range(rng.randint(0, 7)):
                top.add()
            top.pair = -4
            first = top.traffic(sets, pairs)
            outputs = run(top.cycles)

            for group in range(groups):
                symbol = 8 * group + tile_id
                window = [symbol_sample(pairs, symbol + tap) for tap in range(-3, 4)]
                correction = correct_symbol(window, unpack_weights(sets[group]), table, shifts)
                judged, valid, data = outputs[first[group] + 19]
                self.assertEqual((judged, valid), (1, 1))
                self.assertEqual(data, cor_word(correction), "trial %d group %d" % (trial, group))
                checked += 1
        self.assertEqual(checked, 192)

    def test_valid_once_in_four(self):
        rng = random.Random(8)
        top = TopUse(rng, 3)
        top.reset(3)
        for _ in range(40):
            top.add()
        tile = Tile()
        valid = [tile.cycle(inputs)[0] for inputs in top.cycles]
        self.assertEqual(valid[:1], [None])
        self.assertEqual(valid[3:], [int(inputs.wgt_slot % 4 == 2) for inputs in top.cycles[2:-1]])

    def test_read_addresses(self):
        # tile 7 reads tap +3 of symbol 8g+7 in phase 3, tile 0 tap -3 in phase 0
        # slots 5 and 1 are phase 3 of an even and an odd group
        self.assertEqual(read_address(5, 7, 2), 7 + 3)
        self.assertEqual(read_address(1, 7, 2), (8 + 7 + 3) % 16)
        self.assertEqual(read_address(2, 0, 3), (0 - 3) % 16)
        self.assertEqual(read_address(6, 0, 6), 8 - 3)


class Resets(unittest.TestCase):
    def live_tile(self, rng, slot):
        top = TopUse(rng, 5)
        top.reset(4)
        top.configure(random_table(rng), (9, 13, 6))
        top.reset(2)
        sets = [[rng.getrandbits(128) for _ in range(4)] for _ in range(12)]
        first = top.traffic(sets, [random_pair(rng) for _ in range(48)])
        tile = Tile()
        for inputs in top.cycles[:first[8]]:
            tile.cycle(inputs)
        while tile.registered.wgt_slot != slot:
            tile.cycle(top.cycles[first[8]]._replace(wgt_slot=(tile.registered.wgt_slot + 1) % 8, smp_valid=1,
                                               smp_data=rng.getrandbits(64)))
        return tile

    def test_reset_edge_clears(self):
        rng = random.Random(9)
        for slot in range(8):
            tile = self.live_tile(rng, slot)
            self.assertTrue(tile.judged())
            self.assertNotEqual(tile.cor_data, (0, 0, 0, 0))
            self.assertNotEqual(set(tile.ring), {(0, 0, 0, 0)})
            tile.cycle(IDLE._replace(core_rst_n=0, wgt_slot=slot, smp_valid=1, smp_data=-1 & (2 ** 64 - 1)))
            tile.cycle(IDLE._replace(wgt_slot=slot))
            self.assertEqual(tile.outputs(), (0, (0, 0, 0, 0)))
            self.assertEqual(set(tile.ring), {(0, 0, 0, 0)})
            self.assertTrue(tile.judged())

    def test_undefined_until_reset(self):
        tile = Tile()
        for slot in range(20):
            tile.cycle(IDLE._replace(wgt_slot=slot % 8))
            self.assertFalse(tile.judged())
        tile.cycle(IDLE._replace(core_rst_n=0))
        self.assertFalse(tile.judged())
        tile.cycle(IDLE)
        self.assertTrue(tile.judged())


class Stops(unittest.TestCase):
    def test_stopped_clock_holds(self):
        rng = random.Random(10)
        top = TopUse(rng, 2)
        top.reset(4)
        top.configure(random_table(rng), (8, 14, 6))
        top.reset(1)
        sets = [[rng.getrandbits(128) for _ in range(4)] for _ in range(10)]
        top.traffic(sets, [random_pair(rng) for _ in range(40)])
        plain = run(top.cycles)

        stopped = []
        kept = []
        for index, inputs in enumerate(top.cycles):
            if index > 30 and rng.random() < 0.2:
                for _ in range(rng.randint(1, 9)):
                    junk = inputs._replace(edge=0, core_rst_n=0, cfg_switch=1, cfg_pwl_we=1,
                                           smp_data=rng.getrandbits(64), wgt_slot=rng.randrange(8))
                    stopped.append(junk)
                    kept.append(False)
            stopped.append(inputs)
            kept.append(True)
        outputs = run(stopped)
        self.assertEqual([out for out, keep in zip(outputs, kept) if keep], plain)
        for index in range(1, len(outputs)):
            if not stopped[index].edge:
                self.assertEqual(outputs[index], outputs[index - 1])


class Switches(unittest.TestCase):
    def test_copies_at_marker_edges(self):
        tile = Tile()
        tile.cycle(IDLE._replace(core_rst_n=0))
        tile.cycle(IDLE._replace(core_rst_n=0))
        for entry in range(16):
            tile.cycle(IDLE._replace(cfg_pwl_we=1, cfg_pwl_addr=entry, cfg_pwl_data=pwl_data(entry, -entry)))

        # the shift inputs and a shadow entry change in every cycle
        history = []
        for cycle in range(20):
            inputs = IDLE._replace(cfg_switch=int(cycle == 0), cfg_shift_hidden=cycle % 16,
                                   cfg_shift_act=(cycle + 10) % 32, cfg_shift_out=(cycle + 1) % 16,
                                   cfg_pwl_we=1, cfg_pwl_addr=3, cfg_pwl_data=pwl_data(100 + cycle, 0))
            tile.cycle(inputs)
            history.append((tile.shift_hidden, tile.table[3], tile.shift_act, tile.shift_out))

        # the switch is sampled at edge 0 of the loop, marker M[j] stands after edge j,
        # and each copy takes the inputs sampled at the edge before its own
        self.assertEqual([h[0] for h in history[:5]], [None] * 5)
        self.assertEqual(history[5][0], 4)
        self.assertEqual(history[19][0], 4)
        self.assertEqual(history[6][1], None)
        self.assertEqual(history[7][1], (100 + 5, 0))
        self.assertEqual(history[9][2], None)
        self.assertEqual(history[10][2], 9 + 10)
        self.assertEqual(history[13][3], None)
        self.assertEqual(history[14][3], 13 + 1)

    def test_copy_after_use(self):
        # SH2 is copied at the edge that rounds a correction with the old one
        tile = Tile()
        tile.cycle(IDLE._replace(core_rst_n=0))
        tile.cycle(IDLE._replace(core_rst_n=0))
        tile.shift_out = 2
        tile.correction_sum = [(400, -400), (0, 7)]
        tile.marker[13] = 1
        tile.registered = IDLE._replace(wgt_slot=2, cfg_shift_out=5)
        self.assertEqual(tile.cycle(IDLE), (1, (100, -100, 0, 2)))
        self.assertEqual(tile.shift_out, 5)

    def test_reset_loses_a_marker(self):
        tile = Tile()
        tile.cycle(IDLE._replace(core_rst_n=0))
        tile.cycle(IDLE._replace(core_rst_n=0))
        tile.cycle(IDLE._replace(cfg_switch=1, cfg_shift_hidden=7, cfg_shift_out=5))
        for cycle in range(10):
            tile.cycle(IDLE._replace(core_rst_n=int(cycle != 5), cfg_shift_hidden=7, cfg_shift_out=5))
        self.assertEqual(tile.shift_hidden, 7)
        self.assertIsNone(tile.shift_out)


class Undefined(unittest.TestCase):
    def test_partial_table(self):
        rng = random.Random(11)
        table = random_table(rng)
        top = TopUse(rng, 4)
        top.reset(4)
        for entry in range(3):
            top.add(cfg_pwl_we=1, cfg_pwl_addr=entry, cfg_pwl_data=pwl_data(*table[entry]))
        top.shifts = (4, 12, 6)
        top.idle_to_phase(0)
        top.add(cfg_switch=1)
        for _ in range(24):
            top.add()
        top.reset(2)
        sets = [[rng.getrandbits(128) for _ in range(4)] for _ in range(20)]
        small = [join_pair(*[[rng.randint(-1, 1) for _ in range(4)] for _ in range(2)]) for _ in range(40)]
        big = [join_pair(*[[rng.choice((-128, 127)) for _ in range(4)] for _ in range(2)]) for _ in range(40)]
        first = top.traffic(sets, small + big)
        outputs = run(top.cycles)
        judged = [outputs[first[group] + 19][0] for group in range(20)]
        self.assertEqual(judged, [1] * 10 + [0] * 10)

    def test_zero_rounds_to_zero(self):
        # no switch: with zero samples every sum is 0 up to the hidden
        # rounding, but the gain reads an entry that was never copied
        top = TopUse(random.Random(12), 1)
        top.reset(3)
        for _ in range(60):
            top.add(wgt_word=2 ** 128 - 1)
        tile = Tile()
        for inputs in top.cycles:
            tile.cycle(inputs)
        self.assertEqual(tile.hidden, [(0, 0), (0, 0)])
        self.assertEqual(tile.gain, [None, None])
        self.assertEqual(tile.cor_data, (None,) * 4)
        self.assertIsNotNone(tile.cor_valid)


if __name__ == "__main__":
    unittest.main()
