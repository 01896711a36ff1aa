#!/usr/bin/env python3
# STERNA-CSC model accuracy against floating point

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csc_model as model

UNITS = 65536 / (2 * math.pi)
VELOCITY_LSB = 2 * math.pi / 1024
COORDINATE_GUARD = model.COORDINATE_GUARD
VELOCITY_GUARD = model.VELOCITY_GUARD


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap(value, period):
    return (value + period / 2) % period - period / 2


class Figure:
    def __init__(self, label, unit):
        self.label = label
        self.unit = unit
        self.worst = 0.0
        self.total = 0.0
        self.signed = 0.0
        self.count = 0
        self.violations = []
        self.margin = math.inf

    def add(self, error, bound, case):
        magnitude = abs(error)
        self.margin = min(self.margin, bound - magnitude)
        self.worst = max(self.worst, magnitude)
        self.total += magnitude
        self.signed += error
        self.count += 1
        if magnitude > bound and len(self.violations) < 5:
            self.violations.append((error, bound, case))

    def report(self):
        if not self.count:
            print(f"  {self.label:<46} no cases")
            return
        print(f"  {self.label:<46} worst {self.worst:8.3f}  mean |e| {self.total / self.count:7.3f}  "
              f"mean e {self.signed / self.count:+7.3f} {self.unit}  ({self.count} cases)")


class Limit:
    def __init__(self, label, figure, statistic, bound, reason):
        self.label, self.figure, self.statistic, self.bound, self.reason = label, figure, statistic, bound, reason

    def value(self):
        if self.statistic == "worst":
            return self.figure.worst
        return self.figure.total / max(1, self.figure.count)


def angle_slack(iterations):
    # Table rounding plus the last micro-rotation, in angle units
    rounding = sum(abs(model.ANGLE_TABLE[i] - math.atan(2.0 ** -i) * UNITS) for i in range(iterations))
    return rounding + math.atan(2.0 ** -(iterations - 1)) * UNITS


def random_lag_one(rng):
    magnitude = math.exp(rng.uniform(0, math.log(46340)))
    phase = rng.uniform(-math.pi, math.pi)
    real = max(-32768, min(32767, round(magnitude * math.cos(phase))))
    imaginary = max(-32768, min(32767, round(magnitude * math.sin(phase))))
    return real, imaginary


def random_corners(rng):
    # Half the cases smooth around one value, half independent cells
    if rng.random() < 0.5:
        real, imaginary = random_lag_one(rng)
        power = rng.randrange(1, 65536)
        spread = rng.choice((16, 256, 4096))
        corners = []
        for _ in range(4):
            corners.append((max(-32768, min(32767, real + rng.randint(-spread, spread))),
                            max(-32768, min(32767, imaginary + rng.randint(-spread, spread))),
                            max(0, min(65535, power + rng.randint(-spread, spread)))))
        return corners
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(0, 65535)) for _ in range(4)]


def check_interpolation(rng, cases, figures):
    for _ in range(cases):
        corners = random_corners(rng)
        beam_fraction, range_fraction = rng.randrange(256), rng.randrange(256)
        grid = [[corners[0], corners[1]], [corners[2], corners[3]]]
        for channel, figure in zip(range(3), figures):
            values = [[grid[j][k][channel] for k in (0, 1)] for j in (0, 1)]
            result = model.bilinear(values, beam_fraction, range_fraction)
            a, b = range_fraction / 256, beam_fraction / 256
            exact = ((1 - b) * ((1 - a) * values[0][0] + a * values[0][1])
                     + b * ((1 - a) * values[1][0] + a * values[1][1]))
            figure.add(result - exact, 1.0, (values, beam_fraction, range_fraction))


