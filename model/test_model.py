import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from nlc_model import (CAP_CTRL, CAP_DATA, CAP_INDEX, CTRL, ID, OKAY, PWL, READ, SLVERR,  # noqa: E402
                       STATUS, SWITCH, WDATA, WRITE, Block, Cycle, ModelError, Operation, gain, join_sample,
                       lane_weight, pack_weights, rnd, round_shift, sat, split_sample,
                       symbol_output, unpack_weights)


class Rounding(unittest.TestCase):
    def test_ties_away_from_zero(self):
        self.assertEqual([rnd(x, 2, 6) for x in (2, 6, 10, -2, -6, -10)], [1, 2, 3, -1, -2, -3])
        self.assertEqual([rnd(x, 1, 8) for x in (1, 3, -1, -3)], [1, 2, -1, -2])

    def test_nearest(self):
        self.assertEqual([rnd(x, 2, 6) for x in (1, 3, 5, 7, -1, -3, -5, -7)],
                         [0, 1, 1, 2, 0, -1, -1, -2])

    def test_operand_saturation(self):
        self.assertEqual([rnd(x, 2, 6) for x in (127, 126, 125, 124)], [31, 31, 31, 31])
        self.assertEqual([rnd(x, 2, 6) for x in (-128, -127, -126, -125)], [-32, -32, -32, -31])

    def test_zero_shift(self):
        self.assertEqual([rnd(x, 0, 6) for x in (31, 32, 40, -32, -33)], [31, 31, 31, -32, -32])

    def test_hardware_form(self):
        for shift in range(1, 8):
            for x in range(-600, 0):
                self.assertEqual(round_shift(x, shift), (x + (1 << (shift - 1)) - 1) >> shift)

    def test_sat(self):
        self.assertEqual([sat(x, 8) for x in (127, 128, 300, -128, -129, -300)],
                         [127, 127, 127, -128, -128, -128])


class Tables(unittest.TestCase):
    def test_gain_ends(self):
        table = [(0, 0)] * 15 + [(2047, 2047)]
        self.assertEqual(gain(2048, table), 524032)
        table = [(0, 0)] * 15 + [(-2048, -2048)]
        self.assertEqual(gain(2048, table), -524288)
        table = [(5, 3)] + [(0, 0)] * 15
        self.assertEqual(gain(127, table), 640 + 381)


class Lanes(unittest.TestCase):
    # lane by phase, as printed in the specification
    table = '''
        W2[X][0]     W1[0][X][-2] W1[0][X][0]  W1[0][X][+2]
        W2[X][1]     W1[0][Y][-2] W1[0][Y][0]  W1[0][Y][+2]
        W1[0][X][-3] W1[0][X][-1] W1[0][X][+1] W1[0][X][+3]
        W1[0][Y][-3] W1[0][Y][-1] W1[0][Y][+1] W1[0][Y][+3]
        W2[Y][0]     W1[1][X][-2] W1[1][X][0]  W1[1][X][+2]
        W2[Y][1]     W1[1][Y][-2] W1[1][Y][0]  W1[1][Y][+2]
        W1[1][X][-3] W1[1][X][-1] W1[1][X][+1] W1[1][X][+3]
        W1[1][Y][-3] W1[1][Y][-1] W1[1][Y][+1] W1[1][Y][+3]
    '''

    def test_every_lane_and_phase(self):
        words = [random.Random(phase).getrandbits(128) for phase in range(4)]
        hidden, second = unpack_weights(words)
        pol = {"X": 0, "Y": 1}
        for lane, row in enumerate(self.table.split("\n")[1:9]):
            for phase, name in enumerate(row.split()):
                fields = name.replace("]", "").split("[")
                if fields[0] == "W2":
                    weight = second[pol[fields[1]]][int(fields[2])]
                else:
                    weight = hidden[int(fields[1])][pol[fields[2]]][int(fields[3]) + 3]
                self.assertEqual(weight, lane_weight(words[phase], lane), name)


