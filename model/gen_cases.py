#==============================================================
# gen_cases.py  Testbench case generator
#==============================================================
import argparse
import copy
import math
import os
import random
import sys

import sdu_model as sdu

SEED = 0x5D0C


#==============================================================
# Case output
#==============================================================
def write_case(folder, config, writes, events, lanes, event_gates=None):
    os.makedirs(folder, exist_ok=True)
    loaded, state = sdu.load_writes(writes, lanes)
    results = []
    for areas in events:
        params = sdu.lane_params(state, lanes, [a & 0xFFFFFF for a in areas])
        assert params == sdu.compute_params(config, [a & 0xFFFFFF for a in areas])
        gates = loaded if event_gates is None else event_gates(loaded, params)
        results.append(sdu.evaluate_params(gates, params))

    with open(os.path.join(folder, 'meta.hex'), 'w') as handle:
        handle.write('%x\n%x\n%x\n' % (len(writes), len(events), lanes))
    with open(os.path.join(folder, 'setup.hex'), 'w') as handle:
        handle.writelines('%04x%08x\n' % (address, data) for address, data in writes)
    with open(os.path.join(folder, 'events.hex'), 'w') as handle:
        handle.writelines('%08x\n' % word for areas in events for word in areas)
    with open(os.path.join(folder, 'expect.hex'), 'w') as handle:
        handle.writelines('%020x\n' % result.expect_word() for result in results)
    if event_gates is not None:
        with open(os.path.join(folder, 'params.hex'), 'w') as handle:
            handle.writelines('%04x\n' % (p & 0xFFFF) for result in results for p in result.params)
    return results


def random_event(rng):
    return [rng.getrandbits(32) for _ in range(sdu.DETECTORS)]


def summary(name, results, writes):
    gates = sum(sum(r.gate_pass) for r in results)
    enabled = len(results) * sdu.GATES
    regions = [sum(r.region >> b & 1 for r in results) for b in range(sdu.REGIONS)]
    counts = [sum(r.increments[h][0] for r in results) for h in range(sdu.HISTOGRAMS)]
    print('%-9s writes %4d  events %2d  gate passes %4d/%d (%.0f%%)  region bits %s  hist counts %s'
          % (name, len(writes), len(results), gates, enabled, 100.0 * gates / enabled, regions, counts))
    return gates / enabled, regions, counts


#==============================================================
# Workload case
#==============================================================
def random_polygon(rng, centre, radius, n):
    offset = rng.uniform(0, 2 * math.pi)
    angles = [offset + 2 * math.pi * (i + rng.uniform(-0.3, 0.3)) / n for i in range(n)]
    vertices = []
    for angle in angles:
        r = radius * rng.uniform(0.8, 1.3)
        x = int(centre[0] + r * math.cos(angle))
        y = int(centre[1] + r * math.sin(angle))
        vertices.append((max(-32768, min(32767, x)), max(-32768, min(32767, y))))
    return vertices + [(0, 0)] * (sdu.VERTICES - n)