def check_velocity(rng, cases, iterations, table, figures):
    velocity_all, velocity_large, variance_all, variance_large = figures
    gain = model.cordic_gain(iterations)
    slack = angle_slack(iterations)
    quotient_floor = model.dividend(iterations) >> 16
    for _ in range(cases):
        real, imaginary = random_lag_one(rng)
        power = max(1, min(65535, round(math.hypot(real, imaginary) / rng.uniform(0.05, 1.2))))

        # Interpolate four nearby cells at random fractions
        spread = max(1, round(math.hypot(real, imaginary) / 64))
        corners = [[(clamp(real + rng.randint(-spread, spread), -32768, 32767),
                     clamp(imaginary + rng.randint(-spread, spread), -32768, 32767),
                     clamp(power + rng.randint(-spread, spread), 1, 65535)) for _ in (0, 1)] for _ in (0, 1)]
        beam_fraction, range_fraction = rng.randrange(256), rng.randrange(256)
        real, imaginary, power = (
            model.bilinear([[corners[j][k][channel] for k in (0, 1)] for j in (0, 1)], beam_fraction, range_fraction)
            for channel in range(3))
        magnitude = math.hypot(real, imaginary)
        if magnitude == 0:
            continue
        velocity, spread = model.velocity_variance(real, imaginary, power, iterations, table)
        case = (real, imaginary, power)

        # Velocity against atan2 in 1/1024 turn
        exact = math.atan2(imaginary, real) / VELOCITY_LSB
        error = wrap(velocity - exact, 1024)
        bound = 0.5 + slack / 64 + (iterations + 3) / (VELOCITY_GUARD * gain * magnitude) / VELOCITY_LSB
        velocity_all.add(error, bound, case)
        if magnitude >= 2048:
            velocity_large.add(error, bound, case)

        # Variance against 256 * (1 - |R1| / P), clipped
        exact = min(255.0, max(0.0, 256 * (1 - magnitude / power)))
        error = spread - exact
        bound = 1 + 256 / quotient_floor + 256 * (iterations + 3) / (VELOCITY_GUARD * gain * power)
        variance_all.add(error, bound, case)
        if power >= 1024:
            variance_large.add(error, bound, case)


def check_coordinates(rng, cases, iterations, table, figures):
    range_index, beam_index, range_pixels, arc_pixels, workload_range, workload_beam = figures
    gain = model.cordic_gain(iterations)
    slack = angle_slack(iterations)

    # Workload sector of 128 beams over 84 degrees at 0.75 pixel per cell
    workload_range_scale = round(2 ** 14 / (1.6467602 * 0.75))
    workload_beam_scale = round(2 ** 20 / (65536 * 84 / 360 / 128))

    for _ in range(cases):
        x, y = rng.randrange(4096), rng.randrange(4096)
        apex_x, apex_y = rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)
        if x == apex_x and y == apex_y:
            continue
        geometry = model.Geometry(apex_x, apex_y, rng.randrange(65536), rng.randrange(1, 65536),
                                  rng.randrange(256, 65536), 0)
        xn, zn = model.coordinate(x, y, geometry, iterations, table)
        dx, dy = x - apex_x, y - apex_y
        distance = math.hypot(dx, dy)
        angle = wrap(math.atan2(dx, dy) * UNITS - geometry.angle_start, 65536)
        case = (x, y, geometry)

        # Range in 1/256 cell and in pixels
        range_error_lsb = xn - COORDINATE_GUARD * gain * distance
        exact = COORDINATE_GUARD * gain * distance * geometry.range_scale / 4096
        bound_lsb = iterations + 2
        range_index.add(((xn * geometry.range_scale) >> 12) - exact, bound_lsb * geometry.range_scale / 4096 + 1, case)
        range_pixels.add(range_error_lsb / (COORDINATE_GUARD * gain), bound_lsb / (COORDINATE_GUARD * gain), case)

        # Beam in 1/256 beam and as arc in pixels
        angle_error = wrap(model.to_signed(zn, 16) - angle, 65536)
        angle_bound = slack + (iterations + 3) / (COORDINATE_GUARD * gain * distance) * UNITS
        if abs(angle) < 32000:
            exact = angle * geometry.beam_scale / 4096
            beam_error = ((model.to_signed(zn, 16) * geometry.beam_scale) >> 12) - exact
            beam_index.add(beam_error, angle_bound * geometry.beam_scale / 4096 + 1, case)
        arc_pixels.add(angle_error / UNITS * distance, angle_bound / UNITS * distance, case)

        # Same offsets at the workload scales, pixels 64 or more from the apex
        if distance >= 64:
            scaled = (xn * workload_range_scale) >> 12
            exact = COORDINATE_GUARD * gain * distance * workload_range_scale / 4096
            workload_range.add(scaled - exact, bound_lsb * workload_range_scale / 4096 + 1, case)
            if abs(angle) < 30000:
                scaled = (model.to_signed(zn, 16) * workload_beam_scale) >> 12
                beam_error = scaled - angle * workload_beam_scale / 4096
                workload_beam.add(beam_error, angle_bound * workload_beam_scale / 4096 + 1, case)


