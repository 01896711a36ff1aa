#!/usr/bin/env python3
# STERNA-CSC reference model

import argparse
import math
import sys
from dataclasses import dataclass
from fractions import Fraction

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
DIVIDEND_TABLE = {
    11: 81504122,
    12: 81504112,
    13: 326016440,
    14: 326016438,
    15: 1304065749,
}
ITERATIONS = 13
TILE_PIXELS = 1024

# Guard scales and width of both CORDICs
COORDINATE_GUARD = 64
VELOCITY_GUARD = 16
CORDIC_WIDTH = 22
BANK_WORDS = 256
MAX_BEAMS = 16
MAX_CELLS = 64
TOTAL_MAX = 0xFFFF


def check_signed(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise AssertionError(f"{name} = {value} overflows {width} bits signed")


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def cordic_cycles(iterations):
    return (iterations + 1) // 2


def quotient_steps(iterations):
    return 2 * cordic_cycles(iterations)


def gain_squared(iterations):
    product = Fraction(1)
    for i in range(iterations):
        product *= 1 + Fraction(1, 4 ** i)
    return product


def cordic_gain(iterations):
    return math.sqrt(gain_squared(iterations))


def dividend(iterations):
    # Round 2^(S+15) / K_N exactly, comparing squares to avoid float error
    steps = quotient_steps(iterations)
    square = gain_squared(iterations)
    target = Fraction(4 ** (steps + 15)) / square
    lower = math.isqrt(target.numerator // target.denominator)
    if Fraction((2 * lower + 1) ** 2, 4) <= target:
        lower += 1
    return lower


def check_tables():
    for i, entry in enumerate(ANGLE_TABLE):
        assert entry == round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)), i
    for iterations, value in DIVIDEND_TABLE.items():
        assert dividend(iterations) == value, (iterations, dividend(iterations), value)


check_tables()


# Register and descriptor records

@dataclass(frozen=True)
class Geometry:
    apex_x: int
    apex_y: int
    angle_start: int
    beam_scale: int
    range_scale: int
    threshold: int

    def __post_init__(self):
        assert -4096 <= self.apex_x < 4096 and -4096 <= self.apex_y < 4096
        for value in (self.angle_start, self.beam_scale, self.range_scale, self.threshold):
            assert 0 <= value < 65536


@dataclass(frozen=True)
class Descriptor:
    beams: int
    cells: int
    first_beam: int
    first_cell: int

    @staticmethod
    def decode(word):
        return Descriptor(word & 0x1F, (word >> 8) & 0x7F, (word >> 16) & 0xFF, (word >> 32) & 0x3FF)

    def encode(self):
        assert 0 <= self.beams < 32 and 0 <= self.cells < 128
        assert 0 <= self.first_beam < 256 and 0 <= self.first_cell < 1024
        return self.beams | self.cells << 8 | self.first_beam << 16 | self.first_cell << 32

    def legal(self):
        return 2 <= self.beams <= MAX_BEAMS and 2 <= self.cells <= MAX_CELLS and self.cells % 2 == 0

    def data_beats(self):
        return self.beams * self.cells // 2


def cell_word(real, imaginary, power):
    assert -32768 <= real < 32768 and -32768 <= imaginary < 32768 and 0 <= power < 65536
    return (real & 0xFFFF) | (imaginary & 0xFFFF) << 16 | power << 32


def cell_fields(word):
    return to_signed(word, 16), to_signed(word >> 16, 16), (word >> 32) & 0xFFFF


def data_word(even_cell, odd_cell):
    return cell_word(*even_cell) | cell_word(*odd_cell) << 48


# Pixel function