def workload(rng, lanes, events_count=48):
    config = sdu.Config()
    events = [random_event(rng) for _ in range(events_count)]
    areas = [[a & 0xFFFFFF for a in event] for event in events]

    # matrix and cofactors
    for o in range(sdu.OUTPUTS):
        shift = rng.randint(0, 5)
        config.coefficients[o] = [rng.randint(-32768, 32767) >> shift for _ in range(sdu.DETECTORS)]
    reciprocals = set()
    for o in range(sdu.OUTPUTS):
        magnitudes = sorted(abs(sdu.unmix_one(a, config.coefficients[o])) for a in areas)
        target = 2.0 ** rng.uniform(1, 13)
        reciprocal = int(target * 65536 / max(magnitudes[len(magnitudes) // 2], 1))
        reciprocal = max(1, min(65535, reciprocal))
        while reciprocal in reciprocals:
            reciprocal += 1
        reciprocals.add(reciprocal)
        config.reciprocals[o] = reciprocal
    params = [sdu.compute_params(config, a) for a in areas]

    # gates around the event cloud
    for g in range(sdu.GATES):
        gate = config.gates[g]
        gate.xsel, gate.ysel = rng.sample(range(sdu.OUTPUTS), 2)
        points = [(p[gate.xsel], p[gate.ysel]) for p in params]
        centre = rng.choice(points)
        distances = sorted(math.dist(centre, point) for point in points)
        radius = distances[int(rng.uniform(0.6, 1.0) * (len(distances) - 1))] + 1
        gate.count = rng.randint(3, 8) - 1
        gate.vertices = random_polygon(rng, centre, radius, gate.count + 1)
        gate.enable = True
        if g in (1, 31, 63):
            gate.parent, gate.has_parent = g - 1, True
        elif g > 1 and rng.random() < 0.25:
            gate.parent, gate.has_parent = rng.randrange(g), True

    # one gate with a parent index above its own always fails
    config.gates[40].parent, config.gates[40].has_parent = 50, True

    results = [sdu.evaluate_params(config, p) for p in params]
    rates = [sum(r.gate_pass[g] for r in results) / len(results) for g in range(sdu.GATES)]
    varying = [g for g in range(sdu.GATES) if 0.2 <= rates[g] <= 0.8]
    config.sort_region = rng.sample(varying, sdu.REGIONS)
    counting = sorted(range(sdu.GATES), key=lambda g: -rates[g])[:16]
    for h, (param, gate) in enumerate(zip(rng.sample(range(sdu.OUTPUTS), sdu.HISTOGRAMS),
                                          rng.sample(counting, sdu.HISTOGRAMS))):
        config.hist[h] = sdu.HistConfig(param, gate, True)

    return config, sdu.spi_writes(config, lanes), events


#==============================================================
# Directed cases
#==============================================================
def directed_matrix(config, drivers, signs):
    # Each parameter follows one detector alone, because any other term would
    # move the small target values by thousands of steps on the arcsinh scale.
    for o, (detector, sign) in enumerate(zip(drivers, signs)):
        row = [0] * sdu.DETECTORS
        row[detector] = sign * 20000
        config.coefficients[o] = row
        config.reciprocals[o] = 200 + 56 * o


def place(rng, config, event, output, detector, low, high):
    """Set the driving detector so that parameter output lies in [low, high]."""
    def value(area):
        areas = [a & 0xFFFFFF for a in event]
        areas[detector] = area
        return sdu.compute_params(config, areas)[output]

    increasing = config.coefficients[output][detector] > 0

    def first(predicate):
        lo, hi = 0, 1 << 24
        while lo < hi:
            mid = (lo + hi) // 2
            if predicate(mid):
                hi = mid
            else:
                lo = mid + 1
        return lo

    if increasing:
        start = first(lambda a: value(a) >= low)
        stop = first(lambda a: value(a) > high) - 1
    else:
        start = first(lambda a: value(a) <= high)
        stop = first(lambda a: value(a) < low) - 1
    if start > stop:
        raise RuntimeError('parameter %d cannot reach [%d, %d]' % (output, low, high))
    event[detector] = (event[detector] & 0xFF000000) | rng.randint(start, stop)
    assert low <= value(event[detector] & 0xFFFFFF) <= high


def set_gate(config, g, points, xsel=0, ysel=1, parent=None):
    vertices = list(points) + [(0, 0)] * (sdu.VERTICES - len(points))
    config.gates[g] = sdu.Gate(xsel, ysel, parent or 0, parent is not None, len(points) - 1, True, vertices)


def parent_case(rng, lanes, events_count=16):
    config = sdu.Config()
    drivers = (5, 17)
    directed_matrix(config, drivers, (1, 1))

    # parents alternate between the two point clouds, children hold both
    set_gate(config, 0, ((1000, 1000), (6000, 1000), (6000, 6000), (1000, 6000)))
    set_gate(config, 1, ((-1000, 0), (12000, 0), (12000, 7000), (6500, 6500), (-1000, 7000)), parent=0)
    set_gate(config, 30, ((6500, 500), (11500, 500), (11500, 6500), (6500, 6500)))
    set_gate(config, 31, ((500, 0), (6500, 0), (6500, 11500), (3500, 11000), (500, 11500)),
             xsel=1, ysel=0, parent=30)
    set_gate(config, 62, ((1200, 800), (3500, 600), (6200, 900), (6400, 3500),
                          (6100, 6300), (3500, 6600), (800, 6200), (1100, 3500)))
    set_gate(config, 63, ((-3000, -3000), (15000, -3000), (15000, 9000), (-3000, 9000)), parent=62)
    config.sort_region = [1, 31, 63, 0]

    events = []
    for i in range(events_count):
        event = random_event(rng)
        if i % 2 == 0:
            place(rng, config, event, 0, drivers[0], 1500, 5500)
        else:
            place(rng, config, event, 0, drivers[0], 7000, 10500)
        place(rng, config, event, 1, drivers[1], 1500, 5500)
        events.append(event)
    writes = sdu.spi_writes(config, lanes, outputs=(0, 1), gates=(0, 1, 30, 31, 62, 63), hists=())
    return config, writes, events


def hist_case(rng, lanes, events_count=24):
    config = sdu.Config()
    drivers = (9, 44)
    directed_matrix(config, drivers, (1, -1))
    set_gate(config, 0, ((-20000, -20000), (20000, -20000), (20000, 20000), (-20000, 20000)))
    config.sort_region = [0, 0, 0, 0]
    config.hist[0] = sdu.HistConfig(0, 0, True)
    config.hist[1] = sdu.HistConfig(1, 0, True)

    # bins 0x90 and 0x74
    events = []
    for _ in range(events_count):
        event = random_event(rng)
        place(rng, config, event, 0, drivers[0], 0x1000, 0x10FF)
        place(rng, config, event, 1, drivers[1], -0x0C00, -0x0B01)
        events.append(event)
    writes = sdu.spi_writes(config, lanes, outputs=(0, 1), gates=(0,), hists=(0, 1))
    return config, writes, events


#==============================================================
# Saturating histogram bins
#==============================================================
# Every bank starts from the same preloaded image, and the run takes the
# events in four groups. The first six come at the rated interval, so
# their increments read the memory. In the next two groups two pilots are
# followed by a pair whose increments wait behind a chain of clears of the
# odd histograms and then meet in the bank one cycle apart (odd histograms
# off) or two cycles apart (on). The last two follow a clear of every
# histogram. counts.hex holds the bank image after each group.
SATURATE_BINS = {
    'limit':     (0x94, 0x6C),
    'neighbour': (0x95, 0x6B),
    'pilot':     (0x88, 0x78),
    'one_cycle': (0x9C, 0x64),
    'two_cycle': (0xA4, 0x5C),
}
SATURATE_EVENTS = ('limit', 'neighbour', 'limit', 'limit', 'neighbour', 'limit',
                   'pilot', 'pilot', 'one_cycle', 'one_cycle',
                   'pilot', 'pilot', 'two_cycle', 'two_cycle',
                   'limit', 'limit')
SATURATE_PRELOAD = {
    ('limit', 0):     0xFFFFFFFD,
    ('limit', 1):     0xFFFFFFFD,
    ('neighbour', 0): 0xFFFFFFF0,
    ('neighbour', 1): 0x7FFFFFFF,
    ('one_cycle', 0): 0xFFFFFFFE,
    ('two_cycle', 0): 0xFFFFFFFE,
    ('two_cycle', 1): 0xFFFFFFFF,
}

# first and last event, histograms counting, histograms cleared and the
# number of events before the clear
SATURATE_GROUPS = (
    (0,  6,  0xFF, 0x00, 0),
    (6,  10, 0x55, 0xAA, 2),
    (10, 14, 0xFF, 0xAA, 2),
    (14, 16, 0xFF, 0xFF, 0),
)


def bin_range(bin_index):
    low = (bin_index - 0x80) * 256
    return low, low + 255


def saturate_case(rng, lanes):
    config = sdu.Config()
    drivers = (9, 44)
    directed_matrix(config, drivers, (1, -1))
    set_gate(config, 0, ((-20000, -20000), (20000, -20000), (20000, 20000), (-20000, 20000)))
    config.sort_region = [0, 0, 0, 0]
    for h in range(sdu.HISTOGRAMS):
        config.hist[h] = sdu.HistConfig(h % 2, 0, True)

    events = []
    for kind in SATURATE_EVENTS:
        event = random_event(rng)
        for output, bin_index in enumerate(SATURATE_BINS[kind]):
            place(rng, config, event, output, drivers[output], *bin_range(bin_index))
        events.append(event)
    writes = sdu.spi_writes(config, lanes, outputs=(0, 1), gates=(0,), hists=range(sdu.HISTOGRAMS))
    return config, writes, events


def saturate_counts(folder, results):
    preload = [0] * (2 * sdu.BINS)
    for (kind, half), count in SATURATE_PRELOAD.items():
        preload[sdu.BINS * half + SATURATE_BINS[kind][half]] = count

    histograms = sdu.Histograms()
    histograms.load_bank(0, preload)
    images = []
    for first, last, counting, cleared, before in SATURATE_GROUPS:
        for i in range(first, last):
            if i == first + before:
                histograms.clear(cleared)
            histograms.count(results[i], counting)
        images.append(histograms.bank_words(0))

    with open(os.path.join(folder, 'preload.hex'), 'w') as handle:
        handle.writelines('%08x\n' % word for word in preload)
    with open(os.path.join(folder, 'counts.hex'), 'w') as handle:
        handle.writelines('%08x\n' % word for image in images for word in image)
    return preload, images


def saturate_failures(results, preload, images):
    failures = []
    for i, (kind, result) in enumerate(zip(SATURATE_EVENTS, results)):
        if result.increments != [(True, SATURATE_BINS[kind][h % 2]) for h in range(sdu.HISTOGRAMS)]:
            failures.append('saturate event %d leaves its bins' % i)

    # Each bin preloaded below the limit must be driven past it, where a
    # wrapping count would read small, and the neighbour must count on.
    for (kind, half), count in SATURATE_PRELOAD.items():
        word = sdu.BINS * half + SATURATE_BINS[kind][half]
        added = sum(1 for k in SATURATE_EVENTS[:SATURATE_GROUPS[-1][0]] if k == kind)
        reached = max(image[word] for image in images[:-1])
        if kind == 'neighbour':
            if reached != count + added:
                failures.append('saturate neighbour bin of half %d does not count' % half)
        elif count < sdu.COUNT_LIMIT and (count + added <= sdu.COUNT_LIMIT or reached != sdu.COUNT_LIMIT):
            failures.append('saturate %s bin of half %d does not reach the limit' % (kind, half))
    return failures


#==============================================================
# Arcsinh table sweep
#==============================================================
# Each output follows one of five detectors through an exact power-of-two
# scale, x = A x 2^s, so k = 8 e + t of the table moves by 8 s with the
# mantissa of A unchanged. Detectors 0 to 2 drive shifts -1 to 8, detector
# 3 shifts -1 to 7, and output 39 takes detector 4 with a scale just below
# 512, whose top areas drive x to its limit of 2^32 - 1.
SWEEP_DETECTORS = 5
SWEEP_CHAINS    = 4
SWEEP_LINKS     = 5
SWEEP_TRIANGLE  = ((-1, -1), (0, 1), (1, 0))


def sweep_scale(shift, negative):
    if shift == 8:
        return -32768, 32768
    coefficient = -16384 if negative else 16384
    return coefficient, 256 << shift if shift >= 0 else 128


def sweep_outputs():
    outputs = []
    for o in range(sdu.OUTPUTS - 1):
        group, rank = o % 4, o // 4
        outputs.append((group, rank - 1, rank % 2 == 1))
    return outputs


def sweep_area(rng, exponent, mantissa):
    step = 1 << (exponent - 3)
    return (1 << exponent) + mantissa * step + rng.randrange(step)


def sweep_points(config, params):
    """Gate vertices for one event: gate 5 r + i holds the one lattice point
    (P(10 r + 2 i), P(10 r + 2 i + 1)), and each chain of five ends in a
    region bit, so the region is 0xF exactly when all 40 parameters match."""
    gates = copy.deepcopy(config)
    for g in range(SWEEP_CHAINS * SWEEP_LINKS):
        x, y = params[2 * g], params[2 * g + 1]
        gates.gates[g].vertices = ([(x + dx, y + dy) for dx, dy in SWEEP_TRIANGLE]
                                   + [(0, 0)] * (sdu.VERTICES - len(SWEEP_TRIANGLE)))
    return gates


def sweep_case(rng, lanes):
    config = sdu.Config()
    for o, (group, shift, negative) in enumerate(sweep_outputs()):
        coefficient, reciprocal = sweep_scale(shift, negative)
        config.coefficients[o][group] = coefficient
        config.reciprocals[o] = reciprocal
    config.coefficients[39][4] = -32768
    config.reciprocals[39] = 65535

    # Every mantissa at exponents 4, 14 and 23 of the area, four a frame.
    # Detector 3 lacks shift 8, so it takes only exponent 14, whose e = 22
    # the exponent 23 areas also reach.
    top = [(23, t) for t in range(8)]
    low = [(4, t) for t in range(8)]
    mid = [(14, t) for t in range(8)]
    wide = top + low + mid[6:]
    frames = [[wide[3 * i + g] for g in range(3)] + [mid[i]] for i in range(6)]
    limit_area = (1 << 24) - 1

    events = []
    for i, frame in enumerate(frames):
        event = [rng.getrandbits(8) << 24 for _ in range(sdu.DETECTORS)]
        for d, (exponent, mantissa) in enumerate(frame):
            event[d] |= sweep_area(rng, exponent, mantissa)
        event[4] |= limit_area if i == 0 else rng.randrange(1 << 24)
        events.append(event)

    # x from 1 to 7, the table entries below e = 3
    event = [rng.getrandbits(8) << 24 for _ in range(sdu.DETECTORS)]
    for d, area in enumerate((2, 3, 10, 14, 1)):
        event[d] |= area
    events.append(event)

    for g in range(SWEEP_CHAINS * SWEEP_LINKS):
        parent = g - 1 if g % SWEEP_LINKS else None
        set_gate(config, g, SWEEP_TRIANGLE, xsel=2 * g, ysel=2 * g + 1, parent=parent)
    config.sort_region = [SWEEP_LINKS * r + SWEEP_LINKS - 1 for r in range(SWEEP_CHAINS)]

    # Only the words of detectors 0 to 4 and the cofactors are written, as
    # every other detector carries an area of 0.
    matrix = sdu.matrix_words(config, lanes)
    keep = [a for a in sorted(matrix) if (a - sdu.ADDR_MATRIX) % sdu.MEMORY_STRIDE >= sdu.COFACTOR_WORD
            or (a - sdu.ADDR_MATRIX) % 64 < SWEEP_DETECTORS]
    writes = [(a, matrix[a]) for a in keep]
    writes += [(sdu.ADDR_GATE_HDR + g, config.gates[g].header()) for g in range(SWEEP_CHAINS * SWEEP_LINKS)]
    writes.append((sdu.ADDR_SORT_REGION, config.region_word()))
    return config, writes, events


def table_entry(x):
    x = min(x, (1 << 32) - 1)
    e = x.bit_length() - 1
    return 8 * e + ((x << 11) >> (e + 8) & 0x7)


def sweep_failures(config, events):
    entries = set()
    limited = False
    for areas in events:
        for o in range(sdu.OUTPUTS):
            x = sdu.scale_input(sdu.unmix_one(areas, config.coefficients[o]), config.reciprocals[o])
            limited |= x == (1 << 32) - 1
            if x:
                entries.add(table_entry(x))
    reachable = {table_entry(x) for x in range(1, 8)} | set(range(24, 256))
    failures = []
    if entries != reachable:
        failures.append('sweep misses table entries %s' % sorted(reachable - entries))
    if not limited:
        failures.append('sweep does not reach the limit of x')
    return failures


#==============================================================
# Main
#==============================================================
def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases.')
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--lanes', type=int, default=6, choices=(6, 7, 8))
    args = parser.parse_args()

    failures = []
    for name, build in (('workload', workload), ('parent', parent_case), ('hist', hist_case),
                        ('sweep', sweep_case), ('saturate', saturate_case)):
        rng = random.Random('%s-%d' % (name, SEED))
        config, writes, events = build(rng, args.lanes)
        points = sweep_points if name == 'sweep' else None
        results = write_case(os.path.join(args.out, name), config, writes, events, args.lanes, points)
        share, regions, counts = summary(name, results, writes)

        if name == 'workload':
            if not 0.2 <= share <= 0.8:
                failures.append('workload gate share %.2f' % share)
            if any(r in (0, len(results)) for r in regions) or min(counts) == 0:
                failures.append('workload region bits or histograms do not vary')
        if name == 'parent':
            for i, r in enumerate(results):
                children = [sdu.inside(config.gates[g].vertices, config.gates[g].count + 1,
                                       r.params[config.gates[g].xsel], r.params[config.gates[g].ysel])
                            for g in (1, 31, 63)]
                if r.gate_pass[0] != (i % 2 == 0) or r.gate_pass[30] != (i % 2 == 1) or not all(children):
                    failures.append('parent case point misplaced at event %d' % i)
        if name == 'hist':
            bins = {(r.increments[0], r.increments[1]) for r in results}
            if bins != {((True, 0x90), (True, 0x74))}:
                failures.append('hist events leave the target bins')

        if name == 'saturate':
            preload, images = saturate_counts(os.path.join(args.out, name), results)
            failures += saturate_failures(results, preload, images)

        if name == 'sweep':
            failures += sweep_failures(config, events)
            if any(r.region != 0xF for r in results):
                failures.append('sweep gates do not pass their own event')
            for r in results:
                for o in range(sdu.OUTPUTS):
                    for step in (-1, 1):
                        moved = list(r.params)
                        moved[o] += step
                        if sdu.evaluate_params(sweep_points(config, r.params), moved).region == 0xF:
                            failures.append('sweep gates pass parameter %d moved by %d' % (o, step))

    if failures:
        sys.exit('case generation failed: ' + '; '.join(failures))


if __name__ == '__main__':
    main()
