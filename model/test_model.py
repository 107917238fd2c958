#==============================================================
# test_model.py  Self-test of the reference model
#==============================================================
import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asinh_table
import sdu_model as sdu

# The interpolated value lies below a concave arcsinh by at most 2.0 steps of
# 1/1024 (h^2/8 x max|f''| with h = u/8), and the rounded bases, the dropped
# bits of x and the truncated slope product move it by 0.5, 0.5 and 1 more.
ERROR_BOUND = 4.0

results = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        results['passed'] += 1
    else:
        results['failed'] += 1
        print('FAIL %s %s' % (name, detail))


def read_verilog_table(path):
    base = [None] * asinh_table.ENTRIES
    delta = [None] * asinh_table.ENTRIES
    pattern = re.compile(r"^\s*8'd(\d+)\s*:\s*(base|delta)\s*=\s*\d+'d(\d+);\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                index, name, value = int(match.group(1)), match.group(2), int(match.group(3))
                (base if name == 'base' else delta)[index] = value
    return base, delta


#==============================================================
# Arcsinh table and scaling
#==============================================================
def test_table(base, delta):
    expected_base, expected_delta = asinh_table.tables()
    check('table complete', None not in base and None not in delta)
    check('table base matches formula', base == expected_base)
    check('table delta matches formula', delta == expected_delta)
    check('table widths', not asinh_table.check_widths(expected_base, expected_delta))
    check('table end point', asinh_table.base_table()[256] == 17745)


def test_accuracy(base, delta):
    rng = random.Random(1)
    samples = list(range(1 << 16))
    for k in range(1, 257):
        start = int(asinh_table.segment_start(k))
        samples += [start - 1, start, start + 1]
    samples += [rng.randrange(1 << 32) for _ in range(20000)]

    worst = 0.0
    for x in samples:
        if not 0 <= x < 1 << 32:
            continue
        error = sdu.scaled_magnitude(x, base, delta) - 1024 * math.asinh(x / 256.0)
        worst = max(worst, abs(error))
    check('asinh error within %.1f' % ERROR_BOUND, worst <= ERROR_BOUND, 'worst %.3f' % worst)
    print('asinh worst error %.3f steps of 1/1024 over %d inputs' % (worst, len(samples)))

    monotonic = all(sdu.scaled_magnitude(x, base, delta) <= sdu.scaled_magnitude(x + 1, base, delta)
                    for x in range(1 << 14))
    check('asinh monotonic', monotonic)

    # segment starts from e = 3 are integers and return the base exactly
    exact = all(sdu.scaled_magnitude(int(asinh_table.segment_start(k)), base, delta) == base[k]
                for k in range(24, 256))
    check('asinh exact at segment starts', exact)

    # The floor of x adds up to 4 steps, as x has 8 fraction bits and the slope is at most 1.
    known = [(256, 256), (1000, 256), (65536, 256), (3, 1), (-1, 512), (-70000, 9000), (1 << 30, 3)]
    for a, reciprocal in known:
        p = sdu.parameter(a, reciprocal, base, delta)
        value = 1024 * math.asinh(a * reciprocal / 65536.0)
        check('parameter(%d, %d)' % (a, reciprocal), abs(p - value) <= ERROR_BOUND + 4,
              'got %d, asinh %.2f' % (p, value))


def test_sign_and_saturation():
    rng = random.Random(2)
    for _ in range(2000):
        a = rng.randrange(-(1 << 31) + 1, 1 << 31)
        reciprocal = rng.randrange(1 << 16)
        if sdu.parameter(-a, reciprocal) != -sdu.parameter(a, reciprocal):
            check('sign symmetry', False, 'a %d R %d' % (a, reciprocal))
            break
    else:
        check('sign symmetry', True)

    top = sdu.BASE[255] + ((sdu.DELTA[255] * 255) >> 8)
    check('saturation positive', sdu.parameter((1 << 31) - 1, 65535) == top)
    check('saturation negative', sdu.parameter(-(1 << 31), 65535) == -top)
    check('saturation of x', sdu.scale_input(1 << 25, 65535) == (1 << 32) - 1
          and sdu.scale_input(1 << 24, 65535) == 65535 << 16)
    check('parameter range', top <= 17745 and top < 1 << 15)
    check('zero input', sdu.parameter(0, 65535) == 0 and sdu.parameter(12345, 0) == 0)


def test_unmix():
    check('unmix rounds down', sdu.unmix_one([1] + [0] * 63, [-1] + [0] * 63) == -1)
    check('unmix shift', sdu.unmix_one([1 << 14] + [0] * 63, [3] + [0] * 63) == 3)
    full = sdu.unmix_one([(1 << 24) - 1] * 64, [-32768] * 64)
    check('unmix full scale', full == (64 * ((1 << 24) - 1) * -32768) >> 14)
    check('unmix ignores upper bits', sdu.unmix_one([0xFF000001] * 64, [1 << 14] * 64) == 64)


#==============================================================
# Gates
#==============================================================
def polygon_gate(points, xsel=0, ysel=1, parent=None, enable=True):
    vertices = list(points) + [(0, 0)] * (sdu.VERTICES - len(points))
    return sdu.Gate(xsel, ysel, parent or 0, parent is not None, len(points) - 1, enable, vertices)


def test_polygons():
    square = [(0, 0), (10, 0), (10, 10), (0, 10)]
    concave = [(0, 0), (30, 0), (30, 30), (20, 30), (20, 10), (10, 10), (10, 30), (0, 30)]
    diamond = [(0, 5), (5, 0), (10, 5), (5, 10)]
    step = [(0, 0), (10, 0), (10, 5), (20, 5), (20, 10), (0, 10)]
    wide = [(-32768, -32768), (32767, -32768), (32767, 32767), (-32768, 32767)]
    cases = [
        ('square centre', square, (5, 5), True),
        ('square outside', square, (15, 5), False),
        ('square left edge', square, (0, 5), True),
        ('square right edge', square, (10, 5), False),
        ('square bottom edge', square, (5, 0), True),
        ('square top edge', square, (5, 10), False),
        ('concave notch', concave, (15, 20), False),
        ('concave arm', concave, (25, 20), True),
        ('concave base', concave, (15, 5), True),
        ('vertex on ray inside', diamond, (2, 5), True),
        ('vertex on ray left', diamond, (-2, 5), False),
        ('vertex on ray right', diamond, (12, 5), False),
        ('horizontal edge level', step, (5, 5), True),
        ('horizontal edge on it', step, (15, 5), True),
        ('horizontal edge below', step, (15, 4), False),
        ('full range', wide, (-17745, 17745), True),
    ]
    for name, points, point, expected in cases:
        check(name, sdu.inside(points, len(points), *point) == expected)

    reversed_ok = all(sdu.inside(square[::-1], 4, x, y) == sdu.inside(square, 4, x, y)
                      for x in range(-2, 13) for y in range(-2, 13))
    check('winding direction', reversed_ok)


def test_parent_rule():
    square = [(0, 0), (10, 0), (10, 10), (0, 10)]
    gates = [sdu.Gate() for _ in range(sdu.GATES)]
    gates[0] = polygon_gate(square)
    gates[1] = polygon_gate(square, parent=0)
    gates[2] = polygon_gate(square, parent=2)
    gates[3] = polygon_gate(square, parent=5)
    gates[5] = polygon_gate(square)
    gates[6] = polygon_gate(square, enable=False)
    gates[7] = polygon_gate(square, parent=6)
    gates[8] = polygon_gate(square[:2])
    gates[9] = polygon_gate([(20, 20), (30, 20), (30, 30)])
    gates[10] = polygon_gate(square, parent=9)
    gates[11] = polygon_gate(square, parent=1)

    params = [5, 5] + [0] * 38
    passed = sdu.gate_results(gates, params)
    check('gate inside passes', passed[0] and passed[5])
    check('child of passing parent', passed[1] and passed[11])
    check('parent index equal to own', not passed[2])
    check('parent index above own', not passed[3])
    check('disabled gate', not passed[6] and not passed[7])
    check('fewer than three vertices', not passed[8])
    check('child of failing parent', not passed[9] and not passed[10])
    check('unused gates fail', not any(passed[12:]))


#==============================================================
# Histograms, memory map and lane count
#==============================================================
def test_histogram():
    bins = [(0, 0x80), (-1, 0x7F), (255, 0x80), (256, 0x81), (-256, 0x7F), (-257, 0x7E),
            (17744, 0xC5), (-17744, 0x3A)]
    for p, expected in bins:
        check('bin of %d' % p, sdu.hist_bin(p) == expected)
    result = sdu.Result([], [], 0b1010, [(True, 0x12)] + [(False, 0)] * 6 + [(True, 0xFF)])
    check('expect word', result.expect_word() == (0b1010 << 72) | (0x1FF << 63) | 0x112)


def test_hist_saturation():
    limit = sdu.COUNT_LIMIT
    check('count below the limit', sdu.hist_add(0) == 1 and sdu.hist_add(0x7FFFFFFF) == 0x80000000)
    check('count reaches the limit', sdu.hist_add(limit - 1) == limit)
    check('count holds at the limit', sdu.hist_add(limit) == limit and sdu.hist_add(limit - 3, 10) == limit)

    # bins 0x20 and 0x21 of histogram 2 and bin 0x20 of histogram 3 in bank 1
    words = [0] * (2 * sdu.BINS)
    words[0x20] = limit - 2
    words[0x21] = limit - 20
    words[sdu.BINS + 0x20] = limit
    histograms = sdu.Histograms()
    histograms.load_bank(1, words)
    both = sdu.Result([], [], 0, [(False, 0)] * 2 + [(True, 0x20), (True, 0x20)] + [(False, 0)] * 4)
    neighbour = sdu.Result([], [], 0, [(False, 0)] * 2 + [(True, 0x21), (False, 0)] + [(False, 0)] * 4)
    for _ in range(3):
        histograms.count(both)
        histograms.count(neighbour)
    check('saturated bin holds', histograms.counts[2][0x20] == limit and histograms.counts[3][0x20] == limit)
    check('neighbour bin counts on', histograms.counts[2][0x21] == limit - 17)
    histograms.count(both, enabled=0x08)
    histograms.clear(0x04)
    histograms.count(both)
    check('cleared bin counts from 0', histograms.counts[2][0x20] == 1 and histograms.counts[3][0x20] == limit)
    check('bank image', histograms.bank_words(1)[sdu.BINS + 0x20] == limit and histograms.bank_words(0) == [0] * 512)


def random_config(rng):
    config = sdu.Config()
    for o in range(sdu.OUTPUTS):
        config.coefficients[o] = [rng.randint(-32768, 32767) >> rng.randint(0, 6) for _ in range(64)]
        config.reciprocals[o] = rng.randrange(1 << 16)
    for g in range(sdu.GATES):
        vertices = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)]
        config.gates[g] = sdu.Gate(rng.randrange(40), rng.randrange(40), rng.randrange(64),
                                   rng.random() < 0.5, rng.randrange(8), rng.random() < 0.8, vertices)
    config.sort_region = [rng.randrange(64) for _ in range(4)]
    config.hist = [sdu.HistConfig(rng.randrange(40), rng.randrange(64), rng.random() < 0.8)
                   for _ in range(8)]
    return config


