#!/usr/bin/env python3
import argparse
import random
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import nlc_model as nlc  # noqa: E402
import nlc_tile_model as tile_model  # noqa: E402

STIM_DIGITS = 63
EXP_DIGITS = 10
SECOND_LAYER = 0xFFFFFFFF | 0xFFFFFFFF << 64
WINDOW = range(768, 1768)


# stimulus

class Run:
    def __init__(self, name, seed, tile_id=0):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.tile_id = tile_id
        self.pair = 0
        self.shifts = (9, 13, 6)
        self.weights = random_words(self.rng)
        self.sets = {}
        self.source = qam_source(self.rng)

    @property
    def slot(self):
        return self.pair % 8

    def word(self, pair):
        group, phase = pair // 4 - 1, pair % 4
        if phase == 0:
            self.sets[group] = self.weights
        words = self.sets.get(group, self.weights)
        if phase:
            return words[phase]
        older = self.sets.get(group - 3, self.weights)
        return (words[0] & ~SECOND_LAYER) | (older[0] & SECOND_LAYER)

    def cycle(self, edge=1, core_rst_n=1, live=False, advance=True, **fields):
        rng = self.rng
        inputs = tile_model.Inputs(
            edge=edge, core_rst_n=core_rst_n, tile_id=self.tile_id,
            smp_valid=int(live), smp_data=self.source() if live else rng.getrandbits(64),
            wgt_slot=self.slot, wgt_word=self.word(self.pair), cfg_switch=0, cfg_pwl_we=0,
            cfg_pwl_addr=rng.getrandbits(4), cfg_pwl_data=rng.getrandbits(24),
            cfg_shift_hidden=self.shifts[0], cfg_shift_act=self.shifts[1], cfg_shift_out=self.shifts[2])
        self.lines.append(inputs._replace(**fields))
        if advance:
            self.pair += 1
        return len(self.lines) - 1

    def live(self, cycles, rate=1.0):
        for _ in range(cycles):
            self.cycle(live=self.rng.random() < rate)

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def to_slot(self, slot, live=False):
        while self.slot != slot:
            self.cycle(live=live)

    # The top sets the slot to 3 through a reset and counts on from there,
    # so pair 0 comes four cycles after the reset.
    def reset(self, cycles, slot="top", live=False):
        for _ in range(cycles):
            if slot == "top":
                self.pair = 3
            self.cycle(core_rst_n=0, live=live, advance=slot == "count")
        if slot == "top":
            self.pair = -4
            self.sets = {}

    # Nothing is sampled in a stop, so every input but the slot takes random
    # values, the reset too unless it is given.
    def stop(self, cycles, move=True, core_rst_n=None):
        for _ in range(cycles):
            rng = self.rng
            reset = rng.getrandbits(1) if core_rst_n is None else core_rst_n
            self.cycle(edge=0, advance=move, core_rst_n=reset, smp_valid=rng.getrandbits(1),
                       cfg_switch=rng.getrandbits(1), cfg_pwl_we=rng.getrandbits(1),
                       cfg_shift_hidden=rng.getrandbits(4), cfg_shift_act=rng.getrandbits(5),
                       cfg_shift_out=rng.getrandbits(4), wgt_word=rng.getrandbits(128))

    def pwl(self, entry, offset, slope, **fields):
        return self.cycle(cfg_pwl_we=1, cfg_pwl_addr=entry, cfg_pwl_data=pwl_data(offset, slope), **fields)

    def table(self, table, entries=range(16), **fields):
        for entry in entries:
            self.pwl(entry, *table[entry], **fields)

    def switch(self, shifts=None, weights=None, live=False):
        while self.slot % 4:
            self.cycle(live=live)
        if shifts is not None:
            self.shifts = shifts
        if weights is not None:
            self.weights = weights
        return self.cycle(cfg_switch=1, live=live)

    def configure(self, table, shifts, weights=None):
        self.table(table)
        self.switch(shifts, weights)
        self.idle(24)


def pwl_data(offset, slope):
    return (offset & 0xFFF) | (slope & 0xFFF) << 12


# data, weights and tables

