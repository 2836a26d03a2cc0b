#!/usr/bin/env python3
import argparse
import collections
import math
import random
import sys

# GEOMETRY
PITCH = 510
HALF_PITCH = 255
LAYER_HEIGHT = 442
HALF_HEIGHT = 221
CENTRE_PLANE = 663
LAYERS = 4
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

# PIPELINE AND LIMITS
SLOTS = 24
ENGINES = 4
ENGINE_SPACING = 24
QUEUE_DEPTH = 8
ROAD = 2
TIME_OUT = 4
INPUT_LATENCY = 3
SEGMENT_LATENCY = 90
RESIDUAL_CUT = 24
DROP_LIMIT = 0xFFFF
COUNT_LIMIT = 31


def sign(value):
    return (value > 0) - (value < 0)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def layer_u(layer):
    return 2 * layer - 3


def layer_z(layer):
    return LAYER_HEIGHT * layer


def local_x(layer, tube, base_tube):
    return PITCH * (tube - base_tube) + HALF_PITCH * (layer & 1)


# R-T TABLE
def rt_radius(time):
    # Exact integer form of min(255, floor(255 sqrt(time / 1000) + 1/2)).
    radius = 0
    while radius < 255 and 1000 * (2 * radius + 1) ** 2 <= 260100 * time:
        radius += 1
    return radius


RT_TABLE = [rt_radius(time) for time in range(1024)]


# CONSTANT TABLES
def bin_centre(slope_bin):
    return 8 * slope_bin - 1020


def rounded_sqrt(value):
    root = math.isqrt(value)
    return root + 1 if value > root * root + root else root


def rounded_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


K_TABLE = [rounded_sqrt(1024 * 1024 + bin_centre(b) ** 2) for b in range(256)]

RECIP_TABLE = [0] + [rounded_ratio(65536, n) for n in range(1, 32)]


def fit_entry(states):
    weights = [0, 1, 2]
    total = sum(weights[states[l]] for l in range(LAYERS))
    moment = sum(weights[states[l]] * layer_u(l) for l in range(LAYERS))
    square = sum(weights[states[l]] * layer_u(l) ** 2 for l in range(LAYERS))
    determinant = total * square - moment * moment
    inverse = rounded_ratio(1 << 18, determinant) if determinant > 0 else 0
    return total, moment, square, inverse


def fit_index(states):
    return sum(states[l] * 3 ** l for l in range(LAYERS))


