#!/usr/bin/env python3
"""STERNA-CSC reference model of the SECDED derivative."""

import argparse
import random
import sys
from dataclasses import dataclass

from csc_model import (ANGLE_TABLE, ITERATIONS, MAX_BEAMS, MAX_CELLS, TILE_PIXELS, TOTAL_MAX, Block, Descriptor,
                       Geometry, cell_fields, data_word, pixel)

CELL_MASK = (1 << 48) - 1

CODE_BITS = 55
CHECK_BITS = 7
CLEAN, CORRECTED, UNCORRECTABLE = "clean", "corrected", "uncorrectable"

# Data bits of each check bit, as the specification's table lists them
CHECK_ROWS = (
    "0-14, 36-40, 43-47",
    "0-4, 15-24, 37-42, 44-46",
    "0, 5-8, 15-18, 25-30, 35, 38-41, 43, 45-47",
    "1, 5, 9-11, 15, 19-21, 25-27, 31-33, 35, 36, 39-42, 44, 46, 47",
    "2, 6, 9, 12, 13, 16, 19, 22, 23, 25, 28, 29, 31, 32, 34-37, 40-43, 45, 47",
    "3, 7, 10, 12, 14, 17, 20, 22, 24, 26, 28, 30, 31, 33-38, 41-44, 46, 47",
    "4, 8, 11, 13, 14, 18, 21, 23, 24, 27, 29, 30, 32-39, 42-45",
)


def parse_row(text):
    bits = set()
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        bits.update(range(int(first), int(last or first) + 1))
    return bits


# The (55,48) odd-weight-column code over bits 47:0 of a 64-bit word
class Code:
    def __init__(self, rows=None):
        self.rows = [parse_row(row) for row in CHECK_ROWS] if rows is None else [set(row) for row in rows]
        assert len(self.rows) == CHECK_BITS
        self.row_masks = [sum(1 << bit for bit in row) for row in self.rows]
        self.columns = [sum(1 << k for k, row in enumerate(self.rows) if bit in row) for bit in range(48)]
        self.columns += [1 << k for k in range(CHECK_BITS)]
        self.bit_of_column = {column: bit for bit, column in enumerate(self.columns)}

    def check_bits(self, data):
        return sum((bin(data & mask).count("1") & 1) << k for k, mask in enumerate(self.row_masks))

    def encode(self, data):
        assert 0 <= data <= CELL_MASK
        return data | self.check_bits(data) << 48

    def syndrome(self, word):
        return self.check_bits(word & CELL_MASK) ^ (word >> 48) & 0x7F

    def decode(self, word):
        # Return the outcome, the data used and the syndrome
        syndrome = self.syndrome(word)
        data = word & CELL_MASK
        if syndrome == 0:
            return CLEAN, data, syndrome
        bit = self.bit_of_column.get(syndrome)
        if bit is None:
            return UNCORRECTABLE, None, syndrome
        return CORRECTED, data ^ (1 << bit) if bit < 48 else data, syndrome


CODE = Code()


def inject(word, positions):
    # Invert each distinct position below 55, since 55 to 63 invert none
    for position in set(positions):
        assert 0 <= position < 64
        if position < CODE_BITS:
            word ^= 1 << position
    return word


@dataclass(frozen=True)
class Injection:
    arm: bool = False
    first: int = 0
    second: int = 0

    @staticmethod
    def decode(value):
        return Injection(bool(value >> 31 & 1), value & 0x3F, value >> 8 & 0x3F)

    def register(self):
        return int(self.arm) << 31 | self.second << 8 | self.first

    def positions(self):
        return (self.first, self.second) if self.arm else ()


# Totals, sticky bits and ECC_FIRST on the APB side
@dataclass
class EccRegisters:
    corrected: int = 0
    uncorrected: int = 0
    sticky_corrected: bool = False
    sticky_uncorrectable: bool = False
    first: tuple = None

    def add(self, outcome, first=None):
        if outcome == CORRECTED:
            self.corrected = min(self.corrected + 1, TOTAL_MAX)
            self.sticky_corrected = True
        elif outcome == UNCORRECTABLE:
            self.uncorrected = min(self.uncorrected + 1, TOTAL_MAX)
            self.sticky_uncorrectable = True
            if self.first is None:
                self.first = first

    def clear(self, written):
        # ECC_STATUS is write-one-to-clear, and clearing UNCORRECTABLE clears ECC_FIRST
        if written & 1:
            self.sticky_corrected = False
        if written & 2:
            self.sticky_uncorrectable = False
            self.first = None

    def status(self):
        return int(self.sticky_uncorrectable) << 1 | int(self.sticky_corrected)

    def first_register(self):
        if self.first is None:
            return 0
        macro, address, syndrome = self.first
        return 1 << 31 | macro << 16 | address << 8 | syndrome


