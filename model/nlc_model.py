import collections

LATENCY = 28
ID_VALUE = 0x4E4C4302
STAGING_BOUND = 4
PWL_BOUND = 8
SHIFT_DEFAULT = 0x60D0C
SHIFT_MASK = 0xF1F0F

OKAY = 0
SLVERR = 2
WRITE = 1
READ = 2

ID = 0x000
CTRL = 0x004
STATUS = 0x008
SWITCH = 0x00C
SHIFT = 0x010
WADDR = 0x014
WDATA = (0x020, 0x024, 0x028, 0x02C)
CAP_CTRL = 0x030
CAP_INDEX = 0x034
CAP_DATA = (0x040, 0x044, 0x048, 0x04C)
PWL_BASE = 0x100
PWL = tuple(PWL_BASE + 4 * entry for entry in range(16))


# arithmetic

def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def rnd(value, shift, bits):
    return sat(round_shift(value, shift), bits)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul(weight, operand):
    wr, wi = weight
    xr, xi = operand
    return wr * xr - wi * xi, wr * xi + wi * xr


def split_sample(word):
    return tuple(signed(word >> (8 * index), 8) for index in range(4))


def join_sample(components):
    word = 0
    for index, value in enumerate(components):
        word |= (value & 0xFF) << (8 * index)
    return word


def split_pair(data):
    return split_sample(data & 0xFFFFFFFF), split_sample(data >> 32)


def join_pair(first, second):
    return join_sample(first) | join_sample(second) << 32


# weight words

def lane_weight(word, lane):
    return signed(word >> (16 * lane), 8), signed(word >> (16 * lane + 8), 8)


def unpack_weights(words):
    """Return hidden[k][pol][tap + 3] and second[out_pol][k] as (re, im)."""
    hidden = [[[None] * 7 for _ in range(2)] for _ in range(2)]
    second = [[None] * 2 for _ in range(2)]
    for lane in range(8):
        neuron = lane // 4
        pol = lane % 2
        odd_taps = lane % 4 >= 2
        for phase in range(4):
            weight = lane_weight(words[phase], lane)
            if odd_taps:
                hidden[neuron][pol][2 * phase] = weight
            elif phase == 0:
                second[neuron][pol] = weight
            else:
                hidden[neuron][pol][2 * phase - 1] = weight
    return hidden, second


def pack_weights(hidden, second):
    words = [0] * 4
    for lane in range(8):
        neuron = lane // 4
        pol = lane % 2
        odd_taps = lane % 4 >= 2
        for phase in range(4):
            if odd_taps:
                weight = hidden[neuron][pol][2 * phase]
            elif phase == 0:
                weight = second[neuron][pol]
            else:
                weight = hidden[neuron][pol][2 * phase - 1]
            re, im = weight
            words[phase] |= ((re & 0xFF) | (im & 0xFF) << 8) << (16 * lane)
    return words


# network

def operand(sample):
    xi, xq, yi, yq = (rnd(component, 2, 6) for component in sample)
    return (xi, xq), (yi, yq)


def gain(power, table):
    segment = min(power >> 7, 15)
    offset, slope = table[segment]
    return 128 * offset + slope * (power - 128 * segment)


def count(stats, key, unsaturated, bits):
    if stats is not None:
        stats[key] += 1
        if unsaturated != sat(unsaturated, bits):
            stats[key + "_sat"] += 1


def activate(u, table, shift_act, stats=None):
    ur, ui = u
    power = ur * ur + ui * ui
    g = gain(power, table)
    if stats is not None:
        stats["segment_%d" % min(power >> 7, 15)] += 1
    products = (ur * g, ui * g)
    for product in products:
        count(stats, "act", round_shift(product, shift_act), 6)
    return tuple(rnd(product, shift_act, 6) for product in products)


