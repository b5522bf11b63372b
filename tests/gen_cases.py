#!/usr/bin/env python3
import copy
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import icc_model as icc  # noqa: E402

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"
HUE_VECTORS = 4

# record kinds and pixel flags, as read by the testbench
END, WRITE, PIXEL, COMMIT, CANCEL, MARK = range(6)
USER, LAST, CHECK = 1, 2, 4


def f16(value):
    return icc.round16(Fraction(value))


def pack(r, g, b):
    return (b & 0xfff) << 24 | (g & 0xfff) << 12 | (r & 0xfff)


def table_word(base, slope):
    return (slope & 0xffff) << 16 | (base & 0xffff)


def clamp(value, low, high):
    return max(low, min(high, value))


def hue_offsets(r, g, b):
    return (b & 0xff) << 16 | (g & 0xff) << 8 | (r & 0xff)


# production curves

def linear_light(code, component):
    scale = (1.0, 0.985, 1.015)[component]
    v = code / 4095
    if v <= 0.04045:
        return scale * v / 12.92
    return scale * ((v + 0.055) / 1.055) ** 2.4


def log_code(value, component):
    if value <= 0:
        return 0
    return clamp(round((math.log2(value) + 24.5) * 1598) + 40 * component, 0, 65535)


def hlg(e):
    if e <= 1 / 12:
        return math.sqrt(3 * e)
    return 0.17883277 * math.log(12 * e - 0.28466892) + 0.55991073


def output_code(code, component):
    v = 2.0 ** ((code - 40 * component) / 1598 - 24.5)
    return round(4095 * hlg(min(v / 1.2, 1.0)))


def segment_value(entry_bits):
    exponent = (entry_bits >> 10) & 0x1f
    fraction = entry_bits & 0x3ff
    if exponent == 0:
        return fraction / 2**24
    return (1024 + fraction) * 2.0 ** (exponent - 25)


def production_curve(table, entry):
    stage, component = divmod(table, 3)
    if stage == 0:
        base = f16(linear_light(16 * entry, component))
        slope = f16(Fraction(linear_light(16 * entry + 16, component)) - icc.f16_value(base))
        return table_word(base, slope)
    if stage == 1:
        if entry >> 7:
            return table_word(0, 0)
        start = (entry & 0x7f) << 8
        base = log_code(segment_value(start), component)
        slope = clamp(log_code(segment_value(start + 256), component) - base, -32768, 32767)
        return table_word(base, slope)
    low = output_code(256 * entry, component)
    high = output_code(256 * entry + 256, component)
    return table_word(16 * low, 16 * (high - low))


# coefficient sets, as register writes

# an int is taken as binary16 bits, a float as a value to round
def binary16(value):
    return value if isinstance(value, int) else f16(value)


def coefficients(gains=(1.0, 1.0, 1.0), matrix=None, slopes=(0x400,) * 3, offsets=(0, 0, 0),
                 saturation=0x400, vectors=()):
    matrix = matrix or [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]
    writes = []
    for c in range(3):
        writes.append((icc.ADDR_GAIN + c, binary16(gains[c])))
    for r in range(3):
        for k in range(3):
            writes.append((icc.ADDR_MATRIX + 3 * r + k, binary16(matrix[r][k])))
    for c in range(3):
        writes.append((icc.ADDR_GRADE_SLOPE + c, slopes[c]))
        writes.append((icc.ADDR_GRADE_OFFSET + c, offsets[c] & 0xfff))
    writes.append((icc.ADDR_GRADE_SATURATION, saturation))
    for i in range(HUE_VECTORS):
        center, width, softness, offset = vectors[i] if i < len(vectors) else (0, 0, 0, (0, 0, 0))
        base = icc.ADDR_HUE + 4 * i
        writes += [(base, center), (base + 1, width), (base + 2, softness),
                   (base + 3, hue_offsets(*offset))]
    return writes


BT709_TO_BT2020 = [[0.6274, 0.3293, 0.0433], [0.0691, 0.9195, 0.0114], [0.0164, 0.0880, 0.8956]]

PRODUCTION = coefficients(
    gains=(1.08, 1.0, 0.93),
    matrix=BT709_TO_BT2020,
    slopes=(0x3f6, 0x40c, 0x400),
    offsets=(-3, 2, 5),
    saturation=0x4cd,
    vectors=[(120, 90, 10, (6, -2, -5)), (420, 120, 6, (-4, 8, -3)), (760, 100, 12, (-6, 3, 10)),
             (1290, 110, 8, (10, -6, 4))])