def vectoring(x, y, z, iterations, width, table=ANGLE_TABLE):
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + table[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - table[i]
        z &= 0xFFFF
        check_signed(x, width, f"X{i + 1}")
        check_signed(y, width, f"Y{i + 1}")
    return x, y, z


def offset_fold(x, y, geometry):
    dx = x - geometry.apex_x
    dy = y - geometry.apex_y
    check_signed(dx, 14, "dx")
    check_signed(dy, 14, "dy")
    if dy < 0:
        x0, y0, z0 = -dy, -dx, 0x8000 - geometry.angle_start
    else:
        x0, y0, z0 = dy, dx, -geometry.angle_start
    x0, y0 = x0 * COORDINATE_GUARD, y0 * COORDINATE_GUARD
    check_signed(x0, CORDIC_WIDTH, "X0")
    check_signed(y0, CORDIC_WIDTH, "Y0")
    return x0, y0, z0 & 0xFFFF


def coordinate(x, y, geometry, iterations=ITERATIONS, table=ANGLE_TABLE):
    x0, y0, z0 = offset_fold(x, y, geometry)
    xn, _, zn = vectoring(x0, y0, z0, iterations, CORDIC_WIDTH, table)
    assert xn >= 0
    return xn, zn


def patch_position(xn, zn, geometry, descriptor):
    range_position = ((xn * geometry.range_scale) >> 12) - descriptor.first_cell * 256
    beam_position = ((to_signed(zn, 16) * geometry.beam_scale) >> 12) - descriptor.first_beam * 256
    return range_position, beam_position


def is_inside(range_position, beam_position, descriptor):
    return (0 <= range_position <= (descriptor.cells - 1) * 256
            and 0 <= beam_position <= (descriptor.beams - 1) * 256)


def lerp(first, second, fraction):
    return (first * 256 + (second - first) * fraction + 128) >> 8


def bilinear(corners, beam_fraction, range_fraction):
    lines = [lerp(corners[j][0], corners[j][1], range_fraction) for j in (0, 1)]
    return lerp(lines[0], lines[1], beam_fraction)


def velocity_vector(real, imaginary, iterations=ITERATIONS, table=ANGLE_TABLE):
    if real < 0:
        x0, y0, z0 = -real, -imaginary, 0x8000
    else:
        x0, y0, z0 = real, imaginary, 0
    x0, y0 = x0 * VELOCITY_GUARD, y0 * VELOCITY_GUARD
    check_signed(x0, CORDIC_WIDTH, "velocity X0")
    check_signed(y0, CORDIC_WIDTH, "velocity Y0")
    xn, _, zn = vectoring(x0, y0, z0, iterations, CORDIC_WIDTH, table)
    assert xn >= 0
    if real == 0 and imaginary == 0:
        return 0, xn
    return to_signed(((zn + 32) & 0xFFFF) >> 6, 10), xn


def reciprocal(power, iterations=ITERATIONS):
    assert 0 < power < 65536
    steps = quotient_steps(iterations)
    numerator = dividend(iterations)
    leading = 16 - power.bit_length()
    divisor = power << leading
    assert 1 << 15 <= divisor < 1 << 16

    # Restore one quotient bit per step from bit S-1 down
    remainder = numerator >> steps
    assert remainder < divisor
    quotient = 0
    for bit in range(steps - 1, -1, -1):
        remainder = remainder << 1 | (numerator >> bit) & 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    assert quotient == numerator // divisor and quotient < 1 << steps
    return quotient, leading


def variance(magnitude, quotient, leading, iterations=ITERATIONS):
    ratio = (magnitude * quotient) >> (quotient_steps(iterations) + 11 - leading)
    if ratio >= 256:
        return 0
    return min(255, 256 - ratio)


def velocity_variance(real, imaginary, power, iterations=ITERATIONS, table=ANGLE_TABLE):
    velocity, magnitude = velocity_vector(real, imaginary, iterations, table)
    quotient, leading = reciprocal(power, iterations)
    return velocity, variance(magnitude, quotient, leading, iterations)


@dataclass
class Trace:
    xn: int = 0
    zn: int = 0
    range_position: int = 0
    beam_position: int = 0
    inside: bool = False
    real: int = 0
    imaginary: int = 0
    power: int = 0
    above: bool = False
    result: tuple = (0, 0, 0)


def pixel_trace(x, y, geometry, descriptor, read_cell, iterations=ITERATIONS, table=ANGLE_TABLE):
    # read_cell(beam, cell) returns (real, imaginary, power), and a descriptor of None marks an invalid patch
    trace = Trace()
    trace.xn, trace.zn = coordinate(x, y, geometry, iterations, table)
    if descriptor is None:
        return trace
    trace.range_position, trace.beam_position = patch_position(trace.xn, trace.zn, geometry, descriptor)
    trace.inside = is_inside(trace.range_position, trace.beam_position, descriptor)
    if not trace.inside:
        return trace

    # Split indices and fractions
    cell, range_fraction = trace.range_position >> 8, trace.range_position & 0xFF
    beam, beam_fraction = trace.beam_position >> 8, trace.beam_position & 0xFF

    # Force neighbours past the last beam or cell to zero
    corners = [[None, None], [None, None]]
    for j in (0, 1):
        for k in (0, 1):
            if (j and beam == descriptor.beams - 1) or (k and cell == descriptor.cells - 1):
                corners[j][k] = (0, 0, 0)
            else:
                corners[j][k] = read_cell(beam + j, cell + k)
    assert beam_fraction == 0 or beam < descriptor.beams - 1
    assert range_fraction == 0 or cell < descriptor.cells - 1

    # Interpolate range then beam
    trace.real, trace.imaginary, trace.power = (
        bilinear([[corners[j][k][channel] for k in (0, 1)] for j in (0, 1)], beam_fraction, range_fraction)
        for channel in range(3))
    assert 0 <= trace.power < 65536

    trace.above = trace.power > geometry.threshold
    if not trace.above:
        trace.result = (0, 0, trace.power)
        return trace
    velocity, spread = velocity_variance(trace.real, trace.imaginary, trace.power, iterations, table)
    trace.result = (velocity, spread, trace.power)
    return trace


def pixel(x, y, geometry, descriptor, read_cell, iterations=ITERATIONS, table=ANGLE_TABLE):
    return pixel_trace(x, y, geometry, descriptor, read_cell, iterations, table).result


# Block level

@dataclass
class Patch:
    descriptor: Descriptor
    data: list
    valid: bool
    error: str


def split_patches(beats):
    # beats are (patch_last, patch_data) in stream order
    patches = []
    position = 0
    while position < len(beats):
        last, word = beats[position]
        descriptor = Descriptor.decode(word)
        position += 1
        data = []
        while not last:
            if position >= len(beats):
                raise ValueError("stream ends inside a patch")
            last, word = beats[position]
            data.append(word)
            position += 1
        if not descriptor.legal():
            patches.append(Patch(descriptor, data, False, "descriptor"))
        elif len(data) != descriptor.data_beats():
            patches.append(Patch(descriptor, data, False, "beat count"))
        else:
            patches.append(Patch(descriptor, data, True, ""))
    return patches


@dataclass
class Totals:
    patches: int = 0
    tiles: int = 0
    errors: int = 0

    def add(self, patches=0, tiles=0, errors=0):
        # Each step adds the difference of two 8-bit counts, and the error
        # total holds at 0xFFFF until presetn
        for count in (patches, tiles, errors):
            assert 0 <= count < 256
        self.patches = (self.patches + patches) & TOTAL_MAX
        self.tiles = (self.tiles + tiles) & TOTAL_MAX
        self.errors = min(self.errors + errors, TOTAL_MAX)

    def registers(self):
        return self.patches, self.tiles, self.errors


class Block:
    def __init__(self, iterations=ITERATIONS, table=ANGLE_TABLE):
        assert 11 <= iterations <= 15
        self.iterations = iterations
        self.table = table
        self.macros = [[None] * BANK_WORDS for _ in range(8)]
        self.written = [set(), set()]
        self.descriptors = [None, None]
        self.framing_errors = 0
        self.patches_ended = 0
        self.tiles_ended = 0
        self.totals = Totals()

    def write_patch(self, patch, buffer):
        self.written[buffer] = set()
        self.descriptors[buffer] = patch.descriptor if patch.valid else None
        self.patches_ended += 1
        if not patch.valid:
            self.framing_errors += 1
        self.totals.add(patches=1, errors=int(not patch.valid))
        if not patch.descriptor.legal():
            return

        # Write two cells a beat, dropping beats past B*R/2
        pairs = patch.descriptor.cells // 2
        for k, word in enumerate(patch.data[:patch.descriptor.data_beats()]):
            beam, pair = divmod(k, pairs)
            address = (beam >> 1) << 5 | pair
            for parity in (0, 1):
                macro = 4 * buffer + 2 * (beam & 1) + parity
                self.macros[macro][address] = (word >> (48 * parity)) & ((1 << 48) - 1)
                self.written[buffer].add((macro, address))

    def read_cell(self, buffer, beam, cell):
        assert 0 <= beam < MAX_BEAMS and 0 <= cell < MAX_CELLS
        macro = 4 * buffer + 2 * (beam & 1) + (cell & 1)
        address = (beam >> 1) << 5 | cell >> 1
        assert (macro, address) in self.written[buffer], f"unwritten cell {beam},{cell} of buffer {buffer}"
        return cell_fields(self.macros[macro][address])

    def run_tile(self, buffer, geometry, requests):
        assert len(requests) == TILE_PIXELS
        descriptor = self.descriptors[buffer]

        def read(beam, cell):
            return self.read_cell(buffer, beam, cell)

        results = [pixel(x, y, geometry, descriptor, read, self.iterations, self.table) for x, y in requests]
        self.tiles_ended += 1
        self.totals.add(tiles=1)
        return results

    def run(self, beats, geometries, requests):
        patches = split_patches(beats)
        tiles = len(geometries)
        assert len(patches) >= tiles and len(requests) == tiles * TILE_PIXELS
        results = []
        for tile in range(tiles):
            buffer = tile % 2
            self.write_patch(patches[tile], buffer)
            results += self.run_tile(buffer, geometries[tile], requests[tile * TILE_PIXELS:(tile + 1) * TILE_PIXELS])
        return results


def result_word(result):
    velocity, spread, power = result
    return (velocity & 0x3FF) << 24 | spread << 16 | power


# Hand-derived checks

def constant_reader(values):
    def read(beam, cell):
        return values[(beam, cell)]
    return read


def hand_checks():
    # Pixel straight below the apex, cells rising along both axes
    geometry = Geometry(100, 20, 0xFF00, 4096, 1024, 100)
    descriptor = Descriptor(4, 8, 0, 5)
    cells = {(1, 5): (100, 0, 5000), (1, 6): (200, 0, 5000), (2, 5): (300, 0, 5000), (2, 6): (400, 0, 5000)}
    trace = pixel_trace(100, 120, geometry, descriptor, constant_reader(cells), 13)
    assert (trace.xn, to_signed(trace.zn, 16)) == (10542, 256), trace
    assert (trace.range_position, trace.beam_position) == (1355, 256), trace
    assert (trace.real, trace.imaginary, trace.power) == (129, 0, 5000), trace
    assert trace.result == (0, 250, 5000), trace

    # Pixel straight above the apex, folded by a half turn
    geometry = Geometry(100, 200, 0x7000, 2048, 4096, 600)
    descriptor = Descriptor(3, 2, 6, 20)
    cells = {(2, 0): (-2000, 1000, 6000), (2, 1): (-2000, 3000, 7000)}
    trace = pixel_trace(100, 150, geometry, descriptor, constant_reader(cells), 13)
    assert (trace.xn, trace.zn) == (5273, 4096), trace
    assert (trace.range_position, trace.beam_position) == (153, 512), trace
    assert (trace.real, trace.imaginary, trace.power) == (-2000, 2195, 6598), trace
    assert trace.result == (376, 141, 6598), trace

    # Lag-one term on the aliasing wrap
    assert velocity_vector(-1000, 0, 13) == (-512, 26351)
    assert reciprocal(2000, 13) == (5094, 5)
    assert velocity_variance(-1000, 0, 2000, 13) == (-512, 128)

    # Zero vector and a pixel at the threshold
    assert velocity_variance(0, 0, 1, 13) == (0, 255)
    cells = {(beam, cell): (700, -700, 600) for beam in range(4) for cell in range(8)}
    geometry = Geometry(100, 20, 0xFF00, 4096, 1024, 600)
    assert pixel(100, 120, geometry, Descriptor(4, 8, 0, 5), constant_reader(cells), 13) == (0, 0, 600)


def total_checks():
    # The framing set, then errors in steps of two up to 0xFFFF and over it
    totals = Totals()
    totals.add(patches=8, tiles=8, errors=5)
    for _ in range((0xFFFD - 5) // 2):
        totals.add(patches=2, errors=2)
    assert totals.registers() == (0, 8, 0xFFFD), totals
    totals.add(patches=2, errors=2)
    assert totals.registers() == (2, 8, 0xFFFF), totals
    totals.add(patches=2, errors=2)
    assert totals.registers() == (4, 8, 0xFFFF), totals

    # One step of 255 from far below, and the tile total wrapping
    totals = Totals(tiles=0xFFFE, errors=0xFF80)
    totals.add(tiles=3, errors=255)
    assert totals.registers() == (0, 1, 0xFFFF), totals

    # Every bare descriptor a framing error
    block = Block()
    bare = Patch(Descriptor(16, 64, 0, 0), [], False, "beat count")
    for _ in range(TOTAL_MAX + 5):
        block.write_patch(bare, 0)
    assert block.framing_errors == TOTAL_MAX + 5
    assert block.totals.registers() == (4, 0, 0xFFFF), block.totals


def main():
    parser = argparse.ArgumentParser(description="STERNA-CSC reference model")
    parser.add_argument("--iterations", type=int, default=ITERATIONS, choices=range(11, 16))
    arguments = parser.parse_args()

    print("checking angle and dividend tables")
    check_tables()
    print("checking hand-derived pixels")
    hand_checks()
    print("checking event totals")
    total_checks()

    iterations = arguments.iterations
    print(f"N = {iterations}, C = {cordic_cycles(iterations)}, S = {quotient_steps(iterations)}, "
          f"K_N = {cordic_gain(iterations):.9f}, D = {dividend(iterations)}")
    print(f"latency {14 + 2 * cordic_cycles(iterations)} cycles")

    # Print a few lag-one terms
    print(f"{'real':>7} {'imag':>7} {'power':>6} {'velocity':>9} {'variance':>9}")
    for real, imaginary, power in ((1000, 0, 2000), (0, 1000, 1500), (-1000, 1, 2000), (-1000, -1, 2000),
                                   (-32768, -32768, 65535), (0, 0, 100), (30000, 0, 1000)):
        velocity, spread = velocity_variance(real, imaginary, power, iterations)
        print(f"{real:7d} {imaginary:7d} {power:6d} {velocity:9d} {spread:9d}")
    print("model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