def clip(value):
    return max(-128, min(127, value))


def qam_source(rng, full_scale=0.01, noise=7):
    def component():
        if rng.random() < full_scale:
            return rng.choice((-128, 127))
        return clip(rng.choice((-3, -1, 1, 3)) * 28 + round(rng.gauss(0, noise)))

    def pair():
        return nlc.join_pair(*[[component() for _ in range(4)] for _ in range(2)])
    return pair


def uniform_source(rng):
    return lambda: rng.getrandbits(64)


def extreme_source(rng):
    values = (-128, -127, -126, -125, -2, -1, 0, 1, 2, 124, 125, 126, 127)

    def pair():
        return nlc.join_pair(*[[rng.choice(values) for _ in range(4)] for _ in range(2)])
    return pair


def scaled_source(rng, limit):
    def pair():
        return nlc.join_pair(*[[rng.randint(-limit, limit) for _ in range(4)] for _ in range(2)])
    return pair


def sparse_source(rng, smallest, largest):
    def component():
        return rng.choice((0, 1, -1)) * 4 << rng.randint(smallest, largest)

    def pair():
        return nlc.join_pair(*[[max(-128, min(127, component())) for _ in range(4)] for _ in range(2)])
    return pair


def sparse_words(rng, smallest, largest, second):
    def weight(smallest, largest):
        return tuple(max(-128, min(127, rng.choice((0, 1, -1)) << rng.randint(smallest, largest)))
                     for _ in range(2))
    hidden = [[[weight(smallest, largest) for _ in range(7)] for _ in range(2)] for _ in range(2)]
    second = [[weight(second, second) for _ in range(2)] for _ in range(2)]
    return nlc.pack_weights(hidden, second)


def random_words(rng):
    return [rng.getrandbits(128) for _ in range(4)]


def small_words(rng, limit, second_limit=None):
    def weight(limit):
        return rng.randint(-limit, limit), rng.randint(-limit, limit)
    second_limit = limit if second_limit is None else second_limit
    hidden = [[[weight(limit) for _ in range(7)] for _ in range(2)] for _ in range(2)]
    second = [[weight(second_limit) for _ in range(2)] for _ in range(2)]
    return nlc.pack_weights(hidden, second)


def smooth_table(shift_act, coefficients):
    unit = (1 << shift_act) / 128
    offsets = []
    for segment in range(17):
        x = segment / 16
        offsets.append(round(unit * sum(c * x ** power for power, c in enumerate(coefficients))))
    table = [(offsets[s], offsets[s + 1] - offsets[s]) for s in range(16)]
    assert all(-2048 <= value < 2048 for entry in table for value in entry)
    return table


def rough_table(rng):
    table = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]
    table[14] = (-2048, -2048)
    table[15] = (2047, 2047)
    return table


# runs

def workload():
    run = Run("workload", 201)
    run.lines = read_stimulus(HERE / "workload.stim")
    run.recorded = True
    return run


def reset_phase():
    run = Run("reset_phase", 202, tile_id=2)
    rng = run.rng
    run.reset(4)
    run.configure(smooth_table(13, (1.4, 0.3, -1.5)), (9, 13, 6))
    run.reset(2)

    # every slot with every length, the slot through the reset as the top
    # sets it, held or counting on
    rules = ("top", "hold", "count")
    plan = [(slot, length, rules[(slot + index) % 3]) for slot in range(8)
            for index, length in enumerate((1, 2, 3, rng.choice((4, 6, 9))))]
    rng.shuffle(plan)
    for slot, length, rule in plan:
        run.live(rng.randint(20, 28))
        run.to_slot(slot, live=True)
        run.reset(length, slot=rule, live=rng.random() < 0.5)
        if rule != "top":
            run.to_slot(rng.randrange(8), live=True)
        if rng.random() < 0.3:
            run.tile_id = rng.randrange(8)
    run.live(40)
    return run


