#!/usr/bin/env python3
# Ambriz-ERC reference model

import argparse
import os
import random
import sys

LANES = 32
COLUMNS = 4
ELEMENTS = LANES * COLUMNS
TABLES = 16
SETS = 128
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)
ADDRESS_MASK = (1 << 40) - 1


# Number format

def align(mantissa, exponent, anchor):
    shift = exponent - anchor + 8
    if shift > 24:
        if mantissa > 0:
            return INT32_MAX
        if mantissa < 0:
            return INT32_MIN
        return 0
    if shift >= 0:
        return mantissa << shift
    return mantissa >> -shift


def saturate(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def to_bf16(total, anchor):
    if total == 0:
        return 0x0000
    sign = 1 if total < 0 else 0
    magnitude = -total if total < 0 else total
    lead = magnitude.bit_length() - 1
    if lead > 7:
        drop = lead - 7
        significand = magnitude >> drop
        remainder = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and (significand & 1)):
            significand += 1
        if significand == 256:
            significand = 128
            lead += 1
    else:
        significand = magnitude << (7 - lead)
    biased = lead + anchor - 14
    if biased >= 255:
        return (sign << 15) | 0x7F80
    if biased <= 0:
        return sign << 15
    return (sign << 15) | (biased << 7) | (significand & 0x7F)


# Rows and bags