# The block with 64-bit words, error injection and the pixel outcome
class EccBlock(Block):
    def __init__(self, iterations=ITERATIONS, table=ANGLE_TABLE, code=CODE):
        super().__init__(iterations, table)
        self.code = code
        self.injection = Injection()
        self.patch_injection = Injection()
        self.registers = EccRegisters()
        self.outcomes = []
        self.pixel_reads = []

    def write_patch(self, patch, buffer):
        # The writer takes ARM and the positions at the descriptor, and
        # every word that the patch writes is encoded, then injected
        self.patch_injection = self.injection
        super().write_patch(patch, buffer)
        for macro, address in self.written[buffer]:
            cell = self.macros[macro][address]
            self.macros[macro][address] = inject(self.code.encode(cell), self.patch_injection.positions())

    def read_cell(self, buffer, beam, cell):
        assert 0 <= beam < MAX_BEAMS and 0 <= cell < MAX_CELLS
        macro = 4 * buffer + 2 * (beam & 1) + (cell & 1)
        address = (beam >> 1) << 5 | cell >> 1
        assert (macro, address) in self.written[buffer], f"unwritten cell {beam},{cell} of buffer {buffer}"
        return cell_fields(self.load(macro, address))

    def load(self, macro, address):
        outcome, data, syndrome = self.code.decode(self.macros[macro][address])
        self.pixel_reads.append((macro, address, outcome, syndrome))
        return self.macros[macro][address] & CELL_MASK if data is None else data

    def plain_pixel(self, buffer, geometry, x, y):
        def read(beam, cell):
            return self.read_cell(buffer, beam, cell)
        return pixel(x, y, geometry, self.descriptors[buffer], read, self.iterations, self.table)

    def run_pixel(self, buffer, geometry, x, y):
        self.pixel_reads = []
        result = self.plain_pixel(buffer, geometry, x, y)
        kinds = [read[2] for read in self.pixel_reads]
        failed = sorted(read for read in self.pixel_reads if read[2] == UNCORRECTABLE)
        if failed:
            macro, address, _, syndrome = failed[0]
            outcome, result = UNCORRECTABLE, (0, 0, 0)
            self.registers.add(outcome, (macro, address, syndrome))
        else:
            outcome = CORRECTED if CORRECTED in kinds else CLEAN
            self.registers.add(outcome)
        self.outcomes.append(outcome)
        return result

    def run_tile(self, buffer, geometry, requests):
        assert len(requests) == TILE_PIXELS
        results = [self.run_pixel(buffer, geometry, x, y) for x, y in requests]
        self.tiles_ended += 1
        self.totals.add(tiles=1)
        return results

    def checked(self, buffer, geometry, x, y):
        # Macro and address of each neighbour that the pixel weighs, lowest macro first
        self.pixel_reads = []
        self.plain_pixel(buffer, geometry, x, y)
        return sorted((macro, address) for macro, address, _, _ in self.pixel_reads)

    # SRAM test port
    def test_write(self, macro, address, data, plane):
        assert 0 <= data <= CELL_MASK
        if plane == 0:
            self.macros[macro][address] = self.code.encode(data)
        else:
            old = self.macros[macro][address] or 0
            self.macros[macro][address] = data << 16 | old & 0xFFFF

    def test_read(self, macro, address, plane):
        word = self.macros[macro][address]
        return word & CELL_MASK if plane == 0 else word >> 16 & CELL_MASK



# Checks of the code and the block

def code_checks(code=CODE):
    # Columns odd and distinct, 35 of weight 3 and 13 of weight 5 over the data bits
    weights = [bin(column).count("1") for column in code.columns]
    even = [bit for bit, weight in enumerate(weights) if weight % 2 == 0]
    assert not even, f"columns of even weight at bits {even}"
    equal = [bit for bit, column in enumerate(code.columns) if code.columns.index(column) != bit]
    assert not equal, f"columns of bits {equal} repeat an earlier column"
    assert (weights[:48].count(3), weights[:48].count(5)) == (35, 13), weights[:48]
    assert weights[48:] == [1] * CHECK_BITS
    unused = [value for value in range(128) if bin(value).count("1") & 1 and value not in code.bit_of_column]
    assert len(unused) == 9, unused

    # Every single-bit error corrected, every pair of positions detected
    rng = random.Random(48)
    samples = [0, CELL_MASK, 0x5555_5555_5555, 0xAAAA_AAAA_AAAA] + [rng.getrandbits(48) for _ in range(4)]
    for data in samples:
        word = code.encode(data)
        assert word >> CODE_BITS == 0
        assert code.decode(word) == (CLEAN, data, 0), f"{data:012x} does not decode clean"
        for bit in range(CODE_BITS):
            outcome, used, syndrome = code.decode(word ^ 1 << bit)
            assert (outcome, used, syndrome) == (CORRECTED, data, code.columns[bit]), \
                f"bit {bit} of {data:012x} flipped: {outcome}, syndrome {syndrome:02x}"
        for first in range(CODE_BITS):
            for second in range(first + 1, CODE_BITS):
                outcome, _, syndrome = code.decode(word ^ 1 << first ^ 1 << second)
                assert outcome == UNCORRECTABLE, f"bits {first} and {second} of {data:012x} flipped: {outcome}"
                assert syndrome == code.columns[first] ^ code.columns[second]