def main():
    parser = argparse.ArgumentParser(description="accuracy of the STERNA-CSC model")
    parser.add_argument("--iterations", type=int, default=model.ITERATIONS, choices=range(11, 16))
    parser.add_argument("--cases", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--perturb-table", nargs=2, type=int, metavar=("INDEX", "DELTA"),
                        help="add DELTA to one angle table entry to see the check fail")
    arguments = parser.parse_args()

    iterations = arguments.iterations
    table = list(model.ANGLE_TABLE)
    if arguments.perturb_table:
        index, delta = arguments.perturb_table
        table[index] += delta
        print(f"angle table entry {index} changed by {delta:+d} to {table[index]}")
    rng = random.Random(arguments.seed)
    print(f"N = {iterations}, K_N = {model.cordic_gain(iterations):.9f}, {arguments.cases} cases per group, "
          f"seed {arguments.seed}")

    interpolation = [Figure(f"interpolated {name} against exact bilinear", "LSB")
                     for name in ("real", "imaginary", "power")]
    velocity = [Figure("velocity, every |R1|", "LSB"), Figure("velocity, |R1| >= 2048", "LSB"),
                Figure("variance, every P", "LSB"), Figure("variance, P >= 1024", "LSB")]
    coordinates = [Figure("range index, random scales", "1/256"), Figure("beam index, random scales", "1/256"),
                   Figure("range position", "pixel"), Figure("angle position as arc", "pixel"),
                   Figure("range index, workload scales", "1/256"), Figure("beam index, workload scales", "1/256")]

    print("checking interpolation")
    check_interpolation(rng, arguments.cases, interpolation)
    print("checking velocity and variance")
    check_velocity(rng, arguments.cases, iterations, table, velocity)
    print("checking range and angle")
    check_coordinates(rng, arguments.cases, iterations, table, coordinates)

    print("figures")
    for figure in interpolation + velocity + coordinates:
        figure.report()

    gain = model.cordic_gain(iterations)
    limits = [
        Limit("velocity worst, |R1| >= 2048", velocity[1], "worst", 1.0,
              "0.5 rounding + table and last rotation + (N+3)/(16 K |R1|) rad stays under 1 LSB"),
        Limit("velocity mean |e|, |R1| >= 2048", velocity[1], "mean", 0.30,
              "uniform rounding to 1/1024 turn gives 0.25, the angle errors add a few hundredths"),
        Limit("variance worst, P >= 1024", velocity[3], "worst", 2.0,
              "floor of RHO (1) + reciprocal truncation + (N+3) LSB of X_N over 16 K P"),
        Limit("interpolation worst, real", interpolation[0], "worst", 1.0,
              "two round-half-up steps, each within half an LSB"),
        Limit("interpolation worst, imaginary", interpolation[1], "worst", 1.0,
              "two round-half-up steps, each within half an LSB"),
        Limit("interpolation worst, power", interpolation[2], "worst", 1.0,
              "two round-half-up steps, each within half an LSB"),
        Limit("range position worst", coordinates[2], "worst", (iterations + 2) / (COORDINATE_GUARD * gain),
              "X_N holds 64 K LSB per pixel and each iteration truncates one shifted term"),
    ]
    failed = False
    print("limits")
    for limit in limits:
        value = limit.value()
        state = "pass" if value <= limit.bound else "FAIL"
        failed |= value > limit.bound
        print(f"  {state} {limit.label:<36} {value:8.3f} <= {limit.bound:6.3f}  ({limit.reason})")

    # Every case also stays within its own bound from the same error terms
    print("per-case bounds")
    for figure in interpolation + velocity + coordinates:
        state = "pass" if figure.count and not figure.violations else "FAIL"
        failed |= state == "FAIL"
        print(f"  {state} {figure.label:<46} closest {figure.margin:8.3f} {figure.unit} under its bound")
        for error, bound, case in figure.violations:
            print(f"       error {error:+.3f} over bound {bound:.3f} at {case}")

    if failed:
        print("ACCURACY FAIL")
        return 1
    print("ACCURACY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
