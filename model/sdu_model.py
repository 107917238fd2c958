#==============================================================
# sdu_model.py  Bit-exact reference model of the event datapath
#==============================================================
import math
from dataclasses import dataclass, field

import asinh_table

OUTPUTS    = 40
DETECTORS  = 64
GATES      = 64
VERTICES   = 8
HISTOGRAMS = 8
REGIONS    = 4

ADDR_SORT_REGION = 0x000A
ADDR_HIST_CFG    = 0x0010
ADDR_GATE_HDR    = 0x0040
ADDR_MATRIX      = 0x1000
ADDR_GATEMEM     = 0x2000
MEMORY_STRIDE    = 0x200
COFACTOR_WORD    = 448
GATE_MEMORIES    = 2

BASE, DELTA = asinh_table.tables()


#==============================================================
# Arithmetic helpers
#==============================================================
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def passes(lanes):
    return -(-OUTPUTS // lanes)


def matrix_memories(lanes):
    return -(-lanes // 2)


def event_interval(lanes):
    return 64 * passes(lanes)


#==============================================================
# Unmixing and arcsinh scaling
#==============================================================
def unmix_one(areas, row):
    acc = 0
    for area, coefficient in zip(areas, row):
        acc += (area & 0xFFFFFF) * coefficient
    assert -(1 << 45) <= acc < (1 << 45)
    return signed(acc >> 14, 32)


def scaled_magnitude(x, base=BASE, delta=DELTA):
    if x == 0:
        return 0
    e = x.bit_length() - 1
    z = x << 11
    t = (z >> (e + 8)) & 0x7
    f = (z >> e) & 0xFF
    k = 8 * e + t
    return base[k] + ((delta[k] * f) >> 8)


def scale_input(a, reciprocal):
    magnitude = min(abs(a), (1 << 31) - 1)
    return min((magnitude * reciprocal) >> 8, (1 << 32) - 1)


def parameter(a, reciprocal, base=BASE, delta=DELTA):
    y = scaled_magnitude(scale_input(a, reciprocal), base, delta)
    return y if a >= 0 else -y


#==============================================================
# Configuration
#==============================================================
@dataclass
class Gate:
    xsel:       int = 0
    ysel:       int = 0
    parent:     int = 0
    has_parent: bool = False
    count:      int = 0
    enable:     bool = False
    vertices:   list = field(default_factory=lambda: [(0, 0)] * VERTICES)

    def header(self):
        return (self.xsel | self.ysel << 8 | self.parent << 16 | int(self.has_parent) << 22
                | self.count << 24 | int(self.enable) << 31)

    @staticmethod
    def from_header(word, vertices):
        return Gate(word & 0x3F, word >> 8 & 0x3F, word >> 16 & 0x3F, bool(word >> 22 & 1),
                    word >> 24 & 0x7, bool(word >> 31 & 1), list(vertices))


@dataclass
class HistConfig:
    param:  int = 0
    gate:   int = 0
    enable: bool = False

    def word(self):
        return self.param | self.gate << 8 | int(self.enable) << 16

    @staticmethod
    def from_word(word):
        return HistConfig(word & 0x3F, word >> 8 & 0x3F, bool(word >> 16 & 1))


@dataclass
class Config:
    coefficients: list = field(default_factory=lambda: [[0] * DETECTORS for _ in range(OUTPUTS)])
    reciprocals:  list = field(default_factory=lambda: [0] * OUTPUTS)
    gates:        list = field(default_factory=lambda: [Gate() for _ in range(GATES)])
    sort_region:  list = field(default_factory=lambda: [0] * REGIONS)
    hist:         list = field(default_factory=lambda: [HistConfig() for _ in range(HISTOGRAMS)])

    def region_word(self):
        return sum(gate << (8 * r) for r, gate in enumerate(self.sort_region))


#==============================================================
# Gates
#==============================================================
def crossed(x1, y1, x2, y2, x, y):
    if (y1 > y) == (y2 > y):
        return False
    left = (x - x1) * (y2 - y1)
    right = (x2 - x1) * (y - y1)
    return left < right if y2 > y1 else left > right


def inside(vertices, n, x, y):
    count = 0
    for i in range(n):
        x1, y1 = vertices[i]
        x2, y2 = vertices[(i + 1) % n]
        count += crossed(x1, y1, x2, y2, x, y)
    return count % 2 == 1


def select(params, index):
    if index >= len(params):
        raise ValueError('parameter %d is not defined' % index)
    return params[index]


def gate_results(gates, params):
    result = []
    for g, gate in enumerate(gates):
        n = gate.count + 1
        ok = gate.enable and n >= 3
        if ok and gate.has_parent:
            ok = gate.parent < g and result[gate.parent]
        if ok:
            ok = inside(gate.vertices, n, select(params, gate.xsel), select(params, gate.ysel))
        result.append(ok)
    return result


#==============================================================
# Histograms and event result
#==============================================================
def hist_bin(p):
    return ((p & 0xFFFF) >> 8) ^ 0x80


BINS        = 256
COUNT_LIMIT = (1 << 32) - 1


def hist_add(count, increments=1):
    """Count of a bin after increments. From release 1.1 a bin that reaches
    all ones holds there instead of wrapping."""
    return min(count + increments, COUNT_LIMIT)


class Histograms:
    """Bin counts of the eight histograms, two to a bank as the memories hold them."""

    def __init__(self):
        self.counts = [[0] * BINS for _ in range(HISTOGRAMS)]

    def load_bank(self, bank, words):
        for half in range(2):
            self.counts[2 * bank + half] = list(words[BINS * half:BINS * (half + 1)])

    def bank_words(self, bank):
        return self.counts[2 * bank] + self.counts[2 * bank + 1]

    def clear(self, mask):
        for h in range(HISTOGRAMS):
            if mask >> h & 1:
                self.counts[h] = [0] * BINS

    def count(self, result, enabled=0xFF):
        for h, (counted, bin_index) in enumerate(result.increments):
            if counted and enabled >> h & 1:
                self.counts[h][bin_index] = hist_add(self.counts[h][bin_index])


@dataclass
class Result:
    params:     list
    gate_pass:  list
    region:     int
    increments: list

    def expect_word(self):
        word = self.region << 72
        for h, (counted, bin_index) in enumerate(self.increments):
            word |= (int(counted) << 8 | bin_index) << (9 * h)
        return word


def evaluate_params(config, params):
    gate_pass = gate_results(config.gates, params)
    region = sum(int(gate_pass[gate]) << r for r, gate in enumerate(config.sort_region))
    increments = []
    for cfg in config.hist:
        counted = cfg.enable and gate_pass[cfg.gate]
        increments.append((counted, hist_bin(select(params, cfg.param)) if counted else 0))
    return Result(params, gate_pass, region, increments)


def compute_params(config, areas, base=BASE, delta=DELTA):
    return [parameter(unmix_one(areas, config.coefficients[o]), config.reciprocals[o], base, delta)
            for o in range(OUTPUTS)]


def evaluate(config, areas):
    return evaluate_params(config, compute_params(config, areas))


#==============================================================
# Memory map and SPI writes
#==============================================================
def matrix_location(output, lanes):
    p, lane = divmod(output, lanes)
    return lane // 2, p, lane % 2


def matrix_words(config, lanes):
    words = {}
    for m in range(matrix_memories(lanes)):
        base = ADDR_MATRIX + MEMORY_STRIDE * m
        for p in range(passes(lanes)):
            for d in range(DETECTORS):
                words[base + 64 * p + d] = 0
            words[base + COFACTOR_WORD + p] = 0
    for o in range(OUTPUTS):
        m, p, half = matrix_location(o, lanes)
        base = ADDR_MATRIX + MEMORY_STRIDE * m
        for d in range(DETECTORS):
            words[base + 64 * p + d] |= (config.coefficients[o][d] & 0xFFFF) << (16 * half)
        words[base + COFACTOR_WORD + p] |= (config.reciprocals[o] & 0xFFFF) << (16 * half)
    return words


def output_addresses(output, lanes):
    m, p, _ = matrix_location(output, lanes)
    base = ADDR_MATRIX + MEMORY_STRIDE * m
    return [base + 64 * p + d for d in range(DETECTORS)] + [base + COFACTOR_WORD + p]


def gate_addresses(g):
    base = ADDR_GATEMEM + MEMORY_STRIDE * (g % GATE_MEMORIES) + VERTICES * (g // GATE_MEMORIES)
    return [base + v for v in range(VERTICES)]


def gate_words(config):
    words = {}
    for g, gate in enumerate(config.gates):
        for address, (x, y) in zip(gate_addresses(g), gate.vertices):
            words[address] = (x & 0xFFFF) | (y & 0xFFFF) << 16
    return words


def spi_writes(config, lanes, outputs=None, gates=None, hists=None):
    """Full set-up when no selection is given, else only the selected items."""
    matrix = matrix_words(config, lanes)
    vertex = gate_words(config)
    if outputs is not None:
        keep = {a for o in outputs for a in output_addresses(o, lanes)}
        matrix = {a: w for a, w in matrix.items() if a in keep}
    if gates is not None:
        keep = {a for g in gates for a in gate_addresses(g)[:config.gates[g].count + 1]}
        vertex = {a: w for a, w in vertex.items() if a in keep}

    writes = sorted(matrix.items()) + sorted(vertex.items())
    for g in range(GATES) if gates is None else sorted(gates):
        writes.append((ADDR_GATE_HDR + g, config.gates[g].header()))
    writes.append((ADDR_SORT_REGION, config.region_word()))
    for h in range(HISTOGRAMS) if hists is None else sorted(hists):
        writes.append((ADDR_HIST_CFG + h, config.hist[h].word()))
    return writes


def load_writes(writes, lanes):
    """Register and memory state after a write list, as the chip holds it."""
    state = dict(writes)
    config = Config()
    for o in range(OUTPUTS):
        m, p, half = matrix_location(o, lanes)
        addresses = output_addresses(o, lanes)
        config.coefficients[o] = [signed(state.get(a, 0) >> (16 * half), 16) for a in addresses[:-1]]
        config.reciprocals[o] = state.get(addresses[-1], 0) >> (16 * half) & 0xFFFF
    for g in range(GATES):
        vertices = []
        for address in gate_addresses(g):
            word = state.get(address, 0)
            vertices.append((signed(word, 16), signed(word >> 16, 16)))
        config.gates[g] = Gate.from_header(state.get(ADDR_GATE_HDR + g, 0), vertices)
    region = state.get(ADDR_SORT_REGION, 0)
    config.sort_region = [region >> (8 * r) & 0x3F for r in range(REGIONS)]
    config.hist = [HistConfig.from_word(state.get(ADDR_HIST_CFG + h, 0)) for h in range(HISTOGRAMS)]
    return config, state


def lane_params(state, lanes, areas):
    """Parameters as the lanes compute them, pass by pass, from the matrix memories."""
    params = [None] * OUTPUTS
    for p in range(passes(lanes)):
        for lane in range(lanes):
            output = lanes * p + lane
            if output >= OUTPUTS:
                continue
            base = ADDR_MATRIX + MEMORY_STRIDE * (lane // 2)
            shift = 16 * (lane % 2)
            row = [signed(state.get(base + 64 * p + d, 0) >> shift, 16) for d in range(DETECTORS)]
            reciprocal = state.get(base + COFACTOR_WORD + p, 0) >> shift & 0xFFFF
            params[output] = parameter(unmix_one(areas, row), reciprocal)
    return params


#==============================================================
# Deadline abort prediction
#==============================================================
CLK_PERIOD_NS   = 1000.0 / 120.0
DET_PERIOD_NS   = 20.0
READY_CYCLES    = 6.0
ABORT_LIMIT     = 59
UNCERTAIN       = 2.0
BUFFER_EVENTS   = 4
FRAME_GAP_BEATS = 65


def predict_events(first_beats_ns, lanes=6, clk_period=CLK_PERIOD_NS, det_period=DET_PERIOD_NS):
    """Possible outcomes of 64-word frames whose first beats are at the given times.

    Returns the set of tuples ('evaluated', 'aborted' or 'dropped' for each
    frame) that the chip may produce. Decisions within the uncertainty of
    the asynchronous crossing are followed both ways.
    """
    beats = [t / clk_period for t in first_beats_ns]
    for earlier, later in zip(first_beats_ns, first_beats_ns[1:]):
        if later - earlier < FRAME_GAP_BEATS * det_period - 1e-9:
            raise ValueError('frames closer than %d det_clk cycles' % FRAME_GAP_BEATS)
    beat = det_period / clk_period
    tail = passes(lanes) * 64 - 64
    outcomes = set()

    def step(i, lanes_free, releases, history):
        if i == len(beats):
            outcomes.add(tuple(history))
            return
        start_beat = beats[i]
        held = [r - start_beat for r in releases if r > start_beat - UNCERTAIN]
        occupied_early = sum(1 for r in held if r > UNCERTAIN)
        occupied_late = len(held)
        if occupied_late >= BUFFER_EVENTS:
            step(i + 1, lanes_free, releases, history + ['dropped'])
            if occupied_early >= BUFFER_EVENTS:
                return

        first_ready = start_beat + 0.5 * beat + READY_CYCLES
        last_ready = start_beat + 63.5 * beat + READY_CYCLES
        cases = {lanes_free >= last_ready}
        if abs(lanes_free - last_ready) < UNCERTAIN:
            cases = {True, False}
        for complete in cases:
            if complete:
                end = lanes_free + 64
            else:
                end = max(max(lanes_free, first_ready) + 64, last_ready)
            lateness = end - last_ready

            # an event judged complete is aborted before it takes the lanes
            if lateness > ABORT_LIMIT - UNCERTAIN:
                free = lanes_free if complete else end
                step(i + 1, free, releases + [free], history + ['aborted'])
            if lateness < ABORT_LIMIT + 1 + UNCERTAIN:
                free = end + tail
                step(i + 1, free, releases + [free], history + ['evaluated'])

    step(0, -math.inf, [], [])
    return outcomes


def abort_range(first_beats_ns, lanes=6):
    counts = [sum(1 for o in outcome if o == 'aborted') for outcome in predict_events(first_beats_ns, lanes)]
    return min(counts), max(counts)
