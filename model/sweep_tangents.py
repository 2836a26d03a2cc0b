#!/usr/bin/env python3
import argparse
import random
import sys

import numpy

import segment_model as model

RADII = numpy.arange(256, dtype=numpy.int64)
RADIUS_A, RADIUS_B = [grid.ravel() for grid in numpy.meshgrid(RADII, RADII, indexing="ij")]
K_TABLE = numpy.array(model.K_TABLE, dtype=numpy.int64)
CONJUGATE_RULE = "spec"


# INTEGER TANGENTS
def integer_tangents(d, h, u_a, index):
    outer = index < 2
    root_sign = 1 if index % 2 == 0 else -1
    r = RADIUS_B - RADIUS_A if outer else RADIUS_B + RADIUS_A
    discriminant = d * d + h * h - r * r
    present = discriminant >= 0

    root = numpy.floor(numpy.sqrt(numpy.maximum(discriminant, 0))).astype(numpy.int64)
    root = numpy.where((root + 1) ** 2 <= discriminant, root + 1, root)
    root = numpy.where(root * root > numpy.maximum(discriminant, 0), root - 1, root)

    if CONJUGATE_RULE == "without-r":
        conjugate = numpy.full(r.shape, root_sign * d < 0)
    else:
        conjugate = root_sign * d * r < 0
    numerator = numpy.where(conjugate, d * d - r * r, d * h + root_sign * r * root)
    denominator = numpy.where(conjugate, d * h - root_sign * r * root, h * h - r * r)
    vote = present & (denominator != 0) & (numpy.abs(numerator) < numpy.abs(denominator))

    safe = numpy.where(denominator == 0, 1, denominator)
    slope = numpy.sign(numerator) * numpy.sign(safe) * (1024 * numpy.abs(numerator) // numpy.abs(safe))
    slope = numpy.where(vote, slope, 0)
    slope_bin = (slope + 1024) >> 3

    if outer:
        side = numpy.full_like(r, -root_sign)
    else:
        side = numpy.where(h > r, root_sign, -numpy.sign(d))
    intercept = (-((slope * model.HALF_HEIGHT * u_a) >> 10)
                 - side * ((RADIUS_A * K_TABLE[slope_bin]) >> 10))
    return vote, slope, slope_bin, intercept, side


# GEOMETRIC TANGENTS
def geometric_tangents(d, h, u_a, outer, side):
    # Solve for the direction angle of each line x = m z + c that leaves circle a on side side
    # and circle b on side side_b, where a point's side is the sign of x - m z - c.
    side_b = side if outer else -side
    offset = side_b * RADIUS_B - side * RADIUS_A
    length = numpy.hypot(d, h)
    base = numpy.arctan2(h, d)
    ratio = offset / length
    exists = numpy.abs(ratio) <= 1
    spread = numpy.arccos(numpy.clip(ratio, -1, 1))

    candidates = []
    for angle in (-base + spread, -base - spread):
        angle = numpy.mod(angle + numpy.pi, 2 * numpy.pi) - numpy.pi
        usable = exists & (numpy.abs(angle) < numpy.pi / 2)
        cosine = numpy.cos(angle)
        slope = numpy.tan(angle)
        intercept = -slope * model.HALF_HEIGHT * u_a - side * RADIUS_A / cosine
        candidates.append((usable, slope, intercept))
    return candidates


# SWEEP
ERROR_LIMITS = (1, 2, 4, 8)


class Tally:
    def __init__(self, name):
        self.name = name
        self.cases = 0
        self.votes = 0
        self.reference = 0
        self.bin_error = 0
        self.slope_error = 0.0
        self.bins_moved = 0
        self.error_counts = [0] * len(ERROR_LIMITS)
        self.drop_examples = []
        self.intercept_error = 0.0
        self.dropped_edge = 0
        self.dropped_other = 0
        self.extra_edge = 0
        self.extra_other = 0
        self.unmatched = 0
        self.doubled = 0
        self.worst = None

    def add(self, label, d, h, u_a):
        lines = []
        for outer in (True, False):
            for side in (1, -1):
                sides = numpy.full_like(RADIUS_A, side)
                for usable, slope, intercept in geometric_tangents(d, h, u_a, outer, sides):
                    lines.append((outer, side, usable, slope, intercept))
        in_range = [usable & (numpy.abs(slope) < 1) for _, _, usable, slope, _ in lines]
        matched = [numpy.zeros_like(usable) for usable in in_range]
        for outer in (True, False):
            group = [n for n, line in enumerate(lines) if line[0] == outer]
            first, second, third, fourth = group
            self.doubled += int((in_range[first] & in_range[second]).sum())
            self.doubled += int((in_range[third] & in_range[fourth]).sum())

        for index in range(4):
            vote, slope, slope_bin, intercept, side = integer_tangents(d, h, u_a, index)
            outer = index < 2
            self.cases += vote.size
            self.votes += int(vote.sum())

            # nearest tangent on the slot's side
            distance = []
            for line_outer, line_side, usable, line_slope, _ in lines:
                fits = usable & (line_side == side) if line_outer == outer else numpy.zeros_like(usable)
                distance.append(numpy.where(fits, numpy.abs(line_slope * 1024 - slope), numpy.inf))
            distance = numpy.array(distance)
            nearest = distance.argmin(axis=0)
            found = vote & numpy.isfinite(distance.min(axis=0))
            self.unmatched += int((vote & ~found).sum())
            true_slope = numpy.choose(nearest, [line[3] for line in lines])
            true_intercept = numpy.choose(nearest, [line[4] for line in lines])
            for n in range(len(lines)):
                matched[n] |= found & (nearest == n)

            true_code = numpy.trunc(numpy.clip(true_slope, -1, 1) * 1024)
            true_bin = (numpy.clip(true_code, -1023, 1023).astype(numpy.int64) + 1024) >> 3
            slope_error = numpy.where(found, numpy.abs(slope - true_slope * 1024), 0)
            bin_error = numpy.where(found, numpy.abs(slope_bin - true_bin), 0)
            intercept_error = numpy.where(found, numpy.abs(intercept - true_intercept), 0)
            self.bins_moved += int((bin_error > 0).sum())
            for n, limit in enumerate(ERROR_LIMITS):
                self.error_counts[n] += int((found & (slope_error > limit)).sum())
            if slope_error.max() > self.slope_error:
                where = int(slope_error.argmax())
                self.worst = (label, d, h, index, int(RADIUS_A[where]), int(RADIUS_B[where]),
                              int(slope[where]), float(true_slope[where] * 1024))
            self.slope_error = max(self.slope_error, float(slope_error.max()))
            self.bin_error = max(self.bin_error, int(bin_error.max()))
            self.intercept_error = max(self.intercept_error, float(intercept_error.max()))
            outside = found & (numpy.abs(true_slope) >= 1)
            self.extra_edge += int((outside & (numpy.abs(true_slope) < 1 + 2 / 1024)).sum())
            self.extra_other += int((outside & (numpy.abs(true_slope) >= 1 + 2 / 1024)).sum())

        for n, (_, _, _, slope, _) in enumerate(lines):
            dropped = in_range[n] & ~matched[n]
            self.reference += int(in_range[n].sum())
            edge = numpy.abs(slope) >= 1 - 2 / 1024
            self.dropped_edge += int((dropped & edge).sum())
            self.dropped_other += int((dropped & ~edge).sum())
            for where in numpy.flatnonzero(dropped & ~edge)[:4]:
                self.drop_examples.append((label, d, h, int(RADIUS_A[where]), int(RADIUS_B[where]),
                                           "outer" if lines[n][0] else "inner", lines[n][1], float(slope[where] * 1024)))

    def report(self):
        print("%s" % self.name)
        print("  tangents swept                      %d" % self.cases)
        print("  integer votes                       %d" % self.votes)
        print("  double precision in range           %d" % self.reference)
        print("  worst slope error                   %.2f/1024 (%.3f bins)" % (
            self.slope_error, self.slope_error / 8))
        print("  worst bin difference                %d" % self.bin_error)
        for limit, count in zip(ERROR_LIMITS, self.error_counts):
            print("  votes off by more than %d/1024       %d" % (limit, count))
        print("  votes in a neighbouring bin         %d" % self.bins_moved)
        print("  worst intercept error               %.2f LSB" % self.intercept_error)
        print("  dropped, |m| within 2/1024 of 1     %d" % self.dropped_edge)
        print("  dropped, other                      %d" % self.dropped_other)
        print("  extra votes, |m| within 2/1024 of 1 %d" % self.extra_edge)
        print("  extra votes, other                  %d" % self.extra_other)
        print("  votes without a geometric tangent   %d" % self.unmatched)
        print("  side patterns with two tangents     %d" % self.doubled)
        for example in self.drop_examples[:6]:
            print("  dropped: %s D=%d H=%d ra=%d rb=%d %s tangent, side %d, exact %.2f" % example)
        if self.worst:
            print("  worst case: %s D=%d H=%d tangent %d ra=%d rb=%d q=%d exact %.2f" % self.worst)


def lattice_sweep():
    tally = Tally("lattice: 6 layer pairs, tube offsets -4 to 4, 256 x 256 radii, 4 tangents")
    near = Tally("subset: adjacent layers with ra + rb = H - 2 to H + 2")
    for layer_a, layer_b in model.PAIRS:
        h = model.layer_z(layer_b) - model.layer_z(layer_a)
        for offset in range(-4, 5):
            d = model.PITCH * offset + model.HALF_PITCH * ((layer_b & 1) - (layer_a & 1))
            tally.add("pair %d%d" % (layer_a, layer_b), d, h, model.layer_u(layer_a))
    global RADIUS_A, RADIUS_B
    full_a, full_b = RADIUS_A, RADIUS_B
    select = numpy.abs(full_a + full_b - model.LAYER_HEIGHT) <= 2
    RADIUS_A, RADIUS_B = full_a[select], full_b[select]
    for layer_a, layer_b in ((0, 1), (1, 2), (2, 3)):
        for offset in range(-4, 5):
            d = model.PITCH * offset + model.HALF_PITCH * ((layer_b & 1) - (layer_a & 1))
            near.add("pair %d%d" % (layer_a, layer_b), d, model.LAYER_HEIGHT, model.layer_u(layer_a))
    RADIUS_A, RADIUS_B = full_a, full_b
    return tally, near


def dense_sweep(limit):
    tally = Tally("dense: H = 442, every D from -%d to %d (overlapping circles included)" % (limit, limit))
    for d in range(-limit, limit + 1):
        tally.add("dense", d, model.LAYER_HEIGHT, model.layer_u(0))
    return tally


# CROSS-CHECK WITH THE MODEL
def cross_check(samples):
    generator = random.Random(1)
    mismatches = 0
    for _ in range(samples):
        layer_a, layer_b = model.PAIRS[generator.randrange(6)]
        offset = generator.randint(-4, 4)
        d = model.PITCH * offset + model.HALF_PITCH * ((layer_b & 1) - (layer_a & 1))
        h = model.layer_z(layer_b) - model.layer_z(layer_a)
        index = generator.randrange(4)
        flat = generator.randrange(65536)
        radius_a, radius_b = int(RADIUS_A[flat]), int(RADIUS_B[flat])
        vote, slope, slope_bin, intercept, _ = integer_tangents(d, h, model.layer_u(layer_a), index)
        x_a = model.local_x(layer_a, 0, 0)
        scalar = model.tangent(layer_a, x_a, radius_a, layer_b, x_a + d, radius_b, index)
        vector = (int(slope_bin[flat]), int(intercept[flat]) + x_a) if vote[flat] else None
        mismatches += scalar != vector
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dense", type=int, default=600, metavar="D",
                        help="largest tube distance of the dense sweep, 0 to skip it")
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--conjugate-rule", choices=("spec", "without-r"), default="spec",
                        help="without-r takes the conjugate form when s D < 0, the rule of the first specification")
    options = parser.parse_args()

    global CONJUGATE_RULE
    CONJUGATE_RULE = options.conjugate_rule
    mismatches = 0
    if CONJUGATE_RULE == "spec":
        mismatches = cross_check(options.samples)
        print("model cross-check: %d of %d sampled tangents differ" % (mismatches, options.samples))
    for tally in lattice_sweep():
        tally.report()
    if options.dense:
        dense_sweep(options.dense).report()
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
