import collections

from nlc_model import cmul, lane_weight, rnd, round_shift, sat, signed, split_pair

LANES = 8
RING = 16
MARKERS = 13

# marker edges of the copies
COPY_SH1 = 4
COPY_TABLE = 6
COPY_SHA = 9
COPY_SH2 = 13

Inputs = collections.namedtuple(
    "Inputs",
    "edge core_rst_n tile_id smp_valid smp_data wgt_slot wgt_word cfg_switch "
    "cfg_pwl_we cfg_pwl_addr cfg_pwl_data cfg_shift_hidden cfg_shift_act cfg_shift_out")

IDLE = Inputs(edge=1, core_rst_n=1, tile_id=0, smp_valid=0, smp_data=0, wgt_slot=0, wgt_word=0,
              cfg_switch=0, cfg_pwl_we=0, cfg_pwl_addr=0, cfg_pwl_data=0,
              cfg_shift_hidden=0, cfg_shift_act=0, cfg_shift_out=0)


# Undefined values are None, per component. A value that is computed from
# an undefined one is undefined, except that rounding 0 gives 0 with any shift.

def known(*values):
    return all(value is not None for value in values)


def rounded(value, shift, bits, stats=None, key=None):
    if value is None:
        return None
    if value == 0:
        return 0
    if shift is None:
        return None
    if stats is not None:
        unsaturated = round_shift(value, shift)
        stats[key] += 1
        if unsaturated != sat(unsaturated, bits):
            stats[key + "_sat"] += 1
    return rnd(value, shift, bits)


def add(width, *values):
    if not known(*values):
        return None
    return signed(sum(values), width)


def complex_add(width, *values):
    return tuple(add(width, *(value[part] for value in values)) for part in range(2))


def product(weight, operand):
    if not known(*operand):
        return (None, None)
    return cmul(weight, operand)


def segment_of(u):
    if not known(*u):
        return None, None
    power = u[0] * u[0] + u[1] * u[1]
    segment = min(power >> 7, 15)
    return segment, power - 128 * segment


def pwl_entry(data):
    return signed(data, 12), signed(data >> 12, 12)


def ring_sample(sample, stats):
    return tuple(rounded(component, 2, 6, stats, "sample") for component in sample)