class Symbol(unittest.TestCase):
    # worked by hand: only W1[0][X][0], W1[0][Y][+1] and the second layer are set
    words = [
        0x0A24 | 0x807F << 16 | 0x0080 << 64 | 0x807F << 80,
        0,
        0x40 | 0x1000 << 48,
        0,
    ]

    def test_lanes(self):
        hidden, second = unpack_weights(self.words)
        self.assertEqual(hidden[0][0][3], (64, 0))
        self.assertEqual(hidden[0][1][4], (0, 16))
        self.assertEqual(second[0], [(36, 10), (127, -128)])
        self.assertEqual(second[1], [(-128, 0), (127, -128)])
        for neuron, pol, tap in ((0, 0, 0), (0, 1, 6), (1, 0, 3), (1, 1, 2)):
            self.assertEqual(hidden[neuron][pol][tap], (0, 0))
        self.assertEqual(pack_weights(hidden, second), self.words)

    def test_symbol(self):
        table = [(64, 0)] * 16
        table[3] = (60, -2)
        window = [
            (-128, 127, -128, 127),
            (90, -90, 3, 4),
            (127, 127, -128, -128),
            (40, -20, 100, 60),
            (127, -128, -8, 13),
            (1, 2, 3, 4),
            (-1, -2, -3, -4),
        ]
        # h0 = (592, -352), u0 = (19, -11) from a tie, p = 482, segment 3,
        # G = 7484, a0 = (17, -10), cX = (712, -190) rounding to (45, -12)
        # from a tie, cY = (-2176, 1280) rounding to (-128, 80) with saturation
        self.assertEqual(symbol_output(window, self.words, table, (5, 13, 4)), (85, -32, -28, 127))

    def test_sample_layout(self):
        self.assertEqual(split_sample(0x80FF017F), (127, 1, -1, -128))
        self.assertEqual(join_sample((127, 1, -1, -128)), 0x80FF017F)


class RegisterReset(unittest.TestCase):
    def block(self, operations, register_reset=None, core_reset=None, length=400):
        stimulus = []
        for cycle in range(length):
            core = int(cycle >= 8 and not (core_reset is not None and core_reset <= cycle < core_reset + 6))
            register = int(cycle >= 8 and not (register_reset is not None
                                               and register_reset <= cycle < register_reset + 4))
            stimulus.append(Cycle(core, register, 0, 0, 0))
        block = Block(stimulus, operations)
        block.run()
        return block

    def test_no_switch_on_bank_0_set_0(self):
        # one switch to bank 0 set 0 leaves the request count odd
        operations = [Operation(100, WRITE, SWITCH, 0), Operation(220, READ, STATUS),
                      Operation(248, READ, STATUS), Operation(300, READ, STATUS)]
        self.block(operations, register_reset=240)
        self.assertEqual([op.rdata for op in operations[1:]], [0, 0, 0])
        self.assertTrue(all(op.compare for op in operations[1:]))

    def test_shadow_table_kept(self):
        operations = [Operation(100, WRITE, PWL[3], 0x0F00_0123)]
        block = self.block(operations, register_reset=240)
        self.assertEqual(block.shadow_table[3], (0x123, -0x100))

    def test_status_from_second_core_cycle(self):
        # the ARREADY cycle spans cycles 200 and 201, and the first reset stage rises in 201
        operations = [Operation(198, READ, STATUS)]
        self.block(operations, core_reset=200)
        self.assertEqual(operations[0].handshake, 100)
        self.assertTrue(operations[0].compare)
        self.assertEqual(operations[0].rdata, 0x8)


class CoreResetHold(unittest.TestCase):
    # the write is presented in reg_clk cycle 100 and core_rst_n falls in
    # cycle 201, the second core cycle of it
    def block(self, address, data, cycles):
        stimulus = [Cycle(int(cycle >= 8 and not 201 <= cycle < 201 + cycles), int(cycle >= 8),
                          int(cycle >= 100), 0, 0x1000 + cycle) for cycle in range(800)]
        write = Operation(200, WRITE, address, data)
        block = Block(stimulus, [write])
        block.run()
        return block, write

    def test_held_until_the_core_domain_leaves_reset(self):
        for address in (WDATA[3], PWL[6], CAP_CTRL, CAP_INDEX):
            for cycles, handshake in ((1, 103), (2, 103), (3, 104)):
                _, write = self.block(address, 1, cycles)
                self.assertEqual(write.handshake, handshake, (hex(address), cycles))
                self.assertEqual(write.response, OKAY)

    def test_taken_after_the_hold(self):
        block, _ = self.block(WDATA[3], 0x89ABCDEF, 3)
        self.assertEqual(block.banks[1][0], 0x89ABCDEF << 96)
        block, _ = self.block(PWL[6], 0x0123_0456, 1)
        self.assertEqual(block.shadow_table[6], (0x456, 0x123))
        block, write = self.block(CAP_CTRL, 1, 2)
        self.assertEqual(block.capture_start, 2 * write.handshake + 4)
        self.assertTrue(block.capture_done)
        # outputs are flushed until the pair of cycle 205, the first after the reset
        self.assertEqual(block.capture_buffer[0] & 0xFFFFFFFFFFFFFFFF, 0x1000 + 205)
        block, _ = self.block(CAP_INDEX, 0x42, 3)
        self.assertEqual(block.cap_index, 0x42)

    def test_register_writes_not_held(self):
        for address in (WDATA[0], CTRL, SWITCH):
            _, write = self.block(address, 1, 3)
            self.assertEqual(write.handshake, 101)