def ecc_block_checks():
    # One polar cell over the 32x32 block at the origin, read by every pixel
    geometry = Geometry(16, -100, 0xF800, 256, 64, 0)
    descriptor = Descriptor(2, 2, 0, 0)
    cells = {(0, 0): (1200, -300, 5000), (0, 1): (-800, 2500, 7000), (1, 0): (300, 300, 900),
             (1, 1): (-4000, -4000, 60000)}
    beats = patch_beats_of(descriptor, cells)
    requests = [(x, y) for y in range(32) for x in range(32)]
    clean = Block().run(beats + beats, [geometry] * 2, requests * 2)

    # Unarmed, then armed with positions that invert nothing
    for value in (0, 0x8000_3F37):
        block = EccBlock()
        block.injection = Injection.decode(value)
        assert block.run(beats + beats, [geometry] * 2, requests * 2) == clean
        assert set(block.outcomes) == {CLEAN} and block.registers.status() == 0

    # One position, then two equal ones, in every pixel
    for value in (0x8000_3F05, 0x8000_2C2C, 0x8000_3F30):
        block = EccBlock()
        block.injection = Injection.decode(value)
        assert block.run(beats + beats, [geometry] * 2, requests * 2) == clean
        assert block.registers.corrected == 2048 and block.registers.uncorrected == 0
        assert block.registers.status() == 1

    # Two positions: zeros, and the first capture in macro 0 at address 0
    block = EccBlock()
    block.injection = Injection(True, 3, 50)
    results = block.run(beats + beats, [geometry] * 2, requests * 2)
    assert results == [(0, 0, 0)] * 2048 and block.registers.uncorrected == 2048
    assert block.registers.first_register() == 1 << 31 | (CODE.columns[3] ^ CODE.columns[50])
    block.registers.clear(2)
    assert block.registers.first_register() == 0 and block.registers.status() == 0
    block.run_tile(1, geometry, requests)
    assert block.registers.first_register() == 1 << 31 | 4 << 16 | (CODE.columns[3] ^ CODE.columns[50])

    # Totals hold at 0xFFFF and the sticky bits set there
    registers = EccRegisters(corrected=TOTAL_MAX - 1)
    for _ in range(3):
        registers.add(CORRECTED)
    registers.clear(1)
    registers.add(CORRECTED)
    assert registers.corrected == TOTAL_MAX and registers.status() == 1

    # Test planes: check bits and zeros above them seen through plane 1
    block = EccBlock()
    block.test_write(5, 17, 0x0123_4567_89AB, 0)
    assert block.test_read(5, 17, 1) == CODE.check_bits(0x0123_4567_89AB) << 32 | 0x0123_4567
    block.test_write(5, 17, 0xFFFF_FFFF_FFFF, 1)
    assert block.test_read(5, 17, 0) == 0xFFFF_FFFF_89AB


def patch_beats_of(descriptor, cells):
    beats = [(0, descriptor.encode())]
    pairs = descriptor.cells // 2
    for k in range(descriptor.data_beats()):
        beam, pair = divmod(k, pairs)
        word = data_word(cells[(beam, 2 * pair)], cells[(beam, 2 * pair + 1)])
        beats.append((int(k == descriptor.data_beats() - 1), word))
    return beats


def flipped_code(entry):
    # A copy of the matrix with one data bit moved in or out of a row
    row, bit = (int(value) for value in entry.split(","))
    rows = [parse_row(text) for text in CHECK_ROWS]
    rows[row] ^= {bit}
    return Code(rows)


def main():
    parser = argparse.ArgumentParser(description="STERNA-CSC reference model of the SECDED derivative")
    parser.add_argument("--flip-entry", metavar="ROW,BIT", help="check the code with one entry of its matrix inverted")
    arguments = parser.parse_args()

    print("checking the SECDED code: columns, every single error and every pair")
    code = CODE if arguments.flip_entry is None else flipped_code(arguments.flip_entry)
    try:
        code_checks(code)
    except AssertionError as error:
        print(f"ecc model checks FAILED: {error}")
        return 1
    print("checking injection, pixel outcome, totals and test planes")
    ecc_block_checks()
    print("ecc model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