def reset_stopped():
    run = Run("reset_stopped", 203, tile_id=6)
    rng = run.rng
    run.reset(3)
    run.configure(smooth_table(13, (1.2, 0.5, -1.4)), (9, 13, 7))
    run.reset(1)

    # Resets that start or end while the clock is stopped, or both. The
    # first edge after a stop acts on the inputs sampled before it, so a
    # reset that ends in a stop gives one more reset edge, and one that lies
    # wholly inside a stop gives none.
    for index in range(32):
        run.live(rng.randint(12, 30))
        run.to_slot(index % 8, live=True)
        kind = index % 4
        length = rng.choice((1, 2, 3, 5))
        if kind in (0, 2):
            run.stop(rng.randint(0, 3))
            run.stop(rng.randint(1, 3), core_rst_n=0)
        if kind == 3:
            run.stop(rng.randint(0, 2))
            run.stop(length, core_rst_n=0)
            run.stop(rng.randint(1, 3), core_rst_n=1)
        else:
            for _ in range(length):
                run.cycle(core_rst_n=0, live=rng.random() < 0.5, advance=rng.random() < 0.5)
        if kind in (1, 2):
            run.stop(rng.randint(1, 3), core_rst_n=0)
            run.stop(rng.randint(0, 3), core_rst_n=1)
        run.live(rng.randint(1, 3))
    run.live(40)
    return run


def stop_restart():
    run = Run("stop_restart", 204, tile_id=5)
    rng = run.rng
    run.reset(2)
    run.configure(smooth_table(13, (1.5, -0.2, -0.9)), (9, 13, 6))
    run.reset(3)

    # the top stops the clock 32 cycles after the last live pair
    for slot in range(8):
        for move in (True, False):
            run.live(rng.randint(8, 40))
            run.idle(32)
            run.to_slot(slot)
            run.stop(rng.choice((1, 2, 3, 4, 7, 8, 31, 40)), move=move)

    # stops in flight, at every slot, moved on and held
    for index in range(32):
        run.live(rng.randint(3, 20))
        run.to_slot(index % 8, live=True)
        run.stop(rng.choice((1, 1, 2, 3, 5, 8, 13)), move=index % 2 == 0)
    run.live(40)
    return run


def pwl_writes():
    run = Run("pwl_writes", 205, tile_id=1)
    rng = run.rng
    tables = [rough_table(rng), smooth_table(14, (1.1, 0.8, -1.6)), rough_table(rng)]
    run.source = extreme_source(rng)
    run.reset(3)

    # idle, then live with the clock running
    run.table(tables[0])
    run.switch((9, 14, 6))
    run.idle(24)
    run.live(100)
    for entry in rng.sample(range(16), 8):
        run.live(rng.randint(0, 3))
        run.pwl(entry, *tables[1][entry], live=True)
    run.live(30)
    run.switch(live=True)
    run.live(100)

    # in reset, and junk on the bus with the write strobe low
    run.reset(3)
    for entry in range(16):
        run.pwl(entry, *tables[2][entry], core_rst_n=0, advance=False)
    run.reset(2)
    run.idle(60)
    run.live(60)
    run.switch(live=True)
    run.live(120)

    # a write strobe in a cycle without an edge is not sampled
    for entry in range(16):
        run.live(2)
        run.stop(1)
        run.pwl(entry, *tables[0][entry], edge=0, live=True)
        run.cycle(cfg_pwl_addr=entry, cfg_pwl_data=pwl_data(*tables[0][entry]), live=True)
    run.switch(live=True)
    run.live(120)

    # idle writes one at a time between switches
    for entry in rng.sample(range(16), 6):
        run.idle(5)
        run.pwl(entry, *tables[1][entry])
        run.idle(5)
        run.switch()
        run.live(60)
    run.live(40)
    return run