class Row:
    def __init__(self, mantissas, exponents, filler=0):
        assert len(mantissas) == ELEMENTS and len(exponents) == COLUMNS
        assert all(-128 <= m <= 127 for m in mantissas)
        assert all(0 <= e <= 255 for e in exponents)
        self.mantissas = list(mantissas)
        self.exponents = list(exponents)
        self.filler = filler

    def aligned(self, anchor):
        return [align(self.mantissas[i], self.exponents[i // LANES], anchor)
                for i in range(ELEMENTS)]

    def beats(self):
        """Five 32-byte beats as the AXI4 read port delivers them, byte 0 first."""
        beats = []
        for column in range(COLUMNS):
            beats.append(bytes(m & 0xFF for m in self.mantissas[LANES * column:LANES * (column + 1)]))
        tail = bytes((self.filler >> (8 * i)) & 0xFF for i in range(28))
        beats.append(bytes(self.exponents) + tail)
        return beats


def reduce_bag(rows, anchor):
    """Sums a bag's rows in acceptance order and returns the 128 BF16 results."""
    totals = None
    for row in rows:
        values = row.aligned(anchor)
        if totals is None:
            totals = values
        else:
            totals = [saturate(a + b) for a, b in zip(totals, values)]
    return [to_bf16(t, anchor) for t in totals]


def result_beats(results):
    """Four 512-bit stream beats as integers: element 32c+8b+i at tdata[128c+16i +: 16]."""
    beats = []
    for beat in range(4):
        word = 0
        for column in range(COLUMNS):
            for i in range(8):
                word |= results[32 * column + 8 * beat + i] << (128 * column + 16 * i)
        beats.append(word)
    return beats


def set_index(table, row):
    return (row & 0x7F) ^ ((table & 0xF) << 3)


def row_address(base, row):
    return ((base << 8) + row * 256) & ADDRESS_MASK


def lookup_word(row, table, bag, last, junk=0):
    return (row & 0xFFFFFFFF) | (table << 32) | ((bag & 0xFFFF) << 36) | (int(last) << 52) | (junk << 53)


# Format cases

def signed_digits(target, weights):
    """Splits target into mantissas m_i with sum(m_i << weights[i]) == target, weights descending."""
    def search(rest, position):
        weight = weights[position]
        if position == len(weights) - 1:
            if rest % (1 << weight) == 0 and -128 <= rest >> weight <= 127:
                return [rest >> weight]
            return None
        floor = rest >> weight
        for digit in (floor, floor + 1, floor - 1, floor + 2):
            if -128 <= digit <= 127:
                tail = search(rest - (digit << weight), position + 1)
                if tail is not None:
                    return [digit] + tail
        for digit in (127, -128):
            tail = search(rest - (digit << weight), position + 1)
            if tail is not None:
                return [digit] + tail
        return None

    digits = search(target, 0)
    assert digits is not None, (target, weights)
    assert sum(d << w for d, w in zip(digits, weights)) == target
    return digits


class FormatCases:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.base = [0] * TABLES
        self.anchor = [0] * TABLES
        self.rows = {}
        self.next_row = {}
        self.sets_used = set()
        self.bags = []

    def table(self, table, base, anchor):
        self.base[table] = base
        self.anchor[table] = anchor
        self.next_row[table] = 0x00A5_1000 + 0x80 * table

    def add_row(self, table, row):
        key = self.allocate_key(table)
        self.rows[key] = row
        return key

    def allocate_key(self, table):
        # Give every key its own set, so no warm row is ever evicted.
        while True:
            number = self.next_row[table]
            self.next_row[table] += 0x0100_0003
            self.next_row[table] &= 0xFFFFFFFF
            index = set_index(table, number)
            if index not in self.sets_used:
                self.sets_used.add(index)
                return (table, number)

    def random_mantissas(self):
        return [self.random.randint(-128, 127) for _ in range(ELEMENTS)]

    def digit_rows(self, table, targets, shifts, anchor):
        """Rows whose lane sums at the given anchor equal targets, one row per shift."""
        exponents = [anchor + shift - 8 for shift in shifts]
        assert all(0 <= e <= 255 for e in exponents), exponents
        per_lane = [signed_digits(t, shifts) for t in targets]
        keys = []
        for index, exponent in enumerate(exponents):
            mantissas = [per_lane[lane][index] for lane in range(ELEMENTS)]
            keys.append(self.add_row(table, Row(mantissas, [exponent] * COLUMNS,
                                                self.random.getrandbits(224))))
        return keys

    def bag(self, keys, bag_number, note):
        self.bags.append((keys, bag_number, note))

    def fill_targets(self, chosen, low, high):
        targets = list(chosen)
        while len(targets) < ELEMENTS:
            targets.append(self.random.randint(low, high))
        return targets[:ELEMENTS]

    def spread_targets(self, chosen):
        """Repeats the chosen values over all 128 lanes in a shuffled order, so every lane of
        every column meets each case."""
        targets = [chosen[i % len(chosen)] for i in range(ELEMENTS)]
        self.random.shuffle(targets)
        return targets

    def build(self):
        self.table(0, 0x0012_3400, 120)
        self.table(1, 0x00FF_FF00, 255)
        self.table(2, 0x0000_0100, 0)
        self.table(3, 0x0080_0000, 133)
        self.table(15, 0xFFFF_FFF0, 100)

        # Shift every block by k > 24, 24, 0 and -1
        anchor = self.anchor[0]
        edge_mantissas = [0, 1, -1, 127, -128, 64, -64, 2]
        mantissas = [edge_mantissas[i % 8] if i % 32 < 8 else self.random.randint(-128, 127)
                     for i in range(ELEMENTS)]
        key = self.add_row(0, Row(mantissas, [anchor + 17, anchor + 16, anchor - 8, anchor - 9], 0x5A))
        self.bag([key], 0x0001, "shifts 25, 24, 0, -1")

        # Shift by -7, -8, -9 and the far ends
        key = self.add_row(0, Row(mantissas, [anchor - 15, anchor - 16, anchor - 17, 0]))
        self.bag([key], 0x0002, "shifts -7, -8, -9, -112")
        key = self.add_row(1, Row(mantissas, [0, 255, 247, 246]))
        self.bag([key], 0x0003, "anchor 255: shifts -247, 8, 0, -1")
        key = self.add_row(2, Row(mantissas, [255, 16, 0, 7]))
        self.bag([key], 0xFFFF, "anchor 0: shifts 263, 24, 8, 15")

        # Saturate both ways and come back
        plus = self.add_row(0, Row([127] * ELEMENTS, [anchor + 16] * COLUMNS))
        minus = self.add_row(0, Row([-128] * ELEMENTS, [anchor + 16] * COLUMNS))
        big_plus = self.add_row(0, Row([self.random.randint(1, 127) for _ in range(ELEMENTS)],
                                       [anchor + 20] * COLUMNS))
        big_minus = self.add_row(0, Row([self.random.randint(-128, -1) for _ in range(ELEMENTS)],
                                        [anchor + 20] * COLUMNS))
        half = self.add_row(0, Row([-64] * ELEMENTS, [anchor + 16] * COLUMNS))
        self.bag([plus, plus], 0x0010, "positive saturation")
        self.bag([minus, minus, plus], 0x0011, "negative saturation, then back")
        self.bag([big_plus, big_plus, half], 0x0012, "saturated shift, then back")
        self.bag([big_plus, big_minus], 0x0013, "maximum plus minimum")
        self.bag([minus], 0x0014, "most negative sum")

        # Cancel to zero
        values = [self.random.randint(-127, 127) for _ in range(ELEMENTS)]
        exponents = [self.random.randint(self.anchor[3] - 8, self.anchor[3] + 16) for _ in range(COLUMNS)]
        up = self.add_row(3, Row(values, exponents))
        down = self.add_row(3, Row([-v for v in values], exponents))
        self.bag([up, down, up, down], 0x0020, "exact cancellation (anchor of table 3)")

        # Round to nearest even at several leading-one positions
        ties = []
        for lead in (8, 9, 12, 15, 20, 23, 27, 30):
            drop = lead - 7
            for significand in (0x80, 0x81, 0xFE, 0xFF):
                base_value = significand << drop
                ties.append(base_value + (1 << (drop - 1)))
                ties.append(-(base_value + (1 << (drop - 1))))
            ties.append((0x81 << drop) + (1 << (drop - 1)) - 1)
            ties.append((0x81 << drop) + (1 << (drop - 1)) + 1)
        exact = [1, -1, 127, -127, 128, -128, 255, -255, INT32_MIN, 0, 0x7F7F7F7F, -0x7F7F7F7F]
        chosen = [t for t in ties + exact if INT32_MIN <= t <= 0x7F7F7F7F]
        targets = self.spread_targets(chosen)
        keys = self.digit_rows(0, targets, [24, 16, 8, 0], anchor)
        self.bag(keys, 0x0030, "ties to even, digits at shifts 24, 16, 8, 0")
        targets = self.fill_targets(chosen[len(chosen) // 2:], -(1 << 16), 1 << 16)
        self.random.shuffle(targets)
        keys = self.digit_rows(3, targets, [24, 16, 8, 0], self.anchor[3])
        self.bag(keys, 0x0031, "ties to even, shuffled lanes")

        # Overflow to infinity at anchor 255
        overflow = [0x3FE0, 0x3FDF, 0x2000, 0x4000, 0x3FFF, 1, -1, -0x3FE0, -0x3FDF, -0x4000, 0x7FFF,
                    -0x7FFF, 0x1FFF, 0x2001]
        targets = self.spread_targets(overflow)
        keys = self.digit_rows(1, targets, [8, 1, 0], self.anchor[1])
        self.bag(keys, 0x0040, "BF16 overflow at anchor 255")

        # Underflow to signed zero at anchor 0
        underflow = [256, -256, 1 << 14, -(1 << 14), 1 << 15, -(1 << 15), 0x7F00, -0x7F00, 0x8100,
                     (1 << 15) - 256, 3 << 14]
        targets = self.spread_targets(underflow)
        keys = self.digit_rows(2, targets, [16, 8], self.anchor[2])
        self.bag(keys, 0x0041, "BF16 underflow at anchor 0")
        targets = self.fill_targets(underflow, -(1 << 16), 1 << 16)
        targets = [t - (t % 256) for t in targets]
        keys = self.digit_rows(2, targets, [16, 8], self.anchor[2])
        self.bag(keys, 0x0042, "BF16 underflow at anchor 0, other lanes random")

        # Put every lane on an exponent boundary: E = 0 and 1 at anchor 0, E = 254 and 255 at 255
        sign = lambda: self.random.choice((-1, 1))
        targets = [sign() * (0x4000 + 256 * self.random.randint(1, 63)) for _ in range(ELEMENTS)]
        keys = self.digit_rows(2, targets, [16, 8], self.anchor[2])
        self.bag(keys, 0x0043, "E = 0 in every lane, nonzero fraction")
        targets = [sign() * (0x8000 + 256 * self.random.randint(0, 127)) for _ in range(ELEMENTS)]
        keys = self.digit_rows(2, targets, [16, 8], self.anchor[2])
        self.bag(keys, 0x0044, "E = 1 in every lane")
        targets = [sign() * self.random.randint(0x4000, 0x7FFF) for _ in range(ELEMENTS)]
        keys = self.digit_rows(1, targets, [8, 1, 0], self.anchor[1])
        self.bag(keys, 0x0045, "E = 255 in every lane")
        targets = [sign() * self.random.randint(0x2000, 0x3FDF) for _ in range(ELEMENTS)]
        keys = self.digit_rows(1, targets, [8, 1, 0], self.anchor[1])
        self.bag(keys, 0x0046, "E = 254 in every lane")

        # Take the anchor from the first lookup only
        other = self.add_row(3, Row(self.random_mantissas(), [140, 130, 120, 110]))
        first = self.add_row(15, Row(self.random_mantissas(), [90, 100, 110, 120]))
        self.bag([first, other, keys[0]], 0x0050, "anchor of table 15 over rows of 3 and 2")
        self.bag([other, first], 0x0051, "anchor of table 3 over a row of 15")

    def warm_lookups(self):
        words = []
        for index, key in enumerate(self.rows):
            table, row = key
            words.append(lookup_word(row, table, 0x8000 + index, True))
        return words

    def case_lookups(self):
        words = []
        for keys, bag_number, _ in self.bags:
            for position, (table, row) in enumerate(keys):
                last = position == len(keys) - 1
                # Later lookups carry other bag numbers and junk in bits 63:53, both ignored.
                number = bag_number if position == 0 else self.random.getrandbits(16)
                words.append(lookup_word(row, table, number, last, self.random.getrandbits(11)))
        return words

    def expected(self):
        results = []
        for index, key in enumerate(self.rows):
            table = key[0]
            results.append((reduce_bag([self.rows[key]], self.anchor[table]), 0x8000 + index))
        for keys, bag_number, _ in self.bags:
            anchor = self.anchor[keys[0][0]]
            results.append((reduce_bag([self.rows[k] for k in keys], anchor), bag_number))
        return results


# Case files

def hex_word(value, bits):
    return format(value, "0{}x".format(bits // 4))


def write_hex(path, header, words, bits):
    with open(path, "w") as handle:
        handle.write("// {}\n".format(header))
        for word in words:
            handle.write(hex_word(word, bits) + "\n")


def write_format_cases(directory, seed):
    cases = FormatCases(seed)
    cases.build()
    header = "Generated by model/erc_model.py (python3 model/erc_model.py --cases {} --seed {}); do not edit".format(
        directory, seed)

    warm = cases.warm_lookups()
    bags = cases.case_lookups()
    expected = cases.expected()
    print("format: {} rows, {} warm lookups, {} case lookups, {} results".format(
        len(cases.rows), len(warm), len(bags), len(expected)))

    setup = [cases.base[t] for t in range(TABLES)] + [cases.anchor[t] for t in range(TABLES)]
    setup += [len(cases.rows), len(warm), len(bags), len(expected)]
    write_hex(os.path.join(directory, "format_setup.hex"), header, setup, 32)

    row_words = []
    for (table, row), image in cases.rows.items():
        row_words.append(row_address(cases.base[table], row))
        row_words.extend(int.from_bytes(beat, "little") for beat in image.beats())
    write_hex(os.path.join(directory, "format_rows.hex"), header, row_words, 256)

    write_hex(os.path.join(directory, "format_lookups.hex"), header, warm + bags, 64)

    result_words = []
    for results, bag_number in expected:
        result_words.extend(result_beats(results))
        result_words.append(bag_number)
    write_hex(os.path.join(directory, "format_expected.hex"), header, result_words, 512)

    for keys, bag_number, note in cases.bags:
        print("  bag {:04x}: {} rows, {}".format(bag_number, len(keys), note))


# Spot checks

def self_check():
    checks = [
        (to_bf16(1, 141), 0x3F80),
        (to_bf16(-1, 141), 0xBF80),
        (to_bf16(0, 200), 0x0000),
        (to_bf16(INT32_MIN, 120), 0xC480),
        (to_bf16(0x101, 141), 0x4380),
        (to_bf16(0x103, 141), 0x4382),
        (to_bf16(0x1FF, 141), 0x4400),
        (to_bf16(0x4000, 255), 0x7F80),
        (to_bf16(-0x4000, 255), 0xFF80),
        (to_bf16(256, 0), 0x0000),
        (to_bf16(-256, 0), 0x8000),
        (to_bf16(1 << 15, 0), 0x0080),
        (align(127, 134, 117), INT32_MAX),
        (align(-128, 132, 116), INT32_MIN),
        (align(-1, 0, 255), -1),
        (align(1, 0, 255), 0),
        (align(-3, 112, 121), -2),
        (saturate(INT32_MAX + 5), INT32_MAX),
    ]

    # Worked examples of the design plan's number format
    example = sum(align(m, e, 127) for m, e in ((64, 127), (-96, 125), (100, 130), (37, 110)))
    checks += [
        (example, 215040),
        (to_bf16(example, 127), 0x4152),
        (to_bf16(132608, 127), 0x4102),
        (to_bf16(-132608, 127), 0xC102),
        (to_bf16(saturate(2 * align(127, 143, 127)), 127), 0x4800),
        (to_bf16(align(-128, 144, 127), 127), 0xC800),
        (to_bf16(align(64, 255, 250), 250), 0x7F80),
        (to_bf16(align(1, 0, 0), 0), 0x0000),
    ]
    failures = [index for index, (got, want) in enumerate(checks) if got != want]
    for index in failures:
        print("self-check {} failed: got {:#x}, want {:#x}".format(index, checks[index][0], checks[index][1]))
    print("self-check: {} of {} passed".format(len(checks) - len(failures), len(checks)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Ambriz-ERC reference model")
    parser.add_argument("--cases", default="tests/cases", help="directory for the generated case files")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    if not self_check():
        return 1
    os.makedirs(arguments.cases, exist_ok=True)
    write_format_cases(arguments.cases, arguments.seed)
    print("wrote format cases to {}".format(arguments.cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