def correct_symbol(window, weights, table, shifts, stats=None):
    """Rounded X I, X Q, Y I, Y Q corrections of the centre sample of a 7-sample window."""
    shift_hidden, shift_act, shift_out = shifts
    hidden, second = weights
    operands = [operand(sample) for sample in window]

    activated = []
    for neuron in range(2):
        re = im = 0
        for tap in range(7):
            for pol in range(2):
                pr, pi = cmul(hidden[neuron][pol][tap], operands[tap][pol])
                re += pr
                im += pi
        for value in (re, im):
            count(stats, "hidden", round_shift(value, shift_hidden), 6)
        u = (rnd(re, shift_hidden, 6), rnd(im, shift_hidden, 6))
        activated.append(activate(u, table, shift_act, stats))

    corrections = []
    for pol in range(2):
        re = im = 0
        for neuron in range(2):
            pr, pi = cmul(second[pol][neuron], activated[neuron])
            re += pr
            im += pi
        for value in (re, im):
            count(stats, "corr", round_shift(value, shift_out), 8)
            corrections.append(rnd(value, shift_out, 8))
    return tuple(corrections)


def add_correction(sample, correction, stats=None):
    for value, delta in zip(sample, correction):
        count(stats, "out", value + delta, 8)
    return tuple(sat(value + delta, 8) for value, delta in zip(sample, correction))


def symbol_output(window, words, table, shifts, stats=None):
    correction = correct_symbol(window, unpack_weights(words), table, shifts, stats)
    return add_correction(window[3], correction, stats)


def pwl_word(offset, slope):
    return (offset & 0xFFF) | (slope & 0xFFF) << 16


def shift_word(shift_hidden, shift_act, shift_out):
    return shift_hidden | shift_act << 8 | shift_out << 16


def shifts_of(word):
    return word & 0xF, (word >> 8) & 0x1F, (word >> 16) & 0xF


# cycle model

Cycle = collections.namedtuple("Cycle", "core_rst_n reg_rst_n valid train data")


class ModelError(Exception):
    pass


class Operation:
    def __init__(self, issue, kind, address, data=0, strobe=0xF):
        self.issue = issue
        self.kind = kind
        self.address = address
        self.data = data
        self.strobe = strobe
        self.response = None
        self.rdata = 0
        self.compare = True
        self.presented = None
        self.handshake = None
        self.completed = None
        self.bounded = False
        self.behind = None

    def __repr__(self):
        kind = "write" if self.kind == WRITE else "read"
        return "%s 0x%03x issued %d" % (kind, self.address, self.issue)


class Config:
    def __init__(self, bank, set_index, table, shifts):
        self.bank = bank
        self.set_index = set_index
        self.table = table
        self.shifts = shifts

    @property
    def defined(self):
        return (self.table is not None and None not in self.table
                and self.shifts is not None)


class Epoch:
    def __init__(self, index, reset_start, start, last):
        self.index = index
        self.reset_start = reset_start
        self.start = start
        self.last = last