def test_memory_map():
    rng = random.Random(3)
    config = random_config(rng)
    for lanes in (6, 7, 8):
        writes = sdu.spi_writes(config, lanes)
        loaded, _ = sdu.load_writes(writes, lanes)
        check('round trip lanes %d' % lanes, loaded == config)
        addresses = [a for a, _ in writes]
        check('writes unique lanes %d' % lanes, len(addresses) == len(set(addresses)))
        top = sdu.ADDR_MATRIX + sdu.MEMORY_STRIDE * sdu.matrix_memories(lanes)
        check('matrix words lanes %d' % lanes,
              sum(1 for a in addresses if sdu.ADDR_MATRIX <= a < top) == sdu.matrix_memories(lanes) * 65 * sdu.passes(lanes))

    # output 13 at each lane count: memory, pass and half
    layout = {6: (0x1000 + 128, 16, 0x1000 + 450), 7: (0x1600 + 64, 0, 0x1600 + 449),
              8: (0x1400 + 64, 16, 0x1400 + 449)}
    for lanes, (first, shift, cofactor) in layout.items():
        state = dict(sdu.spi_writes(config, lanes))
        row = [sdu.signed(state[first + d] >> shift, 16) for d in range(64)]
        check('output 13 row lanes %d' % lanes, row == config.coefficients[13])
        check('output 13 cofactor lanes %d' % lanes, state[cofactor] >> shift & 0xFFFF == config.reciprocals[13])

    check('ID and sizes', [sdu.passes(n) for n in (6, 7, 8)] == [7, 6, 5]
          and [sdu.matrix_memories(n) for n in (6, 7, 8)] == [3, 4, 4])