FIT_TABLE = [fit_entry([index // 3 ** l % 3 for l in range(LAYERS)]) for index in range(81)]


# WINDOW
class Window:
    def __init__(self, mask, bx, tubes, radii):
        assert 0 < mask <= 0xF and 0 <= bx <= 0xFFF
        assert all(0 <= value <= 255 for value in list(tubes) + list(radii))
        self.mask = mask
        self.bx = bx
        self.tubes = list(tubes)
        self.radii = list(radii)

    def layers(self):
        return [l for l in range(LAYERS) if self.mask >> l & 1]

    def base_tube(self):
        return self.tubes[self.layers()[0]]

    def hit_count(self):
        return len(self.layers())

    def word(self):
        tubes = 0
        radii = 0
        for l in range(LAYERS):
            tubes |= (self.tubes[l] & 0xFF) << (8 * l)
            radii |= (self.radii[l] & 0xFF) << (8 * l)
        return self.mask << 76 | self.bx << 64 | tubes << 32 | radii

    @classmethod
    def from_word(cls, word):
        mask = word >> 76 & 0xF
        bx = word >> 64 & 0xFFF
        tubes = [word >> (32 + 8 * l) & 0xFF for l in range(LAYERS)]
        radii = [word >> (8 * l) & 0xFF for l in range(LAYERS)]
        return cls(mask, bx, tubes, radii)

    def __repr__(self):
        return "Window(mask=%x, bx=%d, tubes=%s, radii=%s)" % (
            self.mask, self.bx, self.tubes, self.radii)


# TANGENT UNIT
def tangent(layer_a, x_a, radius_a, layer_b, x_b, radius_b, index):
    outer = index < 2
    root_sign = 1 if index % 2 == 0 else -1
    d = x_b - x_a
    h = layer_z(layer_b) - layer_z(layer_a)
    r = radius_b - radius_a if outer else radius_b + radius_a
    discriminant = d * d + h * h - r * r
    if discriminant < 0:
        return None
    root = math.isqrt(discriminant)

    if root_sign * d * r < 0:
        numerator = d * d - r * r
        denominator = d * h - root_sign * r * root
    else:
        numerator = d * h + root_sign * r * root
        denominator = h * h - r * r
    if denominator == 0:
        return None
    if abs(numerator) >= abs(denominator):
        return None

    slope = sign(numerator * denominator) * (1024 * abs(numerator) // abs(denominator))
    slope_bin = (slope + 1024) >> 3

    if outer:
        side = -root_sign
    elif h > r:
        side = root_sign
    else:
        side = -sign(d)
    intercept = (x_a
                 - ((slope * HALF_HEIGHT * layer_u(layer_a)) >> 10)
                 - side * ((radius_a * K_TABLE[slope_bin]) >> 10))
    return slope_bin, intercept


def slot_votes(window):
    base = window.base_tube()
    votes = []
    for slot in range(SLOTS):
        layer_a, layer_b = PAIRS[slot >> 2]
        if not (window.mask >> layer_a & 1 and window.mask >> layer_b & 1):
            votes.append(None)
            continue
        votes.append(tangent(
            layer_a, local_x(layer_a, window.tubes[layer_a], base), window.radii[layer_a],
            layer_b, local_x(layer_b, window.tubes[layer_b], base), window.radii[layer_b],
            slot & 3))
    return votes


# VOTE UNIT
def best_bin(votes):
    counts = collections.defaultdict(int)
    sums = collections.defaultdict(int)
    best = (0, 0, 0)
    for vote in votes:
        if vote is None:
            continue
        slope_bin, intercept = vote
        counts[slope_bin] = min(COUNT_LIMIT, counts[slope_bin] + 1)
        sums[slope_bin] = wrap(sums[slope_bin] + intercept, 24)
        if counts[slope_bin] > best[0]:
            best = (counts[slope_bin], slope_bin, sums[slope_bin])
    return best


# LINE FIT
def solve(hits):
    states = [0] * LAYERS
    for layer, _, weight in hits:
        states[layer] = weight
    total, moment, square, inverse = FIT_TABLE[fit_index(states)]
    sum_x = sum(weight * x for _, x, weight in hits)
    sum_ux = sum(weight * layer_u(layer) * x for layer, x, weight in hits)
    numerator_a = square * sum_x - moment * sum_ux
    numerator_b = total * sum_ux - moment * sum_x
    return (numerator_a * inverse) >> 18, (numerator_b * inverse) >> 14


def line_fit(window, best):
    count, slope_bin, intercept_sum = best
    if count < 2:
        return None
    seed_slope = bin_centre(slope_bin)
    seed_intercept = (intercept_sum * RECIP_TABLE[count]) >> 16
    base = window.base_tube()

    hits = []
    for layer in window.layers():
        tube_x = local_x(layer, window.tubes[layer], base)
        radius = window.radii[layer]
        seed_x = seed_intercept + ((seed_slope * HALF_HEIGHT * layer_u(layer)) >> 10)
        offset = (radius * K_TABLE[slope_bin]) >> 10
        x = tube_x + offset if seed_x >= tube_x else tube_x - offset
        weight = 2 if radius >= 16 else 1
        hits.append((layer, x, weight))

    intercept, slope = solve(hits)
    rejected = 0
    if len(hits) >= 3:
        residuals = [abs(x - intercept - ((slope * layer_u(layer)) >> 4)) for layer, x, _ in hits]
        worst = max(residuals)
        if worst > RESIDUAL_CUT:
            del hits[residuals.index(worst)]
            intercept, slope = solve(hits)
            rejected = 1

    position = (PITCH * base + intercept) & 0xFFFFF
    slope_code = clamp((slope * 4745) >> 14, -2048, 2047) & 0xFFF
    quality = rejected << 3 | len(hits)
    return position << 28 | slope_code << 16 | quality << 12 | window.bx


class EngineResult:
    def __init__(self, window):
        self.window = window
        self.votes = slot_votes(window)
        self.best = best_bin(self.votes)
        self.segment = line_fit(window, self.best)


def run_engine(window):
    return EngineResult(window)


# HIT WORDS
def hit_word(layer, tube, drift, bx):
    return layer << 30 | tube << 22 | drift << 12 | bx


def split_hit(word):
    return word >> 30 & 3, word >> 22 & 0xFF, word >> 12 & 0x3FF, word & 0xFFF


# TOP
class OpenWindow:
    def __init__(self, layer, tube, radius, bx, cycle):
        self.bx = bx
        self.anchor = tube
        self.mask = 0
        self.tubes = [0] * LAYERS
        self.radii = [0] * LAYERS
        self.last = cycle
        self.add(layer, tube, radius, cycle)

    def add(self, layer, tube, radius, cycle):
        self.mask |= 1 << layer
        self.tubes[layer] = tube
        self.radii[layer] = radius
        self.last = cycle

    def accepts(self, layer, tube, bx):
        return bx == self.bx and not self.mask >> layer & 1 and abs(tube - self.anchor) <= ROAD

    def full(self):
        return self.mask == 0xF

    def closed(self):
        return Window(self.mask, self.bx, self.tubes, self.radii)


class Dispatch:
    def __init__(self, cycle, engine, window):
        self.cycle = cycle
        self.engine = engine
        self.window = window
        self.result = run_engine(window)


class Top:
    def __init__(self):
        self.cycle = 0
        self.open = None
        self.output = None
        self.queue = collections.deque()
        self.drops = 0
        self.dropped = []
        self.emitted = 0
        self.next_engine = 0
        self.last_dispatch = [None] * ENGINES
        self.dispatches = []

    def close(self, emitting):
        window = self.open
        self.open = None
        if window.mask.bit_count() >= 3:
            emitting.append(window.closed())

    def step(self, hits):
        cycle = self.cycle
        occupancy = len(self.queue)

        engine = self.next_engine
        last = self.last_dispatch[engine]
        if occupancy and (last is None or cycle + 1 - last >= ENGINE_SPACING):
            window = self.queue.popleft()
            self.dispatches.append(Dispatch(cycle + 1, engine, window))
            self.last_dispatch[engine] = cycle + 1
            self.next_engine = (engine + 1) % ENGINES

        if self.output is not None:
            if occupancy >= QUEUE_DEPTH:
                self.drops = min(DROP_LIMIT, self.drops + 1)
                self.dropped.append(self.output)
            else:
                self.queue.append(self.output)
            self.output = None

        emitting = []
        for word in hits:
            layer, tube, drift, bx = split_hit(word)
            radius = RT_TABLE[drift]
            if self.open is None:
                self.open = OpenWindow(layer, tube, radius, bx, cycle)
            elif self.open.accepts(layer, tube, bx):
                self.open.add(layer, tube, radius, cycle)
                if self.open.full():
                    self.close(emitting)
            else:
                self.close(emitting)
                self.open = OpenWindow(layer, tube, radius, bx, cycle)
        if self.open is not None and cycle - self.open.last >= TIME_OUT:
            self.close(emitting)

        assert len(emitting) <= 1, "two windows emitted in cycle %d" % cycle
        if emitting:
            self.output = emitting[0]
            self.emitted += 1
        self.cycle += 1

    def idle(self):
        return self.open is None and self.output is None and not self.queue

    def segments(self):
        return [d.result.segment for d in self.dispatches if d.result.segment is not None]

    def last_segment_cycle(self):
        cycles = [d.cycle for d in self.dispatches if d.result.segment is not None]
        return max(cycles) + SEGMENT_LATENCY if cycles else 0


def run_top(cycles):
    top = Top()
    for hits in cycles:
        top.step(hits)
    while not top.idle():
        top.step([])
    return top


# VECTOR FILES
END_LINE = "F" * 20


def hex_line(value):
    return "%020X" % value


def read_hex(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            if text.upper() == END_LINE:
                break
            lines.append(int(text, 16))
    return lines


def vote_word(vote):
    if vote is None:
        return 0
    slope_bin, intercept = vote
    return 1 << 24 | slope_bin << 16 | (intercept & 0xFFFF)


def best_word(best):
    count, slope_bin, intercept_sum = best
    return count << 32 | slope_bin << 24 | (intercept_sum & 0xFFFFFF)


def segment_word(segment):
    return 0 if segment is None else 1 << 48 | segment


def engine_lines(result):
    lines = [result.window.word()]
    lines += [vote_word(vote) for vote in result.votes]
    lines.append(best_word(result.best))
    lines.append(segment_word(result.segment))
    return lines


def hits_line(hits, end=False):
    value = 0
    for lane, word in enumerate(hits):
        if word is not None:
            value |= 1 << (64 + lane) | word << (32 * lane)
    if end:
        value |= 1 << 68
    return value


def cycles_from_hits_file(path):
    cycles = []
    for value in read_hex(path):
        hits = [value >> (32 * lane) & 0xFFFFFFFF for lane in range(2) if value >> (64 + lane) & 1]
        cycles.append(hits)
        if value >> 68 & 1:
            break
    return cycles


def expect_lines(top):
    segments = top.segments()
    lines = list(segments)
    lines.append(1 << 79 | len(segments) << 32 | top.drops)
    return lines


# CHECKS OF FILES
def check_engine_file(path):
    lines = read_hex(path)
    assert len(lines) % 27 == 0, "%s: %d lines is not a whole number of windows" % (path, len(lines))
    for start in range(0, len(lines), 27):
        window = Window.from_word(lines[start])
        expected = engine_lines(run_engine(window))
        for offset, (seen, wanted) in enumerate(zip(lines[start:start + 27], expected)):
            assert seen == wanted, "%s: window %d line %d is %X, model gives %X" % (
                path, start // 27, offset, seen, wanted)
    return len(lines) // 27


def check_top_files(hits_path, expect_path):
    top = run_top(cycles_from_hits_file(hits_path))
    expected = expect_lines(top)
    seen = read_hex(expect_path)
    assert seen == expected, "%s: expected lines differ from the model" % expect_path
    return top


# SELF-TEST
def ideal_window(slope, position, bx=0, layers=(0, 1, 2, 3)):
    # Radii are rounded from the exact distances so the window stands for a perfect chamber.
    mask = 0
    tubes = [0] * LAYERS
    radii = [0] * LAYERS
    for layer in layers:
        x = position + slope * (layer_z(layer) - CENTRE_PLANE)
        tube = round((x - HALF_PITCH * (layer & 1)) / PITCH)
        distance = abs(x - PITCH * tube - HALF_PITCH * (layer & 1)) / math.hypot(1, slope)
        mask |= 1 << layer
        tubes[layer] = tube
        radii[layer] = min(255, round(distance))
    return Window(mask, bx, tubes, radii)


def unpack_segment(segment):
    return (wrap(segment >> 28, 20), wrap(segment >> 16 & 0xFFF, 12),
            segment >> 12 & 0xF, segment & 0xFFF)


def distance_to_line(slope, offset, z, x):
    return abs(x - slope * z - offset) / math.hypot(1, slope)


def reference_fit(window, best, quality):
    count, slope_bin, intercept_sum = best
    seed_intercept = (intercept_sum * RECIP_TABLE[count]) >> 16
    base = window.base_tube()
    points = []
    for layer in window.layers():
        tube_x = local_x(layer, window.tubes[layer], base)
        seed_x = seed_intercept + ((bin_centre(slope_bin) * HALF_HEIGHT * layer_u(layer)) >> 10)
        radius = window.radii[layer]
        offset = (radius * K_TABLE[slope_bin]) >> 10
        x = tube_x + offset if seed_x >= tube_x else tube_x - offset
        points.append((layer_u(layer), x, 2 if radius >= 16 else 1))

    def least_squares(points):
        total = sum(w for _, _, w in points)
        mean_u = sum(w * u for u, _, w in points) / total
        mean_x = sum(w * x for _, x, w in points) / total
        slope = (sum(w * (u - mean_u) * (x - mean_x) for u, x, w in points)
                 / sum(w * (u - mean_u) ** 2 for u, _, w in points))
        return mean_x - slope * mean_u, slope

    # Hits whose residuals lie within 2 LSB of the largest may be dropped either way by the rounding.
    candidates = [points]
    if quality >> 3:
        intercept, slope = least_squares(points)
        residuals = [abs(x - intercept - slope * u) for u, x, _ in points]
        candidates = [points[:index] + points[index + 1:]
                      for index, residual in enumerate(residuals) if residual >= max(residuals) - 2]
    results = []
    for chosen in candidates:
        intercept, slope = least_squares(chosen)
        results.append((PITCH * base + intercept, slope * 1024 / HALF_HEIGHT))
    return results


def selftest():
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # tables
    expect(RT_TABLE[0] == 0 and RT_TABLE[1000] == 255 and RT_TABLE[1023] == 255, "r-t table ends")
    expect(all(a <= b for a, b in zip(RT_TABLE, RT_TABLE[1:])), "r-t table not monotonic")
    for time in range(1024):
        wanted = min(255, math.floor(255 * math.sqrt(time / 1000) + 0.5))
        expect(RT_TABLE[time] == wanted, "r-t table at %d" % time)
    expect(K_TABLE[128] == 1024 and K_TABLE[0] == 1445 and K_TABLE[255] == 1445, "K table ends")
    expect(RECIP_TABLE[2] == 32768 and RECIP_TABLE[3] == 21845, "reciprocal table")
    expect(FIT_TABLE[fit_index([2, 2, 2, 2])] == (8, 0, 40, 819), "fit table, four heavy hits")

    # perpendicular track
    window = Window(0xF, 5, [40, 40, 40, 40], [100, 155, 100, 155])
    result = run_engine(window)
    position, slope, quality, bx = unpack_segment(result.segment)
    expect(abs(position - (510 * 40 + 100)) <= 1 and (slope, quality, bx) == (0, 4, 5),
           "perpendicular track gives %s" % ((position, slope, quality, bx),))
    expect(result.votes[4][0] == result.votes[5][0] == 128,
           "outer tangents of a perpendicular pair with equal radii")

    # straight tracks against a double precision fit of the same points
    generator = random.Random(7)
    worst = 0
    for _ in range(500):
        slope = generator.uniform(-0.7, 0.7)
        position = generator.uniform(510 * 20, 510 * 200)
        window = ideal_window(slope, position)
        if max(window.tubes) - min(window.tubes) > 2 * ROAD:
            continue
        result = run_engine(window)
        if result.segment is None:
            failures.append("no segment for slope %.4f" % slope)
            continue
        fitted_position, fitted_slope, quality, _ = unpack_segment(result.segment)
        references = reference_fit(window, result.best, quality)
        error = min(max(abs(fitted_slope - slope_reference), abs(fitted_position - position_reference))
                    for position_reference, slope_reference in references)
        worst = max(worst, error)
        expect(error <= 1.5, "%s fitted as %d, %d/1024" % (window, fitted_position, fitted_slope))

    # tangents touch both circles
    for _ in range(2000):
        layer_a, layer_b = PAIRS[generator.randrange(6)]
        x_a = local_x(layer_a, 0, 0)
        x_b = local_x(layer_b, generator.randint(-4, 4), 0)
        radius_a = generator.randint(0, 255)
        radius_b = generator.randint(0, 255)
        for index in range(4):
            vote = tangent(layer_a, x_a, radius_a, layer_b, x_b, radius_b, index)
            if vote is None:
                continue
            slope = (bin_centre(vote[0])) / 1024
            offset = vote[1] - slope * CENTRE_PLANE
            for z, x, radius in ((layer_z(layer_a), x_a, radius_a), (layer_z(layer_b), x_b, radius_b)):
                miss = abs(distance_to_line(slope, offset, z, x) - radius)
                # The bin centre is up to 4/1024 off the true slope, which moves the line by at most this much.
                allowed = 4 / 1024 * abs(z - CENTRE_PLANE) + 3 + 4 / 1024 * abs(x_b - x_a)
                expect(miss <= allowed, "tangent %d of %s misses a circle by %.1f" % (
                    index, (layer_a, layer_b, x_b - x_a, radius_a, radius_b), miss))

    # window builder
    def words(*hits):
        return [hit_word(*hit) for hit in hits]

    top = run_top([words((0, 10, 400, 1), (1, 10, 400, 1)), words((2, 11, 400, 1), (3, 10, 400, 1))])
    expect(top.emitted == 1 and len(top.dispatches) == 1 and top.dispatches[0].window.mask == 0xF,
           "four hits make one window")
    top = run_top([words((0, 10, 400, 1)), [], [], [], [], words((1, 10, 400, 1), (2, 10, 400, 1))])
    expect(top.emitted == 0, "time-out after four idle cycles")
    top = run_top([words((0, 10, 400, 1)), [], [], [], words((1, 10, 400, 1), (2, 10, 400, 1))])
    expect(top.emitted == 1 and top.dispatches[0].window.mask == 7, "join on the fourth cycle")
    top = run_top([words((0, 10, 400, 1), (1, 12, 400, 1)), words((2, 8, 400, 1), (3, 10, 400, 1))])
    expect(top.emitted == 1 and top.dispatches[0].window.mask == 0xF, "hits at the road's edges join")
    top = run_top([words((0, 10, 400, 1), (1, 10, 400, 1)), words((2, 10, 400, 1), (3, 13, 400, 1))])
    expect(top.emitted == 1 and top.dispatches[0].window.mask == 7, "a hit off the road closes the window")
    top = run_top([words((0, 10, 400, 1), (1, 10, 400, 2)), words((2, 10, 400, 1), (3, 10, 400, 1))])
    expect(top.emitted == 0, "bunch crossing splits a window")

    # queue and dispatcher
    burst = []
    for index in range(40):
        burst.append(words((0, 10, 400, index), (1, 10, 400, index)))
        burst.append(words((2, 10, 400, index), (3, 10, 400, index)))
    top = run_top(burst)
    cycles = [d.cycle for d in top.dispatches]
    expect(top.emitted == 40 and top.drops + len(top.dispatches) == 40, "burst bookkeeping")
    expect(all(b - a >= ENGINE_SPACING for a, b in zip(cycles, cycles[4:])), "engine spacing")
    expect(top.drops > 0, "burst at one window per two cycles drops windows")

    print("selftest: %d checks failed, worst fit error %.2f LSB" % (len(failures), worst))
    for message in failures[:20]:
        print("  " + message)
    return not failures


# RESOLUTION
def resolution(tracks):
    generator = random.Random(11)
    bands = collections.defaultdict(collections.Counter)
    limits = (4, 16, 64)
    for _ in range(tracks):
        slope = generator.uniform(-1, 1)
        window = ideal_window(slope, generator.uniform(510 * 20, 510 * 200))
        if max(window.tubes) - min(window.tubes) > 2 * ROAD:
            continue
        band = min(4, int(abs(slope) * 5))
        segment = run_engine(window).segment
        if segment is None:
            bands[band]["none"] += 1
            continue
        _, fitted_slope, quality, _ = unpack_segment(segment)
        error = abs(fitted_slope - 1024 * slope)
        bands[band][next((limit for limit in limits if error <= limit), "more")] += 1
        bands[band]["rejected"] += quality >> 3
        bands[band]["tracks"] += 1

    print("|slope|    tracks  <=4/1024  <=16/1024  <=64/1024  more  rejected  none")
    for band in sorted(bands):
        counts = bands[band]
        print("%.1f-%.1f  %7d  %8d  %9d  %9d  %4d  %8d  %4d" % (
            band / 5, (band + 1) / 5, counts["tracks"], counts[4], counts[16], counts[64],
            counts["more"], counts["rejected"], counts["none"]))


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--resolution", type=int, metavar="TRACKS", default=0)
    parser.add_argument("--engine", metavar="FILE", nargs="*", default=[])
    parser.add_argument("--top", metavar="NAME", nargs="*", default=[],
                        help="path prefix of a top case, such as tests/cases/top_rate")
    options = parser.parse_args()

    passed = True
    if options.selftest:
        passed = selftest()
    if options.resolution:
        resolution(options.resolution)
    for path in options.engine:
        print("%s: %d windows agree with the model" % (path, check_engine_file(path)))
    for prefix in options.top:
        top = check_top_files(prefix + "_hits.hex", prefix + "_expect.hex")
        print("%s: %d windows, %d dropped, %d segments agree with the model" % (
            prefix, top.emitted, top.drops, len(top.segments())))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