def switch_copies():
    run = Run("switch_copies", 206, tile_id=3)
    rng = run.rng
    tables = [smooth_table(13, (1.3, 0.4, -1.2)), rough_table(rng), smooth_table(15, (0.6, 1.4, -1.8))]
    run.reset(4)
    run.configure(tables[0], (9, 13, 6))
    run.reset(1)
    run.live(40)

    # a new shift or entry presented around each copy edge
    for copy in range(8):
        for offset in range(-2, 3):
            run.live(rng.randint(6, 18))
            edge = run.switch(live=True)
            for cycle in range(1, 16):
                fields = {}
                if cycle == tile_model.COPY_SH1 + offset:
                    fields["cfg_shift_hidden"] = rng.randint(6, 12)
                if cycle == tile_model.COPY_SHA + offset:
                    fields["cfg_shift_act"] = rng.randint(10, 16)
                if cycle == tile_model.COPY_SH2 + offset:
                    fields["cfg_shift_out"] = rng.randint(4, 9)
                if cycle == tile_model.COPY_TABLE + offset:
                    entry = rng.randrange(16)
                    fields.update(cfg_pwl_we=1, cfg_pwl_addr=entry,
                                  cfg_pwl_data=pwl_data(*tables[rng.randrange(3)][entry]))
                run.cycle(live=True, **fields)
                assert len(run.lines) == edge + cycle + 1
            run.shifts = (rng.randint(7, 11), rng.randint(11, 15), rng.randint(5, 8))
            run.live(20)

    # a second switch before the copies of the first, some at other slots
    for gap in range(1, 14):
        run.live(rng.randint(10, 30))
        run.switch(live=True)
        run.shifts = (rng.randint(7, 11), rng.randint(11, 15), rng.randint(5, 8))
        for cycle in range(gap - 1):
            run.cycle(live=True)
        run.cycle(cfg_switch=1, live=True)
        run.shifts = (rng.randint(7, 11), rng.randint(11, 15), rng.randint(5, 8))
        run.live(20)

    # a reset between a switch and its copies
    for gap in (2, 4, 5, 7, 10, 12, 13):
        run.live(rng.randint(20, 30))
        run.switch(live=True)
        run.shifts = (rng.randint(7, 11), rng.randint(11, 15), rng.randint(5, 8))
        run.live(gap - 1)
        run.reset(rng.randint(1, 3))
        run.live(40)
    return run


def segments():
    run = Run("segments", 207, tile_id=4)
    rng = run.rng

    # a table of distinct entries, a gain that grows with the segment
    table = [(64 * segment - 700, 37 * segment - 300) for segment in range(16)]
    run.reset(2)
    run.configure(table, (5, 12, 7))
    run.reset(1)
    for shift_hidden, limit in ((3, 127), (5, 127), (6, 90), (7, 127), (8, 60), (4, 40)):
        run.source = scaled_source(rng, limit)
        run.live(8)
        run.switch(shifts=(shift_hidden, 12, 7), live=True)
        run.live(150)

    # the corner of |u|^2 = 2048, segment 15 with a remainder of 128
    run.source = lambda: nlc.join_pair((-128,) * 4, (-128,) * 4)
    run.weights = [0x00400040004000400040004000400040] * 4
    run.live(8)
    run.switch(shifts=(0, 12, 7), live=True)
    run.live(80)
    run.source = extreme_source(rng)
    run.weights = random_words(rng)
    run.live(120)
    return run


def tile_ids():
    run = Run("tile_ids", 208, tile_id=0)
    rng = run.rng
    run.reset(3)
    run.configure(smooth_table(13, (1.6, -0.6, -0.6)), (9, 13, 6))
    for tile_id in rng.sample(range(8), 8):
        run.tile_id = tile_id
        run.reset(rng.randint(1, 3))
        run.live(rng.randint(100, 140))
        run.idle(8)

    # the index changes in flight too
    for _ in range(12):
        run.tile_id = rng.randrange(8)
        run.live(rng.randint(10, 30))
    run.live(30)
    return run