def test_lane_independence():
    rng = random.Random(4)
    config = random_config(rng)
    states = {lanes: sdu.load_writes(sdu.spi_writes(config, lanes), lanes)[1] for lanes in (6, 7, 8)}
    same = True
    for _ in range(20):
        areas = [rng.getrandbits(24) for _ in range(64)]
        reference = sdu.compute_params(config, areas)
        for lanes, state in states.items():
            same &= sdu.lane_params(state, lanes, areas) == reference
    check('lane count independence', same)


def test_abort_predictor():
    cycle = sdu.CLK_PERIOD_NS
    check('spacing 391 evaluated', sdu.predict_events([0, 391 * cycle]) == {('evaluated', 'evaluated')})
    check('spacing 386 aborted', sdu.predict_events([0, 386 * cycle]) == {('evaluated', 'aborted')})
    check('spacing 388 either', len(sdu.predict_events([0, 388 * cycle])) == 2)
    check('rated interval', sdu.abort_range([i * 448 * cycle for i in range(40)]) == (0, 0))
    burst = sdu.predict_events([i * 1300.0 for i in range(5)])
    check('five-frame burst', burst == {('evaluated', 'aborted', 'aborted', 'evaluated', 'aborted')})


#==============================================================
# Main
#==============================================================
def main():
    parser = argparse.ArgumentParser(description='Run the reference model self-test.')
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'sdu_asinh_table.v')
    parser.add_argument('--table', default=default, help='Verilog table to test')
    args = parser.parse_args()

    try:
        base, delta = read_verilog_table(args.table)
    except OSError as error:
        print('cannot read table: %s' % error)
        base, delta = [None] * 256, [None] * 256
    test_table(base, delta)
    if None not in base and None not in delta:
        test_accuracy(base, delta)
    test_sign_and_saturation()
    test_unmix()
    test_polygons()
    test_parent_rule()
    test_histogram()
    test_hist_saturation()
    test_memory_map()
    test_lane_independence()
    test_abort_predictor()

    print('%d passed, %d failed' % (results['passed'], results['failed']))
    sys.exit(1 if results['failed'] else 0)


if __name__ == '__main__':
    main()