class Block:
    def __init__(self, stimulus, operations, settle=64):
        if len(stimulus) % 2:
            raise ModelError("the stimulus must cover whole reg_clk cycles")
        self.stimulus = stimulus
        self.operations = operations
        self.length = len(stimulus)
        self.epochs = self.find_epochs()
        self.first_settled = self.epochs[0].start - 3 + settle

        # register domain
        self.bypass = 1
        self.requested = (0, 0)
        self.shift = SHIFT_DEFAULT
        self.waddr = 0
        self.wdata = [0] * 4
        self.cap_index = 0
        self.cap_index_known = True
        self.cap_data = [0] * 4
        self.shadow_table = [None] * 16
        self.banks = [[None] * 256 for _ in range(2)]

        # sequencer and switch
        self.sequence = None
        self.sequence_changes = []
        self.config = Config(None, None, None, None)
        self.switch_pending = False
        self.follow_pending = False
        self.recopy_pending = False
        self.switch_busy = False
        self.switch_end = None
        self.wdata3_effects = []
        self.groups = {}
        self.weights = {}

        # capture
        self.capture_active = False
        self.capture_done = False
        self.capture_waiting = False
        self.capture_index = 0
        self.capture_start = 0
        self.capture_buffer = [None] * 256
        self.capture_unsure = set()
        self.waiting_unsure = set()
        self.sequence_unsure = set()

        # per core cycle
        self.bypass_by_cycle = []
        self.outputs = []
        self.status = []
        self.corrections = {}
        self.pairs = {}
        self.effects = collections.defaultdict(list)
        self.stats = collections.Counter()

        # axi
        self.next_operation = 0
        self.channel = {WRITE: None, READ: None}
        self.channel_free = {WRITE: 0, READ: 0}
        self.slave_idle = 0
        self.pending_read = None
        self.quiet_until = -1
        self.completion = None

    # stimulus structure

    def core_low(self, cycle):
        return cycle < 0 or self.stimulus[cycle].core_rst_n == 0

    def stage1(self, cycle):
        return self.core_low(cycle - 1)

    def stage2(self, cycle):
        return self.core_low(cycle - 2)

    def reg_low(self, reg_cycle):
        return reg_cycle >= 0 and self.stimulus[2 * reg_cycle].reg_rst_n == 0

    def reg_in_reset(self, reg_cycle):
        return self.reg_low(reg_cycle - 2)

    def reg_disturbed(self, reg_cycle):
        return any(self.reg_low(reg_cycle - delay) for delay in range(3))

    def find_epochs(self):
        runs = []
        cycle = 0
        while cycle < self.length:
            if self.core_low(cycle):
                start = cycle
                while cycle < self.length and self.core_low(cycle):
                    cycle += 1
                runs.append((start, cycle - 1))
            cycle += 1
        if not runs or runs[0][0] != 0:
            raise ModelError("the stimulus must start in core reset")
        epochs = []
        for index, (first, last) in enumerate(runs):
            following = runs[index + 1][0] if index + 1 < len(runs) else self.length + 2
            start = last + 3
            if start > following:
                raise ModelError("core resets at cycles %d and %d are too close" % (first, following))
            epochs.append(Epoch(index, first, start, following + 1))
        return epochs

    def running_epoch(self, cycle):
        for epoch in self.epochs:
            if epoch.start <= cycle <= epoch.last:
                return epoch
        return None

    def output_epoch(self, cycle):
        found = None
        for epoch in self.epochs:
            if epoch.reset_start + 3 <= cycle:
                found = epoch
        return found

    # main loop

    def run(self):
        for reg_cycle in range(self.length // 2):
            self.core_cycle(2 * reg_cycle)
            self.core_cycle(2 * reg_cycle + 1)
            self.axi_cycle(reg_cycle)
        self.finish()
        return self.outputs

    def core_cycle(self, cycle):
        if cycle % 2 == 0 and self.reg_in_reset(cycle // 2 - 1):
            self.register_defaults(cycle, not self.reg_in_reset(cycle // 2 - 2))
        for operation in self.effects.pop(cycle, []):
            self.write_effect(operation, cycle)

        if self.stage2(cycle) and not self.stage2(cycle - 1):
            self.enter_core_reset(cycle)
        self.bypass_by_cycle.append(self.bypass)

        epoch = self.running_epoch(cycle)
        if epoch is not None:
            pair = cycle - epoch.start
            if pair >= 4 and pair % 4 == 0:
                self.decide(epoch, pair // 4 - 1, cycle)

        output = self.output(cycle)
        self.outputs.append(output)
        self.capture(cycle, output)
        self.record_status(cycle)

    # register reset

    def register_defaults(self, cycle, first):
        if not first:
            return
        if self.switch_busy or self.switch_pending or self.recopy_pending:
            if cycle > self.first_settled:
                raise ModelError("register reset at cycle %d during a switch" % cycle)
        self.bypass = 1
        self.requested = (0, 0)
        self.shift = SHIFT_DEFAULT
        self.waddr = 0
        self.wdata = [0] * 4
        self.cap_index = 0
        self.cap_index_known = True
        self.cap_data = [0] * 4
        self.switch_pending = False
        self.recopy_pending = False
        self.switch_busy = False
        self.switch_end = None
        if self.stage2(cycle):
            self.sequence = (0, 0)
            self.config = Config(0, 0, None, None)
        elif self.sequence != (0, 0):
            self.follow_pending = True
            self.switch_busy = True

    # core reset

    def enter_core_reset(self, cycle):
        reset_start = cycle - 2
        if self.follow_pending:
            raise ModelError("core reset at cycle %d during the switch of a register reset" % reset_start)
        if self.switch_busy or self.switch_pending:
            if self.switch_end is not None:
                if abs(cycle - self.switch_end) <= 4:
                    raise ModelError("core reset at cycle %d meets the end of a switch" % reset_start)
                # the switch is completed again for group 0 after the reset,
                # and switch_busy lasts until 24 cycles after that decision
                if cycle <= self.switch_end:
                    self.recopy_pending = True
                    self.switch_end = None
        if self.switch_pending or any(reset_start - 2 <= change for change in self.sequence_changes):
            self.sequence_unsure.update(range(reset_start - 1, cycle + 2))
        if self.capture_active or self.capture_done:
            self.capture_unsure.update(range(cycle - 1, cycle + 2))
        if self.capture_waiting:
            self.waiting_unsure.update(range(cycle - 1, cycle + 2))
        self.capture_active = False
        self.capture_done = False
        self.capture_waiting = False

    # sequencer

    def decide(self, epoch, group, cycle):
        if self.switch_pending:
            bank, set_index = self.requested
            self.config = Config(bank, set_index, tuple(self.shadow_table), shifts_of(self.shift))
            self.change_sequence((bank, set_index), cycle)
            self.switch_pending = False
            self.recopy_pending = False
            self.follow_pending = False
            self.switch_end = cycle + 24
        elif self.recopy_pending:
            bank, set_index = self.sequence
            self.config = Config(bank, set_index, tuple(self.shadow_table), shifts_of(self.shift))
            self.recopy_pending = False
            self.switch_end = cycle + 24
        elif self.follow_pending:
            self.config = Config(0, 0, None, None)
            self.change_sequence((0, 0), cycle)
            self.follow_pending = False
            self.switch_end = cycle + 24
        config = self.config
        if config.bank is None:
            words = (None,) * 4
        else:
            words = tuple(self.banks[config.bank][config.set_index * 4 + phase] for phase in range(4))
        self.groups[(epoch.index, group)] = (config, words)

    def change_sequence(self, value, cycle):
        if value != self.sequence:
            for effect in self.wdata3_effects:
                if cycle - 3 <= effect <= cycle:
                    raise ModelError("bank word written at cycle %d next to a bank change" % effect)
        self.sequence = value
        self.sequence_changes.append(cycle)
        self.sequence_unsure.update((cycle, cycle + 1))

    def busy_value(self, cycle):
        if cycle < self.first_settled:
            return None
        if not self.switch_busy:
            return 0
        if self.switch_end is None or cycle < self.switch_end:
            return 1
        # the last busy cycle is left open, so nothing may depend on it
        if cycle == self.switch_end:
            return None
        self.switch_busy = False
        return 0

    # output and capture

    def sample(self, epoch, symbol):
        pair = symbol // 2
        if pair < 0:
            return (0, 0, 0, 0)
        cycle = epoch.start + pair
        if cycle not in self.pairs:
            stimulus = self.stimulus[cycle]
            self.pairs[cycle] = split_pair(stimulus.data) if stimulus.valid else ((0, 0, 0, 0),) * 2
        return self.pairs[cycle][symbol % 2]

    def group_live(self, epoch, group):
        for pair in range(4 * group - 2, 4 * group + 6):
            if pair >= 0 and self.bypass_by_cycle[epoch.start + pair - 1]:
                return False
        return True

    def corrected(self, epoch, symbol):
        key = (epoch.index, symbol)
        if key not in self.corrections:
            group = symbol // 8
            config, words = self.groups[(epoch.index, group)]
            if not config.defined or None in words:
                raise ModelError("live group at cycle %d uses an undefined configuration"
                                 % (epoch.start + 4 * group))
            if (epoch.index, group) not in self.weights:
                self.weights[(epoch.index, group)] = unpack_weights(words)
            window = [self.sample(epoch, symbol + tap) for tap in range(-3, 4)]
            correction = correct_symbol(window, self.weights[(epoch.index, group)],
                                        config.table, config.shifts, self.stats)
            self.corrections[key] = add_correction(window[3], correction, self.stats)
        return self.corrections[key]

    def output(self, cycle):
        epoch = self.output_epoch(cycle)
        source = cycle - LATENCY
        if epoch is None or source < epoch.start:
            return (0, 0, 0)
        stimulus = self.stimulus[source]
        if not stimulus.valid:
            return (0, 0, 0)
        pair = source - epoch.start
        live = self.group_live(epoch, pair // 4)
        samples = list(split_pair(stimulus.data))
        for half in range(2):
            if live and not (stimulus.train >> half) & 1:
                samples[half] = self.corrected(epoch, 2 * pair + half)
                self.stats["corrected"] += 1
            else:
                self.stats["passed"] += 1
        return (1, stimulus.train, join_pair(*samples))

    def capture(self, cycle, output):
        if not self.capture_active or cycle < self.capture_start or not output[0]:
            return
        if self.capture_waiting:
            if not output[1]:
                return
            # the interface ties the fall to the store of entry 0, not to a cycle
            self.capture_waiting = False
            self.waiting_unsure.update(range(cycle - 1, cycle + 3))
        # the input half is the pair that produced this output, not the pair on in_data now
        self.capture_buffer[self.capture_index] = output[2] << 64 | self.stimulus[cycle - LATENCY].data
        self.capture_index += 1
        if self.capture_index == 256:
            self.capture_active = False
            self.capture_done = True
            self.capture_unsure.update(range(cycle, cycle + 3))

    def record_status(self, cycle):
        if cycle in self.capture_unsure:
            active = done = None
        else:
            active, done = int(self.capture_active), int(self.capture_done)
        waiting = None if cycle in self.waiting_unsure else int(self.capture_waiting)
        if cycle in self.sequence_unsure or self.sequence is None:
            sequence = None
        else:
            sequence = self.sequence
        in_reset = int(self.stage1(cycle) or self.stage2(cycle))
        self.status.append((self.busy_value(cycle), active, done, in_reset, sequence, waiting))

    def status_word(self, cycle):
        busy, active, done, in_reset, sequence, waiting = self.status[cycle]
        if None in (busy, active, done, sequence, waiting):
            return None
        bank, set_index = sequence
        return (busy | active << 1 | done << 2 | in_reset << 3 | bank << 4 | waiting << 5
                | set_index << 8)

    # register writes

    def write_effect(self, operation, cycle):
        address = operation.address
        data = operation.data
        if address == CTRL:
            self.bypass = data & 1
        elif address == SWITCH:
            self.requested = ((data >> 8) & 1, data & 0x3F)
            self.switch_pending = True
            self.switch_busy = True
            self.switch_end = None
        elif address == SHIFT:
            self.shift = data & SHIFT_MASK
        elif address == WADDR:
            self.waddr = data & 0xFF
        elif address in WDATA[:3]:
            self.wdata[WDATA.index(address)] = data
        elif address == WDATA[3]:
            self.wdata[3] = data
            self.check_core_reset_clear(cycle, 2)
            if self.sequence is None:
                raise ModelError("bank word written at cycle %d before the sequencer has a bank" % cycle)
            if any(cycle - 3 <= change <= cycle for change in self.sequence_changes):
                raise ModelError("bank word written at cycle %d next to a bank change" % cycle)
            word = sum(value << (32 * index) for index, value in enumerate(self.wdata))
            self.banks[1 - self.sequence[0]][self.waddr] = word
            self.waddr = (self.waddr + 1) & 0xFF
            self.wdata3_effects.append(cycle)
        elif address == CAP_CTRL:
            self.check_core_reset_clear(cycle, 2)
            if data & 1:
                waiting = bool(data & 2)
                if not self.capture_active:
                    self.capture_unsure.update((cycle, cycle + 1))
                # whether a training pair leaving in the handshake cycle ends
                # a wait before the new start takes over is left open
                if waiting or self.capture_waiting:
                    self.waiting_unsure.update((cycle, cycle + 1))
                self.capture_active = True
                self.capture_done = False
                self.capture_waiting = waiting
                self.capture_index = 0
                self.capture_start = cycle + 2
        elif address == CAP_INDEX:
            seen = [self.status[c][1] for c in range(cycle - 3, cycle)]
            if None in seen or len(set(seen + [int(self.capture_active)])) > 1:
                raise ModelError("CAP_INDEX written at cycle %d as a capture starts or ends" % cycle)
            if self.capture_active:
                operation.response = SLVERR
                self.cap_index_known = False
            else:
                self.cap_index = data & 0xFF
                self.cap_index_known = True
                entry = self.capture_buffer[self.cap_index]
                if entry is None:
                    self.cap_data = [None] * 4
                else:
                    self.cap_data = [(entry >> (32 * index)) & 0xFFFFFFFF for index in range(4)]
        elif address in PWL:
            self.check_core_reset_clear(cycle, 20)
            self.shadow_table[PWL.index(address)] = (signed(data, 12), signed(data >> 16, 12))

    def check_core_reset_clear(self, cycle, after):
        for near in range(cycle - 4, min(cycle + after + 1, self.length)):
            if near >= 0 and self.core_low(near) and not self.core_low(near - 1):
                raise ModelError("core reset at cycle %d meets a transfer to the core at %d" % (near, cycle))

    # axi

    def write_held(self, operation, reg_cycle):
        cycle = 2 * reg_cycle + 1
        address = operation.address
        held = False
        if address in (WDATA[3], SHIFT, SWITCH) or address in PWL:
            busy = self.status[cycle][0]
            if busy is None:
                raise ModelError("%r meets an unsettled switch_busy at cycle %d" % (operation, cycle))
            held = held or bool(busy)
        if address in (WDATA[3], CAP_CTRL, CAP_INDEX) or address in PWL:
            held = held or self.core_low(cycle) or self.stage1(cycle) or self.stage2(cycle)
        if held and operation.strobe != 0xF:
            raise ModelError("%r has a partial strobe while held off" % operation)
        return held

    def write_response(self, operation):
        address = operation.address
        if operation.strobe != 0xF:
            return SLVERR
        if address in (CTRL, SWITCH, SHIFT, WADDR, CAP_CTRL, CAP_INDEX) + WDATA + PWL:
            return OKAY
        return SLVERR

    def read_register(self, operation, reg_cycle):
        address = operation.address
        first = 2 * reg_cycle
        values = {
            ID: ID_VALUE,
            CTRL: self.bypass,
            SWITCH: self.requested[1] | self.requested[0] << 8,
            SHIFT: self.shift,
            WADDR: self.waddr,
        }
        for index in range(4):
            values[WDATA[index]] = self.wdata[index]
            values[CAP_DATA[index]] = self.cap_data[index]
        values[CAP_INDEX] = self.cap_index if self.cap_index_known else None
        if address == STATUS:
            values[STATUS] = self.status_word(first + 1)
        if address not in values:
            operation.response = SLVERR
            operation.rdata = 0
            return
        operation.response = OKAY
        if values[address] is None:
            operation.compare = False
            operation.rdata = 0
        else:
            operation.rdata = values[address]

    def axi_cycle(self, reg_cycle):
        if self.pending_read is not None:
            self.read_register(self.pending_read, reg_cycle)
            self.pending_read = None

        for kind in (WRITE, READ):
            operation = self.channel[kind]
            if operation is not None and operation.completed == reg_cycle:
                self.channel[kind] = None
                self.channel_free[kind] = reg_cycle + 1

        # master issues in file order
        while self.next_operation < len(self.operations):
            operation = self.operations[self.next_operation]
            if 2 * reg_cycle < operation.issue:
                break
            if self.channel[operation.kind] is not None or reg_cycle < self.channel_free[operation.kind]:
                break
            operation.presented = reg_cycle
            self.channel[operation.kind] = operation
            self.next_operation += 1

        waiting = [op for op in self.channel.values() if op is not None and op.handshake is None]
        outstanding = [op for op in self.channel.values() if op is not None]
        if self.reg_disturbed(reg_cycle):
            if outstanding:
                raise ModelError("%r meets a register reset" % outstanding[0])
            return
        if reg_cycle <= self.quiet_until:
            for operation in waiting:
                if not self.staged_read(operation):
                    raise ModelError("%r is presented while a completion step is pending" % operation)
        if reg_cycle < self.slave_idle:
            return

        write = self.channel[WRITE]
        read = self.channel[READ]
        if write is not None and write.handshake is None and not self.write_held(write, reg_cycle):
            write.handshake = reg_cycle + 1
            write.response = self.write_response(write)
            if write.address in PWL or write.address == CAP_INDEX:
                # the response may come at any point of its bound
                write.bounded = True
                if write.address == CAP_INDEX:
                    write.completed = write.handshake + STAGING_BOUND
                    if write.response == OKAY:
                        write.completed = max(write.completed, self.staging_bound(2 * reg_cycle + 4))
                else:
                    write.completed = write.handshake + PWL_BOUND
                self.quiet_until = write.completed + 3
                self.completion = write
            else:
                write.completed = reg_cycle + 2
            self.slave_idle = write.completed + 1
            if write.response == OKAY:
                self.effects[2 * reg_cycle + 4].append(write)
        elif read is not None and read.handshake is None:
            read.handshake = reg_cycle + 1
            read.completed = reg_cycle + 2
            self.slave_idle = reg_cycle + 3
            self.pending_read = read
            if self.staged_read(read):
                # served at an unknown point after the staging response
                read.behind = self.completion
                self.quiet_until = read.completed + 3

    def staging_bound(self, cycle):
        # A core reset in the core domain from the handshake edge to the end
        # of the bound repeats the staging, which is then answered within 4
        # reg_clk cycles of the core domain leaving reset.
        bound = cycle // 2 - 1 + STAGING_BOUND
        for start in range(cycle - 2, min(2 * bound, self.length)):
            if self.core_low(start) and not self.core_low(start - 1):
                last = start
                while last + 1 < self.length and self.core_low(last + 1):
                    last += 1
                return max(bound, (last + 3) // 2 + STAGING_BOUND)
        return bound

    def staged_read(self, operation):
        # A read of the staging registers that waits behind a CAP_INDEX
        # response returns the new entry whenever the response comes.
        completion = self.completion
        return (operation.kind == READ and operation.address in CAP_DATA + (CAP_INDEX,)
                and completion is not None and completion.address == CAP_INDEX
                and completion.presented <= operation.presented <= completion.completed)

    def finish(self):
        last = self.length // 2
        for operation in self.operations:
            if operation.completed is None or operation.completed >= last:
                raise ModelError("%r does not complete before the end of the stimulus" % operation)


def simulate(stimulus, operations):
    block = Block(stimulus, operations)
    outputs = block.run()
    return block, outputs