def saturation():
    run = Run("saturation", 209, tile_id=7)
    rng = run.rng
    run.source = extreme_source(rng)
    run.reset(2)
    run.configure(rough_table(rng), (9, 13, 6))
    run.reset(2)

    # each rounding point saturating, then ties at small shifts
    for shifts in ((0, 13, 6), (15, 0, 15), (0, 0, 0), (15, 31, 0), (3, 25, 1), (0, 31, 15),
                   (9, 2, 6), (9, 13, 0), (2, 5, 3), (12, 20, 10)):
        run.live(8)
        run.switch(shifts=shifts, live=True)
        run.source = rng.choice((extreme_source(rng), uniform_source(rng), qam_source(rng, 0.2)))
        run.live(100)

    # small weights and a flat gain of 2^17: SHA 17 passes u through, SHA 19 gives u/4
    run.weights = small_words(rng, 2)
    run.source = scaled_source(rng, 40)
    run.table([(1024, 0)] * 16)
    for shifts in ((1, 17, 0), (2, 17, 0), (1, 17, 1), (2, 17, 2), (2, 19, 0), (1, 19, 1)):
        run.live(8)
        run.switch(shifts=shifts, live=True)
        run.live(100)
    return run


def rounding():
    run = Run("rounding", 212, tile_id=6)
    rng = run.rng
    run.reset(2)
    run.configure(smooth_table(13, (1.2, 0.5, -1.4)), (9, 13, 6))
    run.reset(1)

    def clamp(value):
        return max(-2048, min(2047, value))

    # Every SHA, with the product about 2^(SHA+3) and mostly unsaturated, so
    # that ties and each bit under the half bit are seen, and SH1 stepping
    # through 0 to 15 with u about 8 (about 2 below SHA 7, where the gain is
    # a few units). SH2 of 4 with second-layer weights up to 32 keeps one
    # unit of the activated value visible in the correction. Operands
    # average about a quarter of the input limit.
    act_shifts = list(range(32)) + 2 * list(range(1, 7))
    rng.shuffle(act_shifts)
    for index, shift_act in enumerate(act_shifts):
        shift_hidden = index % 16
        size = 1 if shift_act < 7 else 3
        input_limit = rng.choice((32, 64, 127))
        hidden_limit = max(1, min(127, round(2 ** (shift_hidden + size) / (2.5 * input_limit / 4))))
        run.weights = small_words(rng, hidden_limit, 32)
        run.source = scaled_source(rng, input_limit)
        if shift_act < 7:
            table = [(0, rng.choice((-3, -2, -1, 1, 2, 3))) for _ in range(16)]
        else:
            offset = 2 ** (shift_act - size) // 128
            table = [(clamp(rng.choice((offset, -offset, offset // 2))), clamp(rng.randint(-8, 8) * max(1, offset // 32)))
                     for _ in range(16)]
        run.table(table, live=True)
        run.switch(shifts=(shift_hidden, shift_act, 4), live=True)
        run.live(80)

    # every SH2 with the correction sums about 2^(SH2+3)
    run.table(smooth_table(13, (1.2, 0.5, -1.4)), live=True)
    for shift_out in rng.sample(range(16), 16):
        run.weights = small_words(rng, 8, max(1, min(127, 2 ** shift_out // 4)))
        run.source = qam_source(rng)
        run.switch(shifts=(8, 13, shift_out), live=True)
        run.live(80)

    # Weights and operands that are powers of two of one size each make every
    # product a multiple of 2^(shift-2), so exact ties and a single bit under
    # the half bit are frequent at every SH1. A gain of 2^13 at SHA 13
    # passes u through.
    run.table([(64, 0)] * 16, live=True)
    for shift_hidden in rng.sample(range(16), 16):
        operand = rng.randint(min(4, max(0, shift_hidden - 8)), min(4, max(0, shift_hidden - 2)))
        run.source = sparse_source(rng, operand, operand)
        weight = max(0, min(6, shift_hidden - 2 - operand))
        run.weights = sparse_words(rng, weight, weight, 5)
        run.switch(shifts=(shift_hidden, 13, 3), live=True)
        run.live(100)

    # The same for every SH2: a gain of 2^17 at SHA 13 gives 16u, and u
    # stays within -2 to 1 at SH1 10
    run.table([(1024, 0)] * 16, live=True)
    run.source = qam_source(rng)
    for shift_out in rng.sample(range(16), 16):
        second = max(0, min(6, shift_out - 6))
        run.weights = sparse_words(rng, 0, 6, second)
        run.switch(shifts=(10, 13, shift_out), live=True)
        run.live(100 if shift_out < 8 else 200)

    # A u of -32 times a gain of m 2^14 leaves bit 19 as the only bit under
    # the half bit of SHA 21 to 24, for the odd m of each shift whose
    # product also has the half bit set.
    run.source = extreme_source(rng)
    for shift_act, factors in ((21, (1, 5, 9, 13)), (22, (3, 11)), (23, (7,)), (24, (15,))):
        for _ in range(2):
            run.weights = random_words(rng)
            run.table([(128 * rng.choice(factors) * rng.choice((1, -1)), 0) for _ in range(16)], live=True)
            run.switch(shifts=(0, shift_act, 2), live=True)
            run.live(80)
    run.live(40)
    return run


def stream():
    run = Run("stream", 210, tile_id=0)
    rng = run.rng
    run.reset(4)
    run.configure(smooth_table(13, (1.4, 0.3, -1.5)), (9, 13, 6))
    run.reset(2)
    run.live(1200)

    # new weights, table and shifts in flight
    for shift_act, coefficients in ((13, (1.2, 0.5, -1.4)), (14, (0.9, 0.9, -1.4)), (15, (1.1, 0.8, -1.6))):
        run.table(smooth_table(shift_act, coefficients), live=True)
        run.switch(shifts=(rng.randint(8, 10), shift_act, rng.randint(5, 7)), weights=random_words(rng), live=True)
        run.live(600)
    run.live(40)
    return run


def random_inputs():
    run = Run("random", 211)
    rng = run.rng
    run.reset(3)
    run.configure(rough_table(rng), (8, 12, 6))
    run.reset(1)
    run.source = uniform_source(rng)

    # any slot, reset and stop sequence holds to the same rules
    for _ in range(3000):
        pick = rng.random()
        fields = {}
        if pick < 0.02:
            fields["core_rst_n"] = 0
        elif pick < 0.07:
            fields["edge"] = 0
        elif pick < 0.09:
            fields["cfg_switch"] = 1
        elif pick < 0.12:
            fields.update(cfg_pwl_we=1, cfg_pwl_addr=rng.randrange(16),
                          cfg_pwl_data=pwl_data(rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        if rng.random() < 0.05:
            run.shifts = (rng.randint(6, 12), rng.randint(9, 16), rng.randint(4, 9))
        if rng.random() < 0.02:
            run.tile_id = rng.randrange(8)
        if rng.random() < 0.1:
            run.pair = rng.randrange(8)
        run.cycle(live=rng.random() < 0.9, **fields)

    # The stages of a phase load only at their own slot, so slots that
    # repeat or skip a phase show a stage that loads at another. Smooth
    # inputs and gains keep the stages unsaturated.
    run.table(smooth_table(13, (1.4, 0.3, -1.5)), live=True)
    run.switch(shifts=(9, 13, 6), weights=random_words(rng), live=True)
    run.source = qam_source(rng)
    moves = []
    for _ in range(1200):
        if not moves and rng.random() < 0.2:
            moves = list(rng.choice(((-1,), (1,), (2,), (-2,), (-1, 1), (-1, -1, 1), (1, -1), (-1, 2))))
        if moves:
            run.pair += moves.pop(0)
        run.cycle(live=True)
    run.live(40)
    return run


RUNS = {"workload": workload, "reset_phase": reset_phase, "reset_stopped": reset_stopped,
        "stop_restart": stop_restart, "pwl_writes": pwl_writes, "switch_copies": switch_copies,
        "segments": segments, "tile_ids": tile_ids, "saturation": saturation, "rounding": rounding,
        "stream": stream, "random": random_inputs}


# files

def stimulus_line(inputs):
    value = (inputs.edge << 248 | inputs.core_rst_n << 247 | inputs.smp_valid << 246
             | inputs.cfg_switch << 245 | inputs.cfg_pwl_we << 244 | inputs.tile_id << 240
             | inputs.wgt_slot << 236 | inputs.cfg_shift_out << 232 | inputs.cfg_shift_act << 224
             | inputs.cfg_shift_hidden << 220 | inputs.cfg_pwl_addr << 216 | inputs.cfg_pwl_data << 192
             | inputs.wgt_word << 64 | inputs.smp_data)
    return "%0*x" % (STIM_DIGITS, value)


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def read_stimulus(path):
    text = path.read_text().split("\n")
    if text and text[-1] == "":
        text.pop()
    lines = []
    reserved = (1 << 250 | 1 << 249 | 1 << 243 | 1 << 239 | 0x7 << 229)
    for number, line in enumerate(text, 1):
        if len(line) != STIM_DIGITS:
            raise ValueError("%s:%d: %d hex digits, expected %d" % (path, number, len(line), STIM_DIGITS))
        value = int(line, 16)
        if value >> 251:
            if number != len(text) or value != 1 << 251:
                raise ValueError("%s:%d: end marker out of place" % (path, number))
            return lines
        if value & reserved:
            raise ValueError("%s:%d: reserved bits set" % (path, number))
        lines.append(tile_model.Inputs(
            edge=field(value, 248, 248), core_rst_n=field(value, 247, 247), tile_id=field(value, 242, 240),
            smp_valid=field(value, 246, 246), smp_data=field(value, 63, 0), wgt_slot=field(value, 238, 236),
            wgt_word=field(value, 191, 64), cfg_switch=field(value, 245, 245), cfg_pwl_we=field(value, 244, 244),
            cfg_pwl_addr=field(value, 219, 216), cfg_pwl_data=field(value, 215, 192),
            cfg_shift_hidden=field(value, 223, 220), cfg_shift_act=field(value, 228, 224),
            cfg_shift_out=field(value, 235, 232)))
    raise ValueError("%s: no end marker" % path)


def expected_line(judged, valid, data):
    return "%0*x" % (EXP_DIGITS, judged << 33 | valid << 32 | data)


def summary(run, tile, outputs):
    stats = tile.stats
    judged = sum(output[0] for output in outputs)
    corrections = sum(1 for output in outputs if output[0] and output[1])
    edges = sum(inputs.edge for inputs in run.lines)
    sampled = [inputs.core_rst_n for inputs in run.lines if inputs.edge]
    resets = sum(1 for k in range(len(sampled) - 1) if not sampled[k] and (k == 0 or sampled[k - 1]))
    segments = sorted({int(key.split("_")[1]) for key in stats if key.startswith("segment_")})

    def share(key):
        return "%.1f%%" % (100.0 * stats[key + "_sat"] / stats[key]) if stats[key] else "-"
    text = "%-14s %5d cycles %5d edges %3d resets %5d judged %4d corrections" % (
        run.name, len(run.lines), edges, resets, judged, corrections)
    text += "  sat sample %s hidden %s act %s corr %s  segments %d%s" % (
        share("sample"), share("hidden"), share("act"), share("corr"), len(segments),
        "  15/128" if stats["segment_15_128"] else "")
    if run.name == "workload":
        text += "  symbols_per_kcycle %d" % sum(outputs[k][1] for k in WINDOW)
    return text


def generate(builder, directory, check_only):
    run = builder()
    tile = tile_model.Tile()
    outputs = tile_model.run(run.lines, tile)
    if not check_only:
        if not getattr(run, "recorded", False):
            lines = [stimulus_line(inputs) for inputs in run.lines] + ["%0*x" % (STIM_DIGITS, 1 << 251)]
            (directory / (run.name + ".stim")).write_text("\n".join(lines) + "\n")
        lines = [expected_line(*output) for output in outputs] + ["%0*x" % (EXP_DIGITS, 1 << 39)]
        (directory / (run.name + ".exp")).write_text("\n".join(lines) + "\n")
    print(summary(run, tile, outputs))


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of the tile on its own")
    parser.add_argument("runs", nargs="*", help="names of runs to write (default: all)")
    parser.add_argument("--check", action="store_true", help="run the model without writing files")
    parser.add_argument("--out", type=Path, default=HERE, help="folder for the vectors (default: this one)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    names = arguments.runs or list(RUNS)
    started = time.time()
    for name in names:
        generate(RUNS[name], arguments.out, arguments.check)
    print("%d runs in %.1f s" % (len(names), time.time() - started))


if __name__ == "__main__":
    main()