# pictures: every color sits in one 16-code bin per component, and the noise stays in it,
# so a picture reads few table entries

PALETTE = {
    "white": (3071, 3071, 3071), "yellow": (3071, 3071, 8), "cyan": (8, 3071, 3071),
    "green": (8, 3071, 8), "magenta": (3071, 8, 3071), "red": (3071, 8, 8), "blue": (8, 8, 3071),
    "black": (264, 264, 264), "skin": (2904, 2152, 1704), "shadow": (2296, 1608, 1256),
    "sky": (1096, 1800, 3304), "haze": (1496, 2200, 3496), "leaf": (696, 1896, 600),
    "moss": (392, 1096, 344), "grey": (1800, 1800, 1800), "night": (184, 168, 200),
}

SCENES = {
    "bars": ["white", "yellow", "cyan", "green", "magenta", "red", "blue", "black"],
    "portrait": ["night", "shadow", "skin", "skin", "skin", "shadow", "night", "grey"],
    "landscape": ["sky", "haze", "sky", "haze", "leaf", "moss", "leaf", "moss"],
    "street": ["grey", "night", "grey", "red", "grey", "blue", "night", "white"],
}


def noisy(rng, color):
    return tuple((c & ~15) | rng.randrange(16) for c in color)


def picture_line(rng, scene, width):
    names = SCENES[scene]
    return [pack(*noisy(rng, PALETTE[names[x * len(names) // width]])) for x in range(width)]


def picture(rng, scenes, width):
    return [picture_line(rng, scene, width) for scene in scenes]


def binned(rng, bins, count):
    return [pack(*(16 * rng.choice(bins) + rng.randrange(16) for _ in range(3))) for _ in range(count)]


class Case:

    def __init__(self, name, alternate=False):
        self.name = name
        self.lines = []
        self.model = icc.IccModel(hue_vectors=HUE_VECTORS)
        self.alternate = icc.IccModel(hue_vectors=HUE_VECTORS) if alternate else None
        if alternate:
            self.alternate.tables = self.model.tables
        self.held = {}
        self.notes = []

    def record(self, kind, flags=0, gap=0, x=0, y=0, z=0):
        self.lines.append(f"{kind:02x}{flags:02x}{gap:04x}00{x:010x}{y:010x}{z:010x}")

    def write(self, address, data):
        outcome = self.model.write(address, data)
        assert outcome == "OK", (self.name, hex(address), outcome)
        if self.alternate and (address == icc.ADDR_BLANK_CLOCKS or address >= icc.ADDR_TABLE):
            self.alternate.write(address, data)
        self.record(WRITE, x=address, y=data)

    def writes(self, items):
        # registers that already hold the value are skipped to keep the runs short
        for address, data in items:
            if address in self.model.registers:
                width = self.model.registers[address][0]
                if self.model.shadow[address] == data & ((1 << width) - 1):
                    continue
            self.write(address, data)

    def commit(self):
        self.model.commit()
        self.record(COMMIT)

    def mark(self, number):
        self.record(MARK, x=number)

    def future(self, items):
        scratch = copy.deepcopy(self.model)
        for address, data in items:
            scratch.write(address, data)
        scratch.commit()
        scratch.start_of_frame()
        scratch.swap_done()
        return scratch

    def load_tables(self, scratch, pixels, curve):
        # fill what each pixel reads from the curve, then write only the entries whose held word differs
        wanted = {}
        for data in pixels:
            while True:
                changed = False
                for table, entry in scratch.tables_used(data):
                    word = curve(table, entry)
                    wanted[(table, entry)] = word
                    if scratch.tables[table][entry] != word:
                        scratch.tables[table][entry] = word
                        changed = True
                if not changed:
                    break
        for (table, entry), word in sorted(wanted.items()):
            if self.held.get((table, entry)) != word:
                self.write(icc.ADDR_TABLE + 256 * table + entry, word)
                self.held[(table, entry)] = word
        return len(wanted)

    def configure(self, items, pixels, curve, commit=True):
        scratch = self.future(items if commit else [])
        count = self.load_tables(scratch, pixels, curve)
        if self.alternate:
            count += self.load_tables(copy.deepcopy(self.alternate), pixels, curve)
        if commit:
            self.writes(items)
            self.commit()
        return count

    def pixel(self, data, user=False, last=False, gap=0):
        if user:
            self.model.start_of_frame()
            self.model.swap_done()
        expected = self.model.pixel(data)
        other = self.alternate.pixel(data) if self.alternate else expected
        flags = CHECK | (USER if user else 0) | (LAST if last else 0)
        self.record(PIXEL, flags, gap, data, expected, other)
        return expected

    def frame(self, lines, gaps=None, line_gap=0, first_gap=0, end_line=True, start=True):
        gaps = gaps or (lambda y, x: 0)
        for y, line in enumerate(lines):
            for x, data in enumerate(line):
                gap = gaps(y, x)
                if x == 0:
                    gap = first_gap if y == 0 else line_gap
                last = x == len(line) - 1 and (end_line or y < len(lines) - 1)
                self.pixel(data, user=(start and x == 0 and y == 0), last=last, gap=gap)

    def save(self):
        self.record(END)
        path = CASES / f"{self.name}.hex"
        path.write_text(f"// generated by {COMMAND}\n" + "\n".join(self.lines) + "\n")
        pixels = sum(1 for line in self.lines if line.startswith("02"))
        frames = sum(1 for line in self.lines if line[:2] in ("01", "03", "04"))
        note = "; ".join(self.notes)
        print(f"{path.relative_to(ROOT)}: {pixels} pixels, {frames} frames" + (f"; {note}" if note else ""))


def flatten(lines):
    return [data for line in lines for data in line]


def blank(case, clocks=16):
    case.write(icc.ADDR_BLANK_CLOCKS, clocks)


# cases

def basic(rng):
    case = Case("basic")
    blank(case)
    pixels = [pack(*noisy(rng, PALETTE[name])) for name in SCENES["bars"] + SCENES["portrait"][:4]]
    entries = case.configure([], pixels, production_curve, commit=False)
    case.mark(1)
    for i, data in enumerate(pixels):
        case.pixel(data, user=(i == 0), last=(i % 5 == 4), gap=rng.choice([0, 0, 1, 3]))
    case.notes.append(f"{entries} table entries")
    case.save()


def workload(rng):
    case = Case("workload")
    blank(case)
    lines = picture(rng, ["bars", "portrait", "landscape", "street", "portrait", "landscape", "bars", "street"], 96)
    entries = case.configure(PRODUCTION, flatten(lines), production_curve)
    case.frame(lines)
    case.notes.append(f"{entries} table entries")
    case.save()


def gaps(rng):
    case = Case("gaps")
    blank(case)
    items = coefficients(gains=(0.9, 1.1, 1.0), matrix=BT709_TO_BT2020, slopes=(0x420, 0x3e0, 0x400),
                         offsets=(4, -6, 0), saturation=0x380,
                         vectors=[(200, 150, 4, (20, -10, 5)), (900, 200, 3, (-15, 25, -20))])
    frames = [picture(rng, ["bars", "portrait", "landscape"], 20), picture(rng, ["street", "bars"], 12),
              [picture_line(rng, "portrait", 1)], picture(rng, ["landscape", "street", "bars", "portrait"], 9)]
    entries = case.configure(items, [d for f in frames for d in flatten(f)], production_curve)

    def pattern(y, x):
        return rng.choice([0, 0, 0, 1, 1, 2, 5, 17])

    case.frame(frames[0], gaps=pattern, line_gap=40)
    case.frame(frames[1], gaps=pattern, line_gap=1, first_gap=300)
    case.frame(frames[2], first_gap=3)
    case.frame(frames[3], gaps=lambda y, x: 1, end_line=False)
    case.notes.append(f"{entries} table entries")
    case.save()


# direct configurations: linearize slope 0 places a chosen binary16 value per entry, and
# a log table with slope 0 then places a chosen 16-bit code per binary16 segment.

class Direct:

    def __init__(self):
        self.words = {}
        self.codes = [{}, {}, {}]

    def set(self, table, entry, word):
        self.words[(table, entry)] = word

    def __call__(self, table, entry):
        return self.words.get((table, entry), production_curve(table, entry))

    def place(self, rng, triple):
        # one linearize entry and one log segment per distinct code of a component
        return pack(*(self.code(rng, c, table_word(triple[c], 0)) for c in range(3)))

    def code(self, rng, component, log_word):
        # the linearize result has weight 128 in the log segment, so log_word may interpolate
        if log_word not in self.codes[component]:
            used = set(self.codes[component].values())
            entry = rng.choice([e for e in range(1, 120) if e not in used])
            self.codes[component][log_word] = entry
            self.set(component, entry, table_word((entry << 8) | 0x80, 0))
            self.set(3 + component, entry, log_word)
        return 16 * self.codes[component][log_word] + rng.randrange(16)

    def fine_output(self):
        # y = 15 * x[15:8] + x[7:0], so every step of a qualified code moves the output
        for c in range(3):
            for e in range(256):
                self.set(6 + c, e, table_word(240 * e, 4096))


def play(case, items, pixels, curve):
    entries = case.configure(items, pixels, curve)
    for i, data in enumerate(pixels):
        case.pixel(data, user=(i == 0), last=(i == len(pixels) - 1))
    return entries


def extremes_float(rng):
    case = Case("extremes_float")
    blank(case)
    ties = {"linearize": 0, "gain": 0, "fp32": 0, "round16": 0}
    counts = []

    # subnormal values through every float unit
    curve = Direct()
    for c in range(3):
        for e in range(8):
            base = rng.randrange(0, 0x400) | (0x8000 if rng.random() < 0.2 else 0)
            slope = rng.randrange(0, 0x400) | (0x8000 if rng.random() < 0.3 else 0)
            curve.set(c, e, table_word(base, slope))
    items = coefficients(gains=(0x3800, 0x3c00, 0x2000),
                         matrix=[[0x3c00, 0xbc00, 0x3c00], [0x0400, 0x3c00, 0x8000], [0x3800, 0x3800, 0x0001]])
    pixels = binned(rng, range(8), 14) + [pack(x, x, x) for x in (0, 1, 15, 16, 127)]
    counts.append(play(case, items, pixels, curve))
    case.mark(1)

    # saturation and sign: huge tables, gains and coefficients, cancellation to +0
    curve = Direct()
    for c in range(3):
        for e in range(8):
            base = rng.choice([0x7bff, 0xfbff, 0x7800, 0x5bff, 0xd000, 0x0000, 0x8000])
            slope = rng.choice([0x7bff, 0xfbff, 0x7000, 0x0000, 0x3c00])
            curve.set(c, e, table_word(base, slope))
    items = coefficients(gains=(0x7bff, 0x3c00, 0x5000),
                         matrix=[[0x7bff, 0x7bff, 0xfbff], [0x3c00, 0xbc00, 0x0000], [0xfbff, 0x4000, 0x7bff]])
    pixels = binned(rng, range(8), 14) + [pack(x, x, x) for x in (0, 8, 127)]
    counts.append(play(case, items, pixels, curve))
    case.mark(2)

    # all-ones exponents in tables and coefficients read as the largest finite value
    curve = Direct()
    patterns = [0x7c00, 0x7e00, 0x7fff, 0xfc00, 0xfc01, 0xffff, 0x3c00, 0x0001]
    for c in range(3):
        for e in range(8):
            curve.set(c, e, table_word(rng.choice(patterns), rng.choice(patterns)))
    items = coefficients(gains=(0x7c00, 0xfe00, 0x7fff),
                         matrix=[[0x7c01, 0x0001, 0x0000], [0xfc00, 0x7c00, 0x3c00], [0x0400, 0xffff, 0x7e00]])
    counts.append(play(case, items, binned(rng, range(8), 14), curve))
    case.mark(3)

    # ties: slope-0 entries set the matrix inputs, so products and sums can be placed on a half quantum
    curve = Direct()
    values = [0x3c00, 0x3c01, 0x3c03, 0x3e00, 0x3401, 0x0c00, 0x0001, 0x0003, 0x13ff, 0x1400, 0x6bff,
              0xbc01, 0x4001, 0x2c00, 0x0401, 0x3bff]
    for c in range(3):
        for e in range(8):
            curve.set(c, e, table_word(values[(2 * e + 5 * c) % 16], 0))
        # entries 8 to 11: base plus slope times 8 / 16 lands on a tie
        for e in range(8, 12):
            curve.set(c, e, table_word(0x3c00 + e, 0x1400))
    items = coefficients(gains=(0x3c00, 0x3e00, 0x3c00),
                         matrix=[[0x3c00, 0x0c00, 0x0c00], [0x3c01, 0x3c01, 0x1400], [0x3e00, 0xbc00, 0x0001]])
    scratch = case.future(items)
    pixels = []
    for _ in range(4000):
        data = pack(*(rng.randrange(12) * 16 + rng.choice([0, 8, 8, 3]) for _ in range(3)))
        found = tie_kinds(scratch, data, curve)
        if found and len(pixels) < 16 and (len(found) > 1 or rng.random() < 0.2):
            pixels.append(data)
            for kind in found:
                ties[kind] += 1
    counts.append(play(case, items, pixels, curve))
    case.notes.append("entries " + ", ".join(map(str, counts)))
    case.notes.append("pixels with ties " + ", ".join(f"{k} {v}" for k, v in ties.items()))
    assert all(ties.values()), ties
    case.save()


def is_tie(value, quantum):
    return (Fraction(value) / quantum).denominator == 2


def f16_quantum(value):
    exponent = max(icc.floor_log2(abs(value)), -14) if value else -14
    return Fraction(2) ** (exponent - 10)


def fp32_quantum(value):
    return Fraction(2) ** (icc.floor_log2(abs(value)) - 23)


def tie_kinds(model, data, curve):
    found = set()
    codes = [(data >> (12 * c)) & 0xfff for c in range(3)]
    linear = []
    for c in range(3):
        word = curve(c, codes[c] >> 4)
        exact = icc.f16_value(word & 0xffff) + icc.f16_value(word >> 16) * (codes[c] & 15) / 16
        if exact and is_tie(exact, f16_quantum(exact)):
            found.add("linearize")
        linear.append(icc.round16(exact))
    gained = []
    for c in range(3):
        exact = icc.f16_value(linear[c]) * icc.f16_value(model.active[icc.ADDR_GAIN + c])
        if exact and is_tie(exact, f16_quantum(exact)):
            found.add("gain")
        gained.append(icc.round16(exact))
    for r in range(3):
        row = [model.active[icc.ADDR_MATRIX + 3 * r + k] for k in range(3)]
        p = [icc.f16_value(row[k]) * icc.f16_value(gained[k]) for k in range(3)]
        exact = p[0] + p[1]
        if exact and is_tie(exact, fp32_quantum(exact)):
            found.add("fp32")
        exact = icc.fp32_round(exact) + p[2]
        if exact and is_tie(exact, fp32_quantum(exact)):
            found.add("fp32")
        s = icc.fp32_round(exact)
        if s and is_tie(s, f16_quantum(s)):
            found.add("round16")
    return found


def fixed_ties(model, data):
    # graded codes come straight from the log bases here, so the ties are counted from the codes
    found = set()
    w = [0, 0, 0]
    codes = [(data >> (12 * c)) & 0xfff for c in range(3)]
    logs = []
    for c in range(3):
        x = model.tables[c][codes[c] >> 4] & 0xffff
        word = model.tables[3 + c][x >> 8]
        product = icc.signed(word >> 16, 16) * (x & 0xff)
        if product % 256 == 128:
            found.add("log")
        logs.append(icc.log_encode(x, word))
    slopes = [model.active[icc.ADDR_GRADE_SLOPE + c] for c in range(3)]
    if any((logs[c] * slopes[c]) % 1024 == 512 for c in range(3)):
        found.add("grade")
    w = icc.grade(logs, slopes, [model.active[icc.ADDR_GRADE_OFFSET + c] for c in range(3)],
                  model.active[icc.ADDR_GRADE_SATURATION])
    h = icc.hue(*w)
    vectors = model.hue_vector_set()
    for c in range(3):
        acc = sum(icc.hue_key(h, center, width, softness) * offsets[c]
                  for center, width, softness, offsets in vectors)
        if acc % 4 == 2:
            found.add("qualify")
    z = icc.qualify(w, vectors)
    for c in range(3):
        word = model.tables[6 + c][z[c] >> 8]
        if (256 * (word & 0xffff) + icc.signed(word >> 16, 16) * (z[c] & 0xff)) % 4096 == 2048:
            found.add("re-encode")
    return found


def extremes_fixed(rng):
    case = Case("extremes_fixed")
    blank(case)
    counts = []

    # log and grade saturation: log codes pinned at 0 and 65535, grade offsets and gains at their ends
    curve = Direct()
    for c in range(3):
        for e in range(256):
            curve.set(3 + c, e, table_word(rng.choice([0xffff, 0xff00, 0x0000, 0x0040, 0x8000]),
                                           rng.choice([0x7fff, 0x8000, 0x0001, 0xffff, 0x0100])))
    items = coefficients(slopes=(0xfff, 0x000, 0x7ff), offsets=(0x7ff, -0x800, 0x123), saturation=0xfff)
    counts.append(play(case, items, binned(rng, [1, 40, 120, 200, 255], 16), curve))
    case.mark(1)

    # hue: grey pixels, wrap-around at 0 and 1535, equal components at sector edges, q at 255
    curve = Direct()
    triples = [(30000, 30000, 30000), (0, 0, 0), (65535, 65535, 65535),
               (40000, 20000, 20001), (40000, 20001, 20000), (40000, 39999, 20000),
               (20000, 40000, 40000), (20000, 20000, 40000), (40000, 40000, 20000),
               (40000, 20000, 40000), (20001, 20000, 20000), (20000, 20001, 20000),
               (20000, 20000, 20001), (65535, 0, 1), (65535, 1, 0), (1, 0, 0),
               (40000, 0, 1), (40000, 1, 0), (0, 40000, 1), (1, 0, 40000),
               (65535, 0, 65535), (20000, 65535, 40000), (40000, 39999, 40000), (0, 65535, 0)]
    pixels = [curve.place(rng, triple) for triple in triples]
    vectors = [(0, 40, 8, (100, -100, 50)), (1530, 20, 0, (-128, 127, 127)), (5, 255, 255, (127, 127, -128)),
               (767, 255, 1, (-128, -128, -128)), (1535, 3, 4, (1, -1, 3)), (256, 0, 0, (127, 127, 127))]
    counts.append(play(case, coefficients(vectors=vectors), pixels, curve))
    case.mark(2)

    # ties in the fixed-point roundings: odd log slopes at t = 128, grade and saturation by one half,
    # hue offsets of two quarters, and re-encode bases on a half step
    curve = Direct()
    levels = [rng.randrange(1, 65535) for _ in range(6)]
    triples = [(rng.choice(levels), rng.choice(levels), rng.choice(levels)) for _ in range(20)]
    pixels = [curve.place(rng, triple) for triple in triples]
    for c in range(3):
        for word, entry in curve.codes[c].items():
            curve.set(3 + c, entry, table_word(word, rng.choice([1, 3, -5, 255, -32767])))
        for e in range(256):
            curve.set(6 + c, e, table_word(rng.randrange(0, 4096) * 16 + 8, rng.choice([0, 16, -16, 4096, -4096])))
    items = coefficients(slopes=(0x200, 0x600, 0x401), offsets=(1, -1, 0), saturation=0x600,
                         vectors=[(h, 255, 1, (2, -2, 6)) for h in (0, 384, 768, 1152)])
    counts.append(play(case, items, pixels, curve))
    ties = {}
    for data in pixels:
        for kind in fixed_ties(case.model, data):
            ties[kind] = ties.get(kind, 0) + 1
    case.notes.append("pixels with ties " + ", ".join(f"{k} {v}" for k, v in sorted(ties.items())))
    case.mark(3)

    # re-encode saturation at 0 and 4095
    curve = Direct()
    for c in range(3):
        for e in range(256):
            curve.set(6 + c, e, table_word(rng.choice([0xffff, 0xfff0, 0x0000, 0x0008]),
                                           rng.choice([0x7fff, 0x8000, 0x0000, 0xfff0])))
    items = coefficients(offsets=(0x7ff, -0x800, 0), vectors=[(0, 255, 0, (127, -128, 0))])
    counts.append(play(case, items, binned(rng, [3, 90, 180, 250], 16), curve))
    case.mark(4)

    # saturation about luma, one frame per value, so that 1024 - a has a Booth digit of -2 at each
    # radix-4 position from 0 to 5 (position 6 cannot hold one)
    curve = Direct()
    curve.fine_output()
    pool = [[rng.randrange(30000, 34000) for _ in range(16)] for _ in range(3)]
    top = [table_word(0xffc0, 0x0100), table_word(0xffff, 0x0002), table_word(0xfff0, 0x7fff),
           table_word(0xffff, 0), table_word(0xfffe, 0), table_word(0xfffe, 0x0002)]
    for index, saturation in enumerate((0x400, 0x3d2, 0x402, 0x3f8, 0x3e0, 0x380, 0x200, 0x600, 0xb00)):
        pixels = [curve.place(rng, [rng.choice(pool[c]) for c in range(3)]) for _ in range(20)]

        # log codes at and past 65535 with the grade at unity, where the fine output table tells them from 65534
        for i in range(12 if index == 0 else 0):
            words = [top[(i + 2 * c) % 6] if (i + c) % 4 else table_word(rng.choice(pool[c]), 0) for c in range(3)]
            pixels.append(pack(*(curve.code(rng, c, words[c]) for c in range(3))))
        counts.append(play(case, coefficients(saturation=saturation), pixels, curve))
    case.mark(5)

    # softness of 128 and more at distances whose radix-4 digits pick 3S; vector 3 is written
    # first, so a write to another vector that leaks into it changes the keys
    curve = Direct()
    curve.fine_output()
    vectors = [(3, 24, 128, (20, -16, 12)), (400, 24, 200, (-18, 14, 22)), (2036, 24, 255, (16, 20, -24)),
               (1000, 24, 140, (-22, -12, 18))]
    items = coefficients(vectors=vectors)
    last_vector = [item for item in items if icc.ADDR_HUE + 12 <= item[0] < icc.ADDR_HUE + 16]
    items = last_vector + [item for item in items if item not in last_vector]
    pixels = []
    for center, width, softness, offsets in vectors:
        for distance in (3, -3, 7, -7, 1, -2, 0, 11):
            pixels.append(curve.place(rng, hue_triple(rng, (center + distance) % 1536)))
    rng.shuffle(pixels)
    counts.append(play(case, items, pixels, curve))
    soft = [sum(0 < icc.hue_key(icc.hue(*graded(case.model, data)), *vector[:3]) < 255 for data in pixels)
            for vector in vectors]
    assert all(soft), soft
    case.notes.append("soft keys per vector " + ", ".join(map(str, soft)))
    case.notes.append("entries " + ", ".join(map(str, counts)))
    case.save()


def hue_triple(rng, hue):
    # graded codes of exactly this hue, kept within a few re-encode entries
    sector, fraction = divmod(hue, 256)
    q = fraction if sector % 2 == 0 else 255 - fraction
    low = rng.randrange(20000, 20400)
    high = low + rng.randrange(3000, 4000)
    mid = low + -(-q * (high - low) // 256)
    order = [(0, 1, 2), (1, 0, 2), (1, 2, 0), (2, 1, 0), (2, 0, 1), (0, 2, 1)][sector]
    triple = [0, 0, 0]
    for index, value in zip(order, (high, mid, low)):
        triple[index] = value
    assert icc.hue(*triple) == hue, (hue, triple)
    return tuple(triple)


def graded(model, data):
    # the codes that reach qualify, for a case whose grade is the identity
    codes = [(data >> (12 * c)) & 0xfff for c in range(3)]
    linear = [icc.linearize(codes[c], model.tables[c][codes[c] >> 4]) for c in range(3)]
    return [icc.log_encode(linear[c], model.tables[3 + c][linear[c] >> 8]) for c in range(3)]


def r3_reload(rng):
    case = Case("r3_reload")
    blank(case)
    lines = picture(rng, ["bars", "portrait", "landscape"], 24)
    scratch = case.future(PRODUCTION)
    # stale words first, so the reload overwrites entries that the picture then reads
    for table in range(9):
        for entry in (0x30, 0x9b, 0xbc):
            case.write(icc.ADDR_TABLE + 256 * table + entry, rng.randrange(1 << 32))
            case.held[(table, entry)] = None
    entries = case.load_tables(scratch, flatten(lines), production_curve)
    case.writes(PRODUCTION)
    case.commit()
    case.frame(lines)
    case.notes.append(f"{entries} table entries")
    case.save()


def r4_pixel_reset(rng):
    case = Case("r4_pixel_reset", alternate=True)
    blank(case)
    lines = picture(rng, ["bars", "portrait", "landscape"], 16)
    entries = case.configure(PRODUCTION, flatten(lines), production_curve)
    case.frame(lines, gaps=lambda y, x: rng.choice([0, 0, 1, 2]), line_gap=12)
    case.notes.append(f"{entries} table entries")
    case.save()


def r5_blanking(rng):
    case = Case("r5_blanking")
    first = picture(rng, ["bars"] * 3 + ["portrait"] * 3 + ["landscape"] * 3 + ["street"] * 3, 4)
    second = picture(rng, ["landscape", "bars", "street", "portrait", "bars", "street"], 16)
    third = picture(rng, ["portrait", "bars", "portrait", "bars", "portrait"], 16)
    # a gapless stretch, in which every table access must be refused, then sparse pixels
    fourth = (flatten(first) + flatten(second)) * 12
    fourth_gaps = [0] * 1000 + [rng.choice([1, 1, 2, 3, 5]) for _ in range(len(fourth) - 1000)]

    case.load_tables(case.future([]), flatten(first), production_curve)
    case.mark(1)
    case.frame(first, line_gap=180, end_line=False)
    case.mark(2)

    # the second format reads new words in the log and re-encode stages
    def changed(table, entry):
        word = production_curve(table, entry)
        if table >= 3:
            word = table_word((word & 0xffff) ^ 0x0010, word >> 16)
        return word

    case.load_tables(case.future([]), flatten(second) + flatten(third) + fourth, changed)
    case.mark(3)
    case.frame(second, line_gap=60)
    case.mark(4)
    case.frame(third[:2], line_gap=1500)
    case.mark(5)
    case.frame(third[2:], line_gap=1500, first_gap=1500, start=False)
    case.mark(6)
    for i, data in enumerate(fourth):
        case.pixel(data, user=(i == 0), last=(i % 16 == 15), gap=fourth_gaps[i])
    case.save()


def r6_commit(rng):
    case = Case("r6_commit")
    blank(case)
    sets = {
        "A": PRODUCTION,
        "B": coefficients(gains=(1.2, 0.95, 1.05), matrix=[[0.9, 0.1, 0.0], [0.05, 0.9, 0.05], [0.0, 0.2, 0.8]],
                          slopes=(0x3c0, 0x440, 0x410), offsets=(10, -8, 3), saturation=0x300,
                          vectors=[(130, 120, 5, (-20, 10, 15)), (600, 200, 2, (12, -14, 8)),
                                   (900, 300, 1, (-9, 9, -9))]),
        "C": coefficients(gains=(0.8, 1.25, 1.0), matrix=BT709_TO_BT2020, slopes=(0x400, 0x3a0, 0x460),
                          offsets=(-12, 0, 9), saturation=0x500,
                          vectors=[(300, 250, 1, (15, 15, -25))]),
        "D": coefficients(gains=(1.0, 1.0, 1.3), matrix=[[1.1, -0.1, 0.0], [0.0, 1.0, 0.0], [-0.05, 0.0, 1.05]],
                          slopes=(0x380, 0x400, 0x400), offsets=(0, 20, -20), saturation=0x400,
                          vectors=[(50, 100, 2, (30, -30, 0)), (1400, 150, 3, (0, 20, -20))]),
    }
    frames = [picture(rng, scenes, 12) for scenes in (["bars", "portrait"], ["landscape", "bars", "portrait", "street"],
                                                        ["portrait", "landscape"], ["street", "portrait"],
                                                        ["bars", "landscape"], ["portrait", "street"])]
    for name, used in zip("ABCD", ([0, 1], [2], [3, 4], [5])):
        pixels = [d for i in used for d in flatten(frames[i])]
        case.load_tables(case.future(sets[name]), pixels, production_curve)

    # a swap one pixel early or late in any unit must change the boundary pixels
    old, new = frames[1][-1][-1], frames[2][0][0]
    groups = {"gain": range(0x10, 0x13), "matrix": range(0x20, 0x29), "grade": range(0x30, 0x39),
              "qualify": range(0x40, 0x58)}
    for group, addresses in groups.items():
        probe = case.future(sets["A"])
        for table in range(9):
            for entry in range(256):
                probe.tables[table][entry] = production_curve(table, entry)
        reference = (probe.pixel(old), probe.pixel(new))
        for address, data in sets["B"]:
            if address in addresses:
                probe.write(address, data)
        probe.commit()
        probe.start_of_frame()
        changes = [probe.pixel(old) != reference[0], probe.pixel(new) != reference[1]]
        assert all(changes), (group, changes)

    case.writes(sets["A"])
    case.commit()
    case.frame(frames[0])
    case.mark(1)
    case.frame(frames[1][:2])
    case.mark(2)
    case.writes(sets["B"])
    case.commit()
    case.mark(3)
    case.frame(frames[1][2:], start=False)
    case.frame(frames[2])
    case.mark(4)
    case.writes(sets["C"])
    case.mark(5)
    case.commit()
    case.mark(6)
    case.frame(frames[3])
    case.mark(7)
    case.writes(sets["D"])
    case.mark(8)
    case.frame(frames[4])
    case.mark(9)
    case.commit()
    case.frame(frames[5])
    case.save()


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build in (basic, workload, gaps, extremes_float, extremes_fixed, r3_reload, r4_pixel_reset,
                  r5_blanking, r6_commit):
        build(random.Random(build.__name__))


if __name__ == "__main__":
    main()