def read_address(slot, tile_id, lane):
    q = (slot - 2) % 8
    t = 8 * (q // 4) + tile_id + 2 * (q % 4)
    return (t - 4 if lane % 4 < 2 else t - 3) % RING


def hidden_select(slot):
    return (slot - 2) % 4 == 0


def copied(marker, old, new):
    if marker == 1:
        return new
    if marker == 0 or old == new:
        return old
    return None


def cor_word(data):
    word = 0
    for index, value in enumerate(data):
        word |= (value & 0xFF) << (8 * index)
    return word


class Tile:
    def __init__(self):
        self.registered = None
        self.defined = False
        self.stats = collections.Counter()

        # datapath, cleared by a reset edge
        self.ring = [(None,) * 4] * RING
        self.address = [None] * LANES
        self.select = None
        self.operand = [(None, None)] * LANES
        self.product = [(None, None)] * LANES
        self.neuron = [(None, None)] * 2
        self.correction_sum = [(None, None)] * 2
        self.hidden = [(None, None)] * 2
        self.segment = [(None, None)] * 2
        self.entry = [(None, None)] * 2
        self.gain = [None] * 2
        self.activated = [(None, None)] * 2
        self.hidden_entry = (None,) * 4
        self.cor_valid = None
        self.cor_data = (None,) * 4
        self.marker = [None] * (MARKERS + 1)

        # configuration, never reset
        self.shadow = [None] * 16
        self.table = [None] * 16
        self.shift_hidden = None
        self.shift_act = None
        self.shift_out = None

    def outputs(self):
        return self.cor_valid, self.cor_data

    def judged(self):
        return self.cor_valid is not None and known(*self.cor_data)

    def cycle(self, inputs):
        if inputs.edge:
            self.edge()
            self.registered = inputs
        return self.outputs()

    def edge(self):
        r = self.registered
        if r is None:
            return
        marker = self.marker
        if r.core_rst_n == 0:
            self.reset()
        else:
            self.step(r)
        self.configure(r, marker)

    def reset(self):
        self.defined = True
        self.ring = [(0,) * 4] * RING
        self.address = [0] * LANES
        self.select = False
        self.operand = [(0, 0)] * LANES
        self.product = [(0, 0)] * LANES
        self.neuron = [(0, 0)] * 2
        self.correction_sum = [(0, 0)] * 2
        self.hidden = [(0, 0)] * 2
        self.segment = [(0, 0)] * 2
        self.entry = [(0, 0)] * 2
        self.gain = [0] * 2
        self.activated = [(0, 0)] * 2
        self.hidden_entry = (0,) * 4
        self.cor_valid = 0
        self.cor_data = (0,) * 4
        self.marker = [0] * (MARKERS + 1)

    # copies follow the markers as they stood before the edge, at reset edges too
    def configure(self, r, marker):
        self.table = [copied(marker[COPY_TABLE], old, new) for old, new in zip(self.table, self.shadow)]
        self.shift_hidden = copied(marker[COPY_SH1], self.shift_hidden, r.cfg_shift_hidden)
        self.shift_act = copied(marker[COPY_SHA], self.shift_act, r.cfg_shift_act)
        self.shift_out = copied(marker[COPY_SH2], self.shift_out, r.cfg_shift_out)
        if r.cfg_pwl_we:
            self.shadow[r.cfg_pwl_addr] = pwl_entry(r.cfg_pwl_data)

    def step(self, r):
        if not self.defined:
            return
        slot = r.wgt_slot
        phase = slot % 4

        ring = list(self.ring)
        first, second = split_pair(r.smp_data)
        if r.smp_valid:
            ring[2 * slot], ring[2 * slot + 1] = ring_sample(first, self.stats), ring_sample(second, self.stats)
        else:
            ring[2 * slot] = ring[2 * slot + 1] = (0,) * 4

        address = [read_address(slot, r.tile_id, lane) for lane in range(LANES)]
        select = hidden_select(slot)

        operand = []
        for lane in range(LANES):
            odd = lane % 2
            if self.select and lane % 4 < 2:
                operand.append(self.hidden_entry[2 * odd:2 * odd + 2])
            else:
                operand.append(self.ring[self.address[lane]][2 * odd:2 * odd + 2])

        products = [product(lane_weight(r.wgt_word, lane), self.operand[lane]) for lane in range(LANES)]

        neuron = list(self.neuron)
        correction_sum = list(self.correction_sum)
        hidden = list(self.hidden)
        segment = list(self.segment)
        entry = list(self.entry)
        gain = list(self.gain)
        activated = list(self.activated)
        hidden_entry = self.hidden_entry
        cor_data = self.cor_data
        for k in range(2):
            lanes = self.product[4 * k:4 * k + 4]
            if phase == 1:
                neuron[k] = complex_add(20, lanes[2], lanes[3])
                correction_sum[k] = complex_add(16, lanes[0], lanes[1])
                hidden[k] = tuple(rounded(value, self.shift_hidden, 6, self.stats, "hidden")
                                  for value in self.neuron[k])
                activated[k] = tuple(None if not known(u, self.gain[k]) else u * self.gain[k]
                                     for u in self.hidden[k])
            else:
                neuron[k] = complex_add(20, self.neuron[k], *lanes)
            if phase == 2:
                segment[k] = segment_of(self.hidden[k])
                if segment[k][0] is not None:
                    self.stats["segment_%d_%d" % segment[k]] += 1
            if phase == 3:
                index = self.segment[k][0]
                entry[k] = (None, None) if index is None or self.table[index] is None else self.table[index]
            if phase == 0:
                offset, slope = self.entry[k]
                remainder = self.segment[k][1]
                gain[k] = 128 * offset + slope * remainder if known(offset, slope, remainder) else None
        if phase == 2:
            hidden_entry = tuple(rounded(value, self.shift_act, 6, self.stats, "act")
                                 for k in range(2) for value in self.activated[k])
            cor_data = tuple(rounded(value, self.shift_out, 8, self.stats, "corr")
                             for k in range(2) for value in self.correction_sum[k])

        self.ring = ring
        self.address = address
        self.select = select
        self.operand = operand
        self.product = products
        self.neuron = neuron
        self.correction_sum = correction_sum
        self.hidden = hidden
        self.segment = segment
        self.entry = entry
        self.gain = gain
        self.activated = activated
        self.hidden_entry = hidden_entry
        self.cor_valid = int(phase == 2)
        self.cor_data = cor_data
        self.marker = [0, r.cfg_switch] + self.marker[1:MARKERS]


def run(stimulus, tile=None):
    """Outputs after each cycle's edge: (judged, cor_valid, cor_data word)."""
    tile = tile or Tile()
    results = []
    for inputs in stimulus:
        valid, data = tile.cycle(inputs)
        if tile.judged():
            results.append((1, valid, cor_word(data)))
        else:
            results.append((0, 0, 0))
    return results
