#!/usr/bin/env python3
import argparse
import collections
import random
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import nlc_model as nlc  # noqa: E402

WRITE_GAP = 6
COMPLETION_GAP = 26
STAGED_GAP = 34
SWITCH_WAIT = 40


# stimulus and operations

class Run:
    def __init__(self, name, seed, length, random_idle=True):
        self.name = name
        self.random_idle = random_idle
        self.rng = random.Random(seed)
        self.length = length
        self.core_rst_n = [1] * length
        self.reg_rst_n = [1] * length
        self.valid = [0] * length
        self.train = [0] * length
        self.data = [0] * length
        self.operations = []
        self.core_held = []
        self.core_reset(0, 8)
        self.reg_reset(0, 8)

    def core_reset(self, start, cycles):
        for cycle in range(start, start + cycles):
            self.core_rst_n[cycle] = 0

    def reg_reset(self, start, cycles):
        assert start % 2 == 0 and cycles % 2 == 0
        for cycle in range(start, start + cycles):
            self.reg_rst_n[cycle] = 0

    def pair(self, cycle, data, train=0):
        self.valid[cycle] = 1
        self.data[cycle] = data
        self.train[cycle] = train

    def traffic(self, start, stop, source, train_rate=0.0, rng=None):
        rng = rng or self.rng
        for cycle in range(start, stop):
            train = sum(1 << half for half in range(2) if rng.random() < train_rate)
            self.pair(cycle, source(), train)

    def operation(self, issue, kind, address, data=0, strobe=0xF):
        assert issue % 2 == 0, "issue cycles are even"
        if self.operations:
            assert issue >= self.operations[-1].bench_issue, "operations are issued in file order"
        operation = nlc.Operation(issue, kind, address, data, strobe)
        operation.bench_issue = issue
        operation.abandoned = False
        operation.held = False
        operation.bus = None
        self.operations.append(operation)
        return operation

    # The model keeps no transaction across a register reset. A request
    # presented during one is given to it from cycle b+3, when the slave
    # first sees it. One whose READY cycle is cycle a, or whose response the
    # master leaves waiting until the reset, is left out.

    def reg_low(self, reg_cycle):
        return reg_cycle >= 0 and self.reg_rst_n[2 * reg_cycle] == 0

    def reg_reset_around(self, reg_cycle):
        last = next(cycle for cycle in range(reg_cycle, reg_cycle - 4, -1) if self.reg_low(cycle))
        while self.reg_low(last + 1):
            last += 1
        first = last
        while self.reg_low(first - 1):
            first -= 1
        return first, last

    def held_by_reset(self, issue, kind, address, data=0):
        first, last = self.reg_reset_around(issue // 2)
        assert first <= issue // 2 <= last + 2, "presented while the register port is in reset"
        operation = self.operation(issue, kind, address, data)
        operation.issue = 2 * (last + 3)
        return operation

    def reg_reset_after(self, reg_cycle):
        first = next(cycle for cycle in range(reg_cycle, self.length // 2) if self.reg_low(cycle))
        last = first
        while self.reg_low(last + 1):
            last += 1
        return first, last

    # bus: the address that the master, in reset from cycle a, drives with
    # AWVALID and WVALID low
    def abandoned(self, issue, kind, address, data=0, bus=None):
        first, last = self.reg_reset_after(issue // 2)
        assert issue // 2 == first - 1, "presented in the cycle before the register reset"
        assert bus is None or kind == nlc.WRITE
        operation = self.operation(issue, kind, address, data)
        operation.abandoned = True
        operation.handshake = first
        operation.release = last + 3
        operation.response = nlc.OKAY
        operation.bus = bus
        return operation

    # The response is left waiting, with BREADY or RREADY low, until the next
    # register reset. The model leaves the operation out, so a write goes
    # only to a register that the reset returns to its default, and a read
    # only to ID.
    def held_response(self, issue, kind, address, data=0):
        first, last = self.reg_reset_after(issue // 2)
        assert first >= issue // 2 + 3, "the response shows before the register reset"
        assert address in ((nlc.ID,) if kind == nlc.READ else (nlc.CTRL, nlc.SHIFT, nlc.WADDR) + nlc.WDATA[:3])
        operation = self.operation(issue, kind, address, data)
        operation.abandoned = True
        operation.held = True
        operation.handshake = issue // 2 + 1
        operation.release = last + 3
        operation.response = nlc.OKAY
        operation.rdata = nlc.ID_VALUE if kind == nlc.READ else 0
        return operation

    def epoch_start(self, cycle):
        last = max(k for k in range(cycle + 1) if self.core_rst_n[k] == 0)
        return last + 3

    def decision_after(self, edge):
        start = self.epoch_start(edge)
        decision = start + 4
        while decision < edge:
            decision += 4
        return decision

    def randomize_idle(self):
        for cycle in range(self.length):
            if not self.valid[cycle]:
                self.data[cycle] = self.rng.getrandbits(64)
                self.train[cycle] = self.rng.getrandbits(2)

    def stimulus(self):
        return [nlc.Cycle(self.core_rst_n[k], self.reg_rst_n[k], self.valid[k], self.train[k], self.data[k])
                for k in range(self.length)]


class Firmware:
    def __init__(self, run, issue):
        self.run = run
        self.issue = issue
        self.edge = None

    def at(self, issue):
        assert issue >= self.issue
        self.issue = issue

    def wait(self, cycles):
        self.issue += cycles

    def write(self, address, data, strobe=0xF, gap=WRITE_GAP):
        self.run.operation(self.issue, nlc.WRITE, address, data, strobe)
        # handshake edge if the slave is idle and nothing holds the write
        self.edge = self.issue + 4
        self.issue += gap

    def read(self, address, gap=WRITE_GAP):
        self.run.operation(self.issue, nlc.READ, address)
        self.issue += gap

    def load_words(self, address, words):
        self.write(nlc.WADDR, address)
        for word in words:
            for index in range(4):
                self.write(nlc.WDATA[index], (word >> (32 * index)) & 0xFFFFFFFF)

    def pwl(self, entry, offset, slope):
        self.write(nlc.PWL[entry], nlc.pwl_word(offset, slope), gap=COMPLETION_GAP)

    def load_table(self, table, entries=range(16)):
        for entry in entries:
            self.pwl(entry, *table[entry])

    def shift(self, shifts):
        self.write(nlc.SHIFT, nlc.shift_word(*shifts))

    def switch(self, bank, set_index):
        self.write(nlc.SWITCH, bank << 8 | set_index)
        return self.run.decision_after(self.edge)

    def cap_index(self, entry):
        self.write(nlc.CAP_INDEX, entry, gap=COMPLETION_GAP)

    def configure(self, set_index, words, table, shifts, bank=1):
        self.load_words(4 * set_index, words)
        self.load_table(table)
        self.shift(shifts)
        self.switch(bank, set_index)
        self.wait(SWITCH_WAIT)
        self.write(nlc.CTRL, 0)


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


def random_words(rng):
    return [rng.getrandbits(128) for _ in range(4)]


def small_words(rng):
    def weight(values):
        return rng.choice(values), rng.choice(values)
    hidden = [[[weight((-1, 0, 1)) for _ in range(7)] for _ in range(2)] for _ in range(2)]
    second = [[weight((-2, -1, 1, 2)) for _ in range(2)] for _ in range(2)]
    return nlc.pack_weights(hidden, second)


def small_source(rng, limit=40):
    def pair():
        return nlc.join_pair(*[[rng.randint(-limit, limit) for _ in range(4)] for _ in range(2)])
    return pair


def smooth_table(shift_act, coefficients):
    unit = (1 << shift_act) / 128
    offsets = []
    for segment in range(17):
        x = segment / 16
        # summed in a plain loop, since sum() compensates float rounding from
        # Python 3.12 on and would move a table entry by one
        total = 0.0
        for power, c in enumerate(coefficients):
            total += c * x ** power
        offsets.append(round(unit * total))
    table = [(offsets[s], offsets[s + 1] - offsets[s]) for s in range(16)]
    assert all(-2048 <= value < 2048 for entry in table for value in entry)
    return table


def rough_table(rng):
    table = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]
    table[14] = (-2048, -2048)
    table[15] = (2047, 2047)
    return table


def group_cycle(run, cycle):
    return (cycle - run.epoch_start(cycle)) % 4


def restart_at(run, cycle, phase):
    while group_cycle(run, cycle) != phase:
        cycle += 1
    return cycle


# runs

def workload():
    run = Run("workload", 101, 2720)
    rng = run.rng
    fw = Firmware(run, 80)
    fw.configure(5, random_words(rng), smooth_table(13, (1.4, 0.3, -1.5)), (9, 13, 6))
    start = fw.issue + 20
    run.traffic(start, start + 2000, qam_source(rng), train_rate=0.01)
    fw.at(start + 300)
    for _ in range(4):
        fw.read(nlc.STATUS)
        fw.wait(400)
    return run


def bypass():
    run = Run("bypass", 102, 2200)
    rng = run.rng
    source = uniform_source(rng)
    cycle = 8
    while cycle < 2150:
        burst = rng.randint(1, 120)
        run.traffic(cycle, min(cycle + burst, 2150), source, train_rate=0.05)
        cycle += burst + rng.choice((0, 0, 1, 3, 10, 40))
    run.core_reset(1200, 6)
    fw = Firmware(run, 80)
    for address in (nlc.ID, nlc.CTRL, nlc.STATUS, nlc.SWITCH, nlc.SHIFT, nlc.WADDR, nlc.CAP_DATA[0]):
        fw.read(address)
    fw.at(1200)
    fw.read(nlc.STATUS)
    fw.read(nlc.CTRL)
    fw.wait(40)
    fw.read(nlc.STATUS)
    return run


def idle():
    run = Run("idle", 103, 2600, random_idle=False)
    rng = run.rng
    source = qam_source(rng)
    run.traffic(20, 28, source)
    fw = Firmware(run, 80)
    fw.configure(2, random_words(rng), smooth_table(13, (1.2, 0.5, -1.4)), (9, 13, 7))
    start = fw.issue + 30
    run.traffic(start, start + 64, source, train_rate=0.02)
    fw.at(start + 120)
    fw.read(nlc.STATUS)
    return run


def bursts():
    run = Run("bursts", 104, 2700)
    rng = run.rng
    source = qam_source(rng, full_scale=0.02)
    fw = Firmware(run, 80)
    fw.configure(11, random_words(rng), smooth_table(13, (1.5, -0.2, -0.9)), (9, 13, 6))

    # exact gaps, bursts stretched to each group cycle
    gaps = (3, 40, 1, 33, 8, 31, 100, 2, 32, 16, 64, 5, 34, 12, 50, 20, 32, 30, 45, 1, 70, 32, 33, 9, 31, 32)
    cycle = fw.issue + 20
    for index, gap in enumerate(gaps):
        length = rng.choice((1, 2, 3, 5, 9, 17, 30, 60, 100))
        while group_cycle(run, cycle + length + gap) != index % 4:
            length += 1
        run.traffic(cycle, cycle + length, source, train_rate=0.03)
        cycle += length + gap
    run.traffic(cycle, cycle + 40, source)
    assert cycle + 80 < run.length
    return run


def edges():
    run = Run("edges", 105, 5480)
    rng = run.rng
    fw = Firmware(run, 80)
    set_index = 20
    fw.configure(set_index, random_words(rng), rough_table(rng), (9, 19, 6))

    # training at group edges
    start = fw.issue + 20
    qam = qam_source(rng, full_scale=0.05)
    run.traffic(start, start + 300, qam)
    for cycle in range(start, start + 300):
        phase = group_cycle(run, cycle)
        if phase == 0 and rng.random() < 0.4:
            run.train[cycle] |= 1
        if phase == 3 and rng.random() < 0.4:
            run.train[cycle] |= 2
        if rng.random() < 0.03:
            run.train[cycle] |= rng.choice((1, 2, 3))

    # full scale
    cycle = start + 300
    run.traffic(cycle, cycle + 300, extreme_source(rng), train_rate=0.02)
    cycle += 300

    # extreme shifts, each switched in flight
    sources = (uniform_source(rng), extreme_source(rng), qam)
    fw.at(cycle - 40)
    for shifts in ((0, 19, 0), (15, 0, 15), (0, 0, 0), (15, 31, 0), (3, 25, 1), (0, 31, 15)):
        fw.shift(shifts)
        fw.switch(1, set_index)
        run.traffic(cycle, cycle + 160, rng.choice(sources), train_rate=0.02)
        cycle += 160
        fw.at(cycle - 40)

    # every SHA value, a new one every 64 cycles
    act_shifts = list(range(32))
    rng.shuffle(act_shifts)
    for shift_act in act_shifts:
        fw.shift((rng.randint(0, 15), shift_act, rng.randint(0, 15)))
        fw.switch(1, set_index)
        run.traffic(cycle, cycle + 64, rng.choice(sources), train_rate=0.02)
        cycle += 64
        fw.at(cycle - 40)

    # rounding ties: small weights and inputs keep the sums unsaturated at
    # SH1 and SH2 of 1 and 2, and a flat gain of 2^17 passes u through at
    # SHA 17 and as u/4 at SHA 19, where bit 17 is the only bit under the half
    small = small_source(rng)
    fw.load_words(4 * (set_index + 1), small_words(rng))
    fw.load_table([(1024, 0)] * 16)
    run.traffic(cycle, fw.issue + 40, small)
    cycle = fw.issue + 40
    fw.at(cycle - 40)
    for shifts in ((1, 17, 0), (2, 17, 0), (1, 17, 1), (2, 17, 2), (2, 19, 0), (1, 19, 1)):
        fw.shift(shifts)
        fw.switch(0, set_index + 1)
        run.traffic(cycle, cycle + 100, small, train_rate=0.02)
        cycle += 100
        fw.at(cycle - 40)
    assert cycle + 40 < run.length
    return run


def switch():
    run = Run("switch", 106, 2500)
    rng = run.rng
    words = {3: random_words(rng), 4: random_words(rng), 7: random_words(rng)}
    table_smooth = smooth_table(13, (1.3, 0.4, -1.2))
    table_rough = rough_table(rng)

    fw = Firmware(run, 80)
    fw.load_words(12, words[3] + words[4])
    fw.load_table(table_smooth)
    fw.shift((9, 13, 6))
    fw.switch(1, 3)
    fw.wait(SWITCH_WAIT)
    fw.write(nlc.CTRL, 0)
    start = fw.issue + 10
    run.traffic(start, run.length - 60, qam_source(rng), train_rate=0.01)

    # set change in bank 1
    fw.wait(150)
    fw.switch(1, 4)
    fw.wait(60)

    # bank swap with a shift change, bank word held off
    fw.load_words(28, words[7])
    replaced = rng.getrandbits(128)
    fw.write(nlc.WADDR, 12)
    for index in range(3):
        fw.write(nlc.WDATA[index], (replaced >> (32 * index)) & 0xFFFFFFFF)
    fw.shift((8, 13, 7))
    fw.switch(0, 7)
    issue = fw.issue
    fw.write(nlc.WDATA[3], replaced >> 96)
    run.operation(issue, nlc.READ, nlc.STATUS)
    fw.wait(80)

    # swap back with no table load, table write held off
    fw.switch(1, 3)
    fw.pwl(0, *table_rough[0])
    fw.wait(40)
    fw.load_table(table_rough, range(1, 16))

    # swap with the new table, then a second switch held off
    fw.switch(0, 7)
    fw.switch(1, 4)
    fw.read(nlc.STATUS)
    fw.wait(100)

    # shift write held off, applied at the next switch
    fw.switch(0, 7)
    fw.shift((10, 14, 5))
    fw.read(nlc.SHIFT)
    fw.wait(100)
    fw.switch(1, 3)
    fw.wait(60)
    fw.read(nlc.STATUS)

    # odd group alignment, handshake edges one cycle before and after a decision
    reset = fw.issue + 20
    run.core_reset(reset, 7)
    fw.at(reset + 60)
    decision = run.decision_after(fw.issue + 4)
    fw.at(decision - 3)
    assert fw.switch(0, 7) == decision + 4
    fw.wait(80)
    decision = run.decision_after(fw.issue + 4)
    fw.at(decision - 5)
    assert fw.switch(1, 4) == decision
    fw.wait(80)
    fw.read(nlc.STATUS)
    assert fw.issue + 100 < run.length
    return run


def pwl_bypass():
    run = Run("pwl_bypass", 107, 2300)
    rng = run.rng
    source = qam_source(rng)
    run.traffic(40, 1300, source, train_rate=0.01)
    fw = Firmware(run, 80)
    fw.configure(9, random_words(rng), smooth_table(16, (1.1, 0.8, -1.6)), (9, 16, 7))

    # bypass again, tile clocks stop, new table entries, switch and leave bypass
    fw.at(1200)
    fw.write(nlc.CTRL, 1)
    fw.at(1400)
    table = smooth_table(16, (0.6, 1.4, -1.8))
    fw.load_table(table, range(6))
    run.traffic(1600, 2250, source, train_rate=0.01)
    fw.at(1700)
    fw.shift((9, 16, 6))
    fw.switch(1, 9)
    fw.wait(SWITCH_WAIT)
    fw.write(nlc.CTRL, 0)
    return run


def bypass_toggle():
    run = Run("bypass_toggle", 108, 2600)
    rng = run.rng
    source = qam_source(rng)
    fw = Firmware(run, 80)
    fw.configure(30, random_words(rng), smooth_table(13, (1.4, 0.0, -1.0)), (9, 13, 6))
    start = fw.issue + 10
    run.traffic(start, run.length - 40, source, train_rate=0.01)

    # short bypass, exit 12 cycles after entry
    fw.wait(100)
    fw.write(nlc.CTRL, 1, gap=12)
    fw.write(nlc.CTRL, 0)

    # exits at both reachable group cycles, long and short bypasses
    for on_cycles in (40, 58, 24, 14, 100, 18):
        fw.wait(80)
        fw.write(nlc.CTRL, 1, gap=on_cycles)
        fw.write(nlc.CTRL, 0)

    # a core reset that ends on an even cycle moves the groups by one cycle
    fw.wait(60)
    fw.write(nlc.CTRL, 1)
    reset = fw.issue + 30
    reset += reset % 2
    run.core_reset(reset, 7)
    fw.at(reset + 60)
    for on_cycles in (12, 40, 58, 26, 100, 14):
        fw.write(nlc.CTRL, 0, gap=80)
        fw.write(nlc.CTRL, 1, gap=on_cycles)
    fw.write(nlc.CTRL, 0)
    assert fw.issue + 120 < run.length
    return run


def core_reset():
    run = Run("core_reset", 109, 4600)
    rng = run.rng
    source = qam_source(rng)

    # pairs across the end of the power-up reset, the first taken in cycle 10
    early = random.Random(209)
    for cycle in range(6, 13):
        run.pair(cycle, early.getrandbits(64))
    fw = Firmware(run, 80)
    fw.configure(2, random_words(rng), smooth_table(13, (1.3, 0.2, -1.1)), (9, 13, 6))
    start = fw.issue + 10
    run.traffic(start, 2860, source, train_rate=0.01)

    # reset alone while a bank word waits, then access and traffic at once
    words = random_words(rng)
    fw.wait(200)
    fw.write(nlc.WADDR, 20)
    for index in range(4):
        fw.write(nlc.WDATA[index], (words[0] >> (32 * index)) & 0xFFFFFFFF)
    for index in range(3):
        fw.write(nlc.WDATA[index], (words[1] >> (32 * index)) & 0xFFFFFFFF)
    reset = fw.issue
    run.core_reset(reset, 10)
    fw.write(nlc.WDATA[3], words[1] >> 96)
    fw.read(nlc.STATUS)
    fw.at(reset + 14)
    fw.read(nlc.STATUS)
    fw.wait(40)
    for word in words[2:]:
        for index in range(4):
            fw.write(nlc.WDATA[index], (word >> (32 * index)) & 0xFFFFFFFF)

    # reset during bypass, register writes taken while it lasts
    fw.wait(100)
    fw.write(nlc.CTRL, 1)
    reset = fw.issue + 60
    run.core_reset(reset, 40)
    fw.at(reset + 4)
    fw.write(nlc.WADDR, 0x40)
    fw.read(nlc.WADDR)
    fw.write(nlc.CTRL, 0)
    fw.read(nlc.CTRL)
    fw.read(nlc.STATUS)

    # in the first cycle after, a capture write is no longer held off
    first = reset + 42
    run.operation(first, nlc.WRITE, nlc.CAP_CTRL, 0)
    run.operation(first, nlc.READ, nlc.CTRL)

    # reset six cycles into a switch, before the tiles have copied
    fw.wait(150)
    fw.load_table(smooth_table(13, (0.8, 1.2, -1.6)), range(6))
    fw.shift((8, 13, 7))
    decision = fw.switch(0, 5)
    reset = decision + 4
    run.core_reset(reset, 6)
    fw.at(reset + 2 - (reset % 2))
    fw.read(nlc.STATUS)
    fw.read(nlc.STATUS)
    fw.wait(30)
    fw.read(nlc.STATUS)
    fw.read(nlc.STATUS)

    # reset alone from an odd cycle, status as it starts, access right after
    fw.wait(300)
    reset = fw.issue + 1
    run.core_reset(reset, 4)
    fw.at(reset - 1)
    fw.read(nlc.STATUS)
    fw.at(reset + 5)
    fw.write(nlc.CAP_CTRL, 1)
    fw.read(nlc.STATUS)

    # status read in the cycle after core_rst_n returns high, when only the
    # second reset stage still holds
    fw.wait(100)
    reset = fw.issue + 30
    run.core_reset(reset, 6)
    last = reset + 5
    fw.at(last - 1)
    fw.read(nlc.STATUS)
    run.operation(last + 3, nlc.WRITE, nlc.CAP_CTRL, 0)

    # a capture start presented there is held, so the read issued with it goes first
    fw.wait(100)
    reset = fw.issue + 30
    run.core_reset(reset, 6)
    last = reset + 5
    fw.at(last + 1)
    issue = fw.issue
    fw.write(nlc.CAP_CTRL, 1)
    run.operation(issue, nlc.READ, nlc.STATUS)
    fw.wait(40)
    fw.read(nlc.STATUS)
    held_in_core_reset(run, fw)
    return run


# A generator of its own keeps the first 2,900 cycles of the core_reset run
# as they were.
def held_in_core_reset(run, fw):
    rng = random.Random(309)
    run.traffic(2900, run.length - 40, qam_source(rng), train_rate=0.01, rng=rng)
    fw.at(2940)

    # core_rst_n falls in the second core cycle of the reg_clk cycle in which
    # the write is presented, where its hold is judged
    def held(address, data, cycles, gap=WRITE_GAP + 8):
        run.core_reset(fw.issue + 1, cycles)
        fw.write(address, data, gap=gap)
        run.core_held.append(run.operations[-1])

    # three words of set 9 and three table entries, seen after a switch
    words = random_words(rng)
    entries = (1, 2, 3)
    table = smooth_table(13, (1.0, 0.7, -1.5))
    fw.write(nlc.WADDR, 4 * 9)
    for phase, word in enumerate(words):
        for index in range(3):
            fw.write(nlc.WDATA[index], (word >> (32 * index)) & 0xFFFFFFFF)
        if phase < 3:
            held(nlc.WDATA[3], word >> 96, (2, 1, 3)[phase])
        else:
            fw.write(nlc.WDATA[3], word >> 96)
    fw.wait(20)
    for entry in range(16):
        if entry in entries:
            held(nlc.PWL[entry], nlc.pwl_word(*table[entry]), (2, 1, 3)[entries.index(entry)],
                 gap=COMPLETION_GAP + 10)
        else:
            fw.pwl(entry, *table[entry])
    fw.shift((9, 13, 6))
    fw.switch(1, 9)
    fw.wait(150)

    # capture starts, each seen running after a reset that ends the one before
    for cycles in (2, 1, 3):
        held(nlc.CAP_CTRL, 1, cycles)
        fw.wait(40)
        fw.read(nlc.STATUS)
        fw.wait(20)
    fw.wait(300)
    fw.read(nlc.STATUS)

    # entries of the last capture staged
    for cycles, entry in ((2, 3), (1, 128), (3, 255)):
        held(nlc.CAP_INDEX, entry, cycles, gap=COMPLETION_GAP + 10)
        for address in nlc.CAP_DATA:
            fw.read(address)
    fw.read(nlc.CAP_INDEX)
    assert fw.issue + 100 < run.length


def reg_reset():
    run = Run("reg_reset", 110, 4400)
    rng = run.rng
    source = qam_source(rng)

    # requests presented during the power-up reset wait for its end, and
    # the write goes first
    run.held_by_reset(8, nlc.READ, nlc.ID)
    run.held_by_reset(10, nlc.WRITE, nlc.WDATA[0], 0x600DF00D)
    fw = Firmware(run, 80)
    fw.configure(6, random_words(rng), smooth_table(13, (1.2, 0.6, -1.5)), (9, 13, 6))
    start = fw.issue + 10
    run.traffic(start, 2660, source, train_rate=0.01)

    # two reg_clk cycles low from an even reg_clk cycle, accesses right after
    # while the switch back to bank 0 holds the shift write off
    reset = start + 300
    reset += -reset % 4
    run.reg_reset(reset, 4)
    first = reset + 8
    run.operation(first, nlc.WRITE, nlc.SHIFT, nlc.shift_word(9, 13, 7))
    run.operation(first, nlc.READ, nlc.CTRL)
    fw.at(first + 6)
    for address in (nlc.STATUS, nlc.SHIFT, nlc.SWITCH, nlc.WDATA[0], nlc.CAP_INDEX, nlc.SHIFT, nlc.STATUS):
        fw.read(address)
    fw.write(nlc.WADDR, 32)
    fw.read(nlc.WADDR)

    fw.wait(20)
    fw.configure(8, random_words(rng), smooth_table(13, (0.9, 0.9, -1.4)), (9, 13, 7))

    # one reg_clk cycle low from an odd reg_clk cycle
    reset = fw.issue + 300
    reset += 2 - reset % 4
    run.reg_reset(reset, 2)
    fw.at(reset + 6)
    fw.read(nlc.CTRL)
    fw.read(nlc.STATUS)

    # one more switch to bank 0 set 0 leaves the request count odd; the
    # register reset clears it on both sides, so no switch follows
    fw.wait(80)
    fw.switch(0, 0)
    fw.wait(60)
    fw.read(nlc.STATUS)
    reset = fw.issue + 20
    reset += -reset % 4
    run.reg_reset(reset, 4)
    first = reset + 8
    run.operation(first, nlc.WRITE, nlc.SHIFT, nlc.shift_word(7, 21, 4))
    run.operation(first, nlc.READ, nlc.SHIFT)
    fw.at(first + 6)
    fw.read(nlc.STATUS)
    fw.wait(40)
    fw.read(nlc.STATUS)

    # a read whose READY cycle is the first cycle of the reset, a write
    # presented in its second cycle, and a read of the written word in the
    # first cycle after
    reset = fw.issue + 40
    run.reg_reset(reset, 4)
    run.abandoned(reset - 2, nlc.READ, nlc.CTRL)
    run.held_by_reset(reset + 2, nlc.WRITE, nlc.WDATA[1], 0x13579BDF)
    run.operation(reset + 8, nlc.READ, nlc.WDATA[1])

    # the same for a write, with a read presented while the domain is in reset
    reset += 60
    run.reg_reset(reset, 2)
    run.abandoned(reset - 2, nlc.WRITE, nlc.WADDR, 0x21)
    run.held_by_reset(reset + 4, nlc.READ, nlc.ID)
    run.operation(reset + 6, nlc.WRITE, nlc.WADDR, 0x42)
    run.operation(reset + 20, nlc.READ, nlc.WADDR)

    # a table write whose READY cycle is the first cycle of the reset, and
    # one taken in the first cycle after
    reset += 60
    run.reg_reset(reset, 4)
    run.abandoned(reset - 2, nlc.WRITE, nlc.PWL[5], nlc.pwl_word(300, -20))
    run.operation(reset + 8, nlc.WRITE, nlc.PWL[5], nlc.pwl_word(310, -21))
    run.operation(reset + 40, nlc.READ, nlc.CTRL)
    fw.at(reset + 60)
    masters_in_reset(run, fw)
    return run


# A generator of its own keeps the first 2,700 cycles of the reg_reset run
# as they were.
def masters_in_reset(run, fw):
    rng = random.Random(310)
    run.traffic(2700, run.length - 40, qam_source(rng), train_rate=0.01, rng=rng)
    fw.at(2720)

    # a write and a read left waiting for BREADY and RREADY over a one-cycle
    # register reset, each with a request on the other channel presented in
    # the reset's cycle
    reset = fw.issue + 10
    run.reg_reset(reset, 2)
    run.held_response(fw.issue, nlc.WRITE, nlc.WDATA[0], 0x0BADCAFE)
    run.held_by_reset(reset, nlc.READ, nlc.WDATA[0])
    fw.at(reset + 20)
    reset = fw.issue + 10
    run.reg_reset(reset, 2)
    run.held_response(fw.issue, nlc.READ, nlc.ID)
    run.held_by_reset(reset, nlc.WRITE, nlc.WDATA[1], 0x2468ACE0)
    fw.at(reset + 20)
    fw.read(nlc.WDATA[1])

    # Writes whose READY cycle is the first cycle of a register reset, in
    # which the master drops AWVALID and WVALID and drives another address.
    # A write performed from the bus would show in a window of its own, so
    # that one cannot hide another.
    def dropped(address, data):
        reset = fw.issue + 2
        run.reg_reset(reset, 4)
        run.abandoned(reset - 2, nlc.WRITE, nlc.WDATA[0], data, bus=address)
        fw.at(reset + 12)

    dropped(nlc.CAP_CTRL, 1)
    fw.read(nlc.STATUS)

    # a switch of the live groups to set 6
    words = {set_index: random_words(rng) for set_index in (12, 13)}
    fw.wait(20)
    fw.configure(12, words[12], smooth_table(13, (1.1, 0.5, -1.3)), (9, 13, 6))
    fw.wait(150)
    dropped(nlc.SWITCH, 1 << 8 | 6)

    # a bank word of set 13, used after the next switch
    fw.wait(40)
    fw.load_words(4 * 13, words[13])
    fw.write(nlc.WADDR, 4 * 13)
    dropped(nlc.WDATA[3], 0x5EED5EED)
    fw.wait(40)
    fw.shift((9, 13, 6))
    fw.switch(1, 13)
    fw.wait(SWITCH_WAIT)
    fw.write(nlc.CTRL, 0)
    fw.wait(150)

    # a table entry, used after the next switch
    dropped(nlc.PWL[1], nlc.pwl_word(-900, 700))
    fw.wait(40)
    fw.shift((9, 13, 6))
    fw.switch(1, 12)
    fw.wait(SWITCH_WAIT)
    fw.write(nlc.CTRL, 0)
    fw.wait(150)
    fw.read(nlc.STATUS)
    assert fw.issue + 100 < run.length


def axi():
    run = Run("axi", 111, 7400)
    rng = run.rng
    source = qam_source(rng)
    fw = Firmware(run, 80)
    fw.configure(1, random_words(rng), smooth_table(13, (1.3, 0.3, -1.3)), (9, 13, 6))
    start = fw.issue + 10
    run.traffic(start, 2460, source, train_rate=0.02)

    # write and read of one register in one cycle
    for address, data in ((nlc.WADDR, 0x33), (nlc.SHIFT, 0xF1F0F)):
        issue = fw.issue
        fw.write(address, data)
        run.operation(issue, nlc.READ, address)
        fw.wait(6)

    # unmapped, read-only and write-only registers, partial strobes
    for address in (0x018, 0x03C, 0x050, 0x140, 0xFFC):
        fw.read(address)
    for address in (0x01C, 0x200, nlc.ID, nlc.STATUS, nlc.CAP_DATA[1]):
        fw.write(address, 0xFFFFFFFF)
    for address in (nlc.CAP_CTRL, nlc.PWL[3], nlc.PWL[15]):
        fw.read(address)
    fw.write(nlc.CTRL, 1, strobe=0x1)
    fw.write(nlc.WADDR, 0x55, strobe=0x3)
    fw.write(nlc.WDATA[1], 0x12345678, strobe=0xE)
    fw.write(nlc.SWITCH, 0x101, strobe=0x0)
    fw.write(nlc.SHIFT, nlc.shift_word(5, 22, 3))
    fw.read(nlc.SHIFT)
    fw.write(nlc.SHIFT, nlc.shift_word(7, 9, 2), strobe=0x7)
    for address in (nlc.ID, nlc.CTRL, nlc.WADDR, nlc.WDATA[1], nlc.SWITCH, nlc.SHIFT, nlc.STATUS, nlc.CAP_DATA[1]):
        fw.read(address)
    fw.write(nlc.WDATA[2], 0x0F1E2D3C)
    fw.write(nlc.WDATA[3], 0x4B5A6978, strobe=0x8)
    for address in (nlc.WDATA[2], nlc.WDATA[3]):
        fw.read(address)
    fw.write(nlc.CAP_CTRL, 0)
    fw.read(nlc.STATUS)

    # full capture, one entry staged
    fw.write(nlc.CAP_CTRL, 1)
    fw.wait(300)
    fw.read(nlc.STATUS)
    fw.cap_index(5)
    for address in nlc.CAP_DATA:
        fw.read(address)

    # index write while the next capture runs, then a restart
    fw.write(nlc.CAP_CTRL, 1)
    fw.write(nlc.CAP_INDEX, 7, gap=COMPLETION_GAP)
    fw.read(nlc.STATUS)
    fw.read(nlc.CAP_DATA[0])
    fw.read(nlc.CAP_DATA[3])
    fw.wait(40)
    fw.write(nlc.CAP_CTRL, 1)
    fw.wait(300)
    fw.read(nlc.STATUS)

    # word address wraps from 255 to 0
    fw.write(nlc.WADDR, 0xFF)
    fw.write(nlc.WDATA[3], 0x5A5A5A5A)
    fw.read(nlc.WADDR)

    # staged entries, the first read waiting behind the response
    for entry in (0, 1, 2, 3, 127, 128, 200, 254, 255):
        issue = fw.issue
        fw.write(nlc.CAP_INDEX, entry, gap=STAGED_GAP)
        run.operation(issue, nlc.READ, nlc.CAP_DATA[entry % 4])
        for address in nlc.CAP_DATA:
            fw.read(address)
    fw.read(nlc.CAP_INDEX)
    fw.read(nlc.STATUS)

    # a two-cycle core reset that reaches the core domain at the handshake
    # edge of a staging: the buffer read is repeated after it
    fw.wait(20)
    issue = fw.issue
    run.core_reset(issue + 2, 2)
    fw.write(nlc.CAP_INDEX, 77, gap=STAGED_GAP)
    run.operation(issue, nlc.READ, nlc.CAP_DATA[1])
    for address in nlc.CAP_DATA:
        fw.read(address)
    fw.read(nlc.CAP_INDEX)
    fw.read(nlc.STATUS)
    assert fw.issue + 60 < 2500
    fw.at(2500)
    training_capture(run, fw)
    return run


# A generator of its own keeps the first 2,460 cycles of the axi run as
# they were.
def training_capture(run, fw):
    source = qam_source(random.Random(211))
    for cycle in range(fw.issue - 40, run.length - 40):
        run.pair(cycle, source())

    def flag(output, train):
        assert run.valid[output - nlc.LATENCY]
        run.train[output - nlc.LATENCY] = train

    def gap(output, cycles):
        for cycle in range(output - nlc.LATENCY, output - nlc.LATENCY + cycles):
            run.valid[cycle] = 0

    def start(on_training=True):
        fw.write(nlc.CAP_CTRL, 3 if on_training else 1)
        return fw.edge

    def stage(entries):
        for entry in entries:
            issue = fw.issue
            fw.write(nlc.CAP_INDEX, entry, gap=STAGED_GAP)
            run.operation(issue, nlc.READ, nlc.CAP_DATA[entry % 4])
            for address in nlc.CAP_DATA:
                fw.read(address)

    # bit 1 alone
    fw.write(nlc.CAP_CTRL, 2)
    fw.read(nlc.STATUS)

    # wait, staging refused, first sample flagged
    # Flags in cycles H and H+1 and on invalid pairs must be passed over.
    edge = start()
    flag(edge, 3)
    flag(edge + 1, 1)
    gap(edge + 30, 12)
    fw.read(nlc.STATUS)
    fw.write(nlc.CAP_INDEX, 9, gap=COMPLETION_GAP)
    fw.read(nlc.CAP_DATA[1])
    fw.read(nlc.STATUS)
    first = fw.issue + 40
    flag(first, 1)
    fw.at(first + 300)
    fw.read(nlc.STATUS)
    stage((0, 1, 255))

    # start on training while running, second sample flagged
    start(on_training=False)
    fw.wait(60)
    edge = start()
    fw.read(nlc.STATUS)
    first = edge + 70
    flag(first, 2)
    fw.at(first + 300)
    stage((0, 1))

    # start on training while waiting
    start()
    fw.wait(60)
    edge = start()
    flag(edge, 3)
    flag(edge + 1, 3)
    fw.read(nlc.STATUS)
    first = edge + 50
    flag(first, 3)
    fw.at(first + 300)
    stage((0,))

    # plain start while waiting
    # The wait sees more than 256 valid pairs first, none of them flagged.
    edge = start()
    for offset in (60, 200, 350):
        gap(edge + offset, 5)
    for _ in range(3):
        fw.wait(200)
        fw.read(nlc.STATUS)
    fw.wait(100)
    edge = start(on_training=False)
    fw.read(nlc.STATUS)
    fw.at(edge + 300)
    fw.read(nlc.STATUS)
    stage((0, 255))

    # bypass toggled while waiting, entry 0 in bypass
    fw.write(nlc.CTRL, 1)
    fw.wait(40)
    edge = start()
    fw.read(nlc.STATUS)
    for bypass, wait in ((0, 80), (1, 30), (0, 70), (1, 20)):
        fw.write(nlc.CTRL, bypass)
        fw.wait(wait)
    fw.read(nlc.STATUS)
    first = fw.issue + 60
    flag(first, 2)
    fw.at(first + 20)
    fw.write(nlc.CTRL, 0)
    fw.at(first + 300)
    stage((0, 1))

    # core reset while waiting
    start()
    fw.read(nlc.STATUS)
    reset = fw.issue + 20
    run.core_reset(reset, 6)
    fw.at(reset + 30)
    fw.read(nlc.STATUS)
    for output in range(reset + 40, reset + 200, 37):
        flag(output, 3)
    fw.wait(100)
    fw.read(nlc.STATUS)
    stage((0, 1))

    # register reset while waiting
    start()
    fw.read(nlc.STATUS)
    reset = fw.issue + 20
    reset += -reset % 4
    run.reg_reset(reset, 4)
    fw.at(reset + 12)
    fw.read(nlc.STATUS)
    fw.read(nlc.CTRL)
    first = fw.issue + 40
    flag(first, 1)
    fw.at(first + 300)
    fw.read(nlc.STATUS)
    stage((0, 2))

    # wait without end
    edge = start()
    gap(edge + 100, 20)
    for _ in range(3):
        fw.wait(150)
        fw.read(nlc.STATUS)
    assert fw.issue + 60 < run.length


def restart():
    run = Run("restart", 112, 3200)
    rng = run.rng
    source = qam_source(rng, full_scale=0.03)
    fw = Firmware(run, 80)
    fw.configure(40, random_words(rng), smooth_table(13, (1.6, -0.6, -0.6)), (9, 13, 6))

    # long gaps, restarts in every group cycle, training on most first pairs
    cycle = fw.issue + 20
    gaps = (64, 100, 40, 150, 33, 200, 80, 50, 120, 36, 90, 60)
    for index, gap in enumerate(gaps):
        length = rng.choice((1, 2, 4, 6, 12, 20))
        run.traffic(cycle, cycle + length, source, train_rate=0.05)
        if index % 3:
            run.train[cycle] = (1, 2, 3)[index % 3]
        cycle = restart_at(run, cycle + length + gap, (3, 0, 1, 2)[(index + 1) % 4])
    run.traffic(cycle, cycle + 30, source)
    run.train[cycle] = 3

    # bypass set in traffic and cleared in the following long gap: the rings
    # must hold zeros for the gap when traffic resumes with the tiles stopped
    cycle += 60
    run.traffic(cycle, cycle + 160, source)
    fw.at((cycle + 60) & ~1)
    fw.write(nlc.CTRL, 1)
    fw.at((cycle + 220) & ~1)
    fw.write(nlc.CTRL, 0)
    cycle = restart_at(run, cycle + 300, 1)
    run.traffic(cycle, cycle + 40, source)
    assert cycle + 80 < run.length
    return run


RUNS = (workload, bypass, idle, bursts, edges, switch, pwl_bypass, bypass_toggle,
        core_reset, reg_reset, axi, restart)


# files

def stimulus_lines(run):
    lines = []
    for k in range(run.length):
        value = (run.core_rst_n[k] << 70 | run.reg_rst_n[k] << 69 | run.valid[k] << 68
                 | run.train[k] << 66 | run.data[k])
        lines.append("%018x" % value)
    lines.append("%018x" % (1 << 71))
    return lines


def expected_lines(outputs):
    lines = []
    for cycle, (valid, train, data) in enumerate(outputs):
        value = valid << 66 | train << 64 | data if cycle >= 4 else 0
        lines.append("%018x" % value)
    lines.append("%018x" % (1 << 71))
    return lines


def timing(op):
    if op.abandoned:
        return 3, op.release
    if op.behind is not None:
        return 2, op.completed
    if op.bounded:
        return 1, op.completed
    return 0, op.completed


def operation_lines(operations):
    lines = []
    for op in operations:
        kind, due = timing(op)
        value = op.handshake << 160 | due << 128 | op.bench_issue << 96 | op.kind << 92 | op.address << 80
        if op.kind == nlc.WRITE:
            value |= op.data << 48 | op.strobe << 44 | op.response << 42
        else:
            value |= op.response << 40 | op.rdata << 8 | int(op.compare)
        if op.bus is not None:
            value |= op.bus << 8 | 1 << 2
        lines.append("%048x" % (value | kind << 6 | int(op.held) << 1))
    lines.append("%048x" % (15 << 92))
    return lines


def check_reset_operations(run, block):
    # the testbench presents these as the model assumed
    operations = run.operations
    for index, op in enumerate(operations):
        later = operations[index + 1:]
        if op.abandoned:
            presented = op.bench_issue // 2
            first, _ = run.reg_reset_after(presented)
            assert all(other.completed < presented for other in operations[:index] if not other.abandoned), \
                "%s: %r meets a busy slave" % (run.name, op)
            assert op.kind == nlc.READ or not block.write_held(op, presented), "%s: %r is held" % (run.name, op)
            assert all(other.bench_issue >= 2 * op.release for other in later if other.kind == op.kind), \
                "%s: %r is followed before its release" % (run.name, op)
            assert all(other.bench_issue >= 2 * first for other in later), \
                "%s: %r is followed before the register reset" % (run.name, op)
        elif op.issue != op.bench_issue:
            assert all(other.bench_issue >= op.issue or other.issue == op.issue for other in later), \
                "%s: %r is followed while the register domain is in reset" % (run.name, op)
    for op in run.core_held:
        assert 2 * op.presented == op.issue and op.handshake > op.presented + 2, \
            "%s: %r is not held by the core reset that starts as it is judged" % (run.name, op)


def figures(run, outputs):
    last_reset = max(k for k in range(run.length) if run.core_rst_n[k] == 0)
    first_input = next(k for k in range(last_reset + 3, run.length) if run.valid[k])
    first_output = next(k for k in range(first_input, run.length) if outputs[k][0])
    result = {"latency_cycles": first_output - first_input}
    if run.name == "workload":
        window = range(first_output + 64, first_output + 64 + 1000)
        assert window[-1] < run.length
        result["symbols_per_kcycle"] = 2 * sum(outputs[k][0] for k in window)
    return result


def summary(run, block, outputs, result):
    stats = block.stats
    valid = sum(output[0] for output in outputs)
    segments = sum(1 for s in range(16) if stats["segment_%d" % s])

    def share(key):
        return "%.1f%%" % (100.0 * stats[key + "_sat"] / stats[key]) if stats[key] else "-"
    text = "%-14s %5d cycles %4d ops %5d valid out %6d corrected" % (
        run.name, run.length, len(run.operations), valid, stats["corrected"])
    text += "  sat hidden %s act %s corr %s out %s  segments %d" % (
        share("hidden"), share("act"), share("corr"), share("out"), segments)
    text += "  " + " ".join("%s %d" % item for item in result.items())
    return text


def generate(builder, directory, check_only):
    run = builder()
    if run.random_idle:
        run.randomize_idle()
    modelled = [op for op in run.operations if not op.abandoned]
    block, outputs = nlc.simulate(run.stimulus(), modelled)
    check_reset_operations(run, block)
    result = figures(run, outputs)
    if result["latency_cycles"] != nlc.LATENCY:
        raise nlc.ModelError("%s: latency %d" % (run.name, result["latency_cycles"]))
    skipped = sum(1 for op in run.operations if op.kind == nlc.READ and not op.compare)
    if not check_only:
        for suffix, lines in ((".stim", stimulus_lines(run)), (".exp", expected_lines(outputs)),
                              (".axi", operation_lines(run.operations))):
            (directory / (run.name + suffix)).write_text("\n".join(lines) + "\n")
    print(summary(run, block, outputs, result) + ("  unchecked reads %d" % skipped if skipped else ""))
    return run, block


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of lancers-nlc")
    parser.add_argument("runs", nargs="*", help="names of runs to write (default: all)")
    parser.add_argument("--check", action="store_true", help="run the model without writing files")
    parser.add_argument("--out", type=Path, default=HERE, help="folder for the vectors (default: this one)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    builders = collections.OrderedDict((builder.__name__, builder) for builder in RUNS)
    names = arguments.runs or list(builders)
    started = time.time()
    for name in names:
        generate(builders[name], arguments.out, arguments.check)
    print("%d runs in %.1f s" % (len(names), time.time() - started))


if __name__ == "__main__":
    main()