class Staging(unittest.TestCase):
    def block(self, reset_start, reset_cycles):
        stimulus = [Cycle(int(cycle >= 8 and not reset_start <= cycle < reset_start + reset_cycles), 1, 0, 0, 0)
                    for cycle in range(400)]
        for cycle in range(8):
            stimulus[cycle] = Cycle(0, 0, 0, 0, 0)
        operations = [Operation(200, WRITE, CAP_INDEX, 9), Operation(200, READ, CAP_DATA[0])]
        Block(stimulus, operations).run()
        return operations

    def test_reset_at_handshake_edge(self):
        # the handshake edge opens cycle 204, so the core domain is in reset from there
        write, read = self.block(202, 2)
        self.assertEqual((write.handshake, write.response, write.completed), (101, OKAY, 107))
        self.assertGreater(read.handshake, write.completed)

    def test_long_reset_extends_the_bound(self):
        write, _ = self.block(202, 20)
        self.assertEqual(write.completed, (224 // 2) + 4)

    def test_reset_in_hold_decision(self):
        # core_rst_n falls in cycle 201, where the hold is judged, so the read goes first
        write, read = self.block(201, 2)
        self.assertEqual(read.handshake, 101)
        self.assertEqual((write.handshake, write.response, write.completed), (104, OKAY, 108))

    def test_bound_without_reset(self):
        write, _ = self.block(380, 2)
        self.assertEqual((write.handshake, write.completed), (101, 105))


class TrainingCapture(unittest.TestCase):
    # pairs from cycle 100 on in bypass, so every entry is {pair, pair}
    def block(self, operations, train=None, core_reset=None, length=1200):
        train = train or {}
        stimulus = []
        for cycle in range(length):
            core = int(cycle >= 8 and not (core_reset is not None and core_reset <= cycle < core_reset + 6))
            valid = int(cycle >= 100)
            stimulus.append(Cycle(core, int(cycle >= 8), valid, train.get(cycle, 0), 0x1000 + cycle))
        block = Block(stimulus, operations)
        block.run()
        return block

    def entry(self, block, index):
        return block.capture_buffer[index] & 0xFFFFFFFFFFFFFFFF

    def test_first_training_pair_is_entry_0(self):
        operations = [Operation(200, WRITE, CAP_CTRL, 3), Operation(250, READ, STATUS),
                      Operation(400, READ, STATUS)]
        block = self.block(operations, train={300: 2, 310: 1})
        self.assertEqual([op.rdata for op in operations[1:]], [0x22, 0x2])
        self.assertEqual(self.entry(block, 0), 0x1000 + 300)
        self.assertEqual(self.entry(block, 1), 0x1000 + 301)
        self.assertEqual(block.capture_buffer[0] >> 64, 0x1000 + 300)

    def test_training_pair_before_the_second_cycle(self):
        # the handshake edge opens cycle 204, so outputs from cycle 206 count
        operations = [Operation(200, WRITE, CAP_CTRL, 3)]
        block = self.block(operations, train={205 - 28: 1, 206 - 28: 3})
        self.assertEqual(self.entry(block, 0), 0x1000 + 206 - 28)

    def test_plain_start_ends_the_wait(self):
        operations = [Operation(200, WRITE, CAP_CTRL, 3), Operation(260, WRITE, CAP_CTRL, 1),
                      Operation(300, READ, STATUS)]
        block = self.block(operations, train={600: 1})
        self.assertEqual(operations[2].rdata, 0x2)
        self.assertEqual(self.entry(block, 0), 0x1000 + 266 - 28)

    def test_start_on_training_while_running(self):
        operations = [Operation(200, WRITE, CAP_CTRL, 1), Operation(260, WRITE, CAP_CTRL, 3),
                      Operation(300, READ, STATUS)]
        block = self.block(operations, train={500: 2})
        self.assertEqual(operations[2].rdata, 0x22)
        self.assertEqual(self.entry(block, 0), 0x1000 + 500)

    def test_core_reset_ends_the_wait(self):
        operations = [Operation(200, WRITE, CAP_CTRL, 3), Operation(360, READ, STATUS)]
        block = self.block(operations, train={500: 3}, core_reset=300)
        self.assertEqual(operations[1].rdata, 0)
        self.assertIsNone(block.capture_buffer[0])

    def test_bit_1_alone_does_nothing(self):
        operations = [Operation(200, WRITE, CAP_CTRL, 2), Operation(240, READ, STATUS)]
        block = self.block(operations, train={300: 3})
        self.assertEqual(operations[1].rdata, 0)
        self.assertIsNone(block.capture_buffer[0])

    def test_staging_refused_while_waiting(self):
        operations = [Operation(200, WRITE, CAP_CTRL, 3), Operation(240, WRITE, CAP_INDEX, 0),
                      Operation(300, READ, ID)]
        self.block(operations)
        write = operations[1]
        self.assertEqual((write.response, write.completed - write.handshake), (SLVERR, 4))
        self.assertEqual(operations[2].rdata, 0x4E4C4302)

if __name__ == "__main__":
    unittest.main()
