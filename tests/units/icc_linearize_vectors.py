import random
import sys

from icc_table_vectors import TableStage, common, icc_model, traffic


def binary16(rng, low=0, high=30):
    return rng.getrandbits(1) << 15 | rng.randint(low, high) << 10 | rng.getrandbits(10)


def word(rng):
    kind = rng.random()
    base = binary16(rng)
    if kind < 0.25:
        slope = binary16(rng)
    elif kind < 0.45:
        # a slope of a power of two near the base's last place gives exact ties
        exponent = max(1, (base >> 10 & 0x1f) - 10 + rng.randint(0, 4))
        slope = rng.getrandbits(1) << 15 | min(exponent, 30) << 10
        if exponent < 1 or exponent > 30:
            slope = rng.getrandbits(1) << 15 | 1 << rng.randint(0, 9)
    elif kind < 0.65:
        # the slope nearly cancels the base for one weight
        weight = rng.randint(1, 15)
        slope = icc_model.round16(-icc_model.f16_value(base) * 16 / weight)
        slope = (slope & 0x8000) | max(0, min(0x7bff, (slope & 0x7fff) + rng.randint(-2, 2)))
    elif kind < 0.75:
        base = rng.randint(0x7800, 0x7bff) | rng.getrandbits(1) << 15
        slope = rng.randint(0x7000, 0x7bff) | (base & 0x8000)
    elif kind < 0.85:
        base = binary16(rng, 0, 2)
        slope = binary16(rng, 0, 3)
    else:
        return rng.getrandbits(32)
    return slope << 16 | base


def code(rng):
    return rng.getrandbits(12)


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    unit = TableStage("icc_linearize", 0, 7, 12, 16, icc_model.linearize)
    common(unit, rng, word, code)

    # directed words
    specials = [0x00000000, 0x80008000, 0x7c007c00, 0xfc00fc00, 0x7fff7fff, 0x7bff7bff, 0xfbff7bff, 0x7bfffbff,
                0x00010001, 0x80010001, 0x03ff0400, 0x3c00bc00, 0xbc003c00, 0x00000400, 0x04000000, 0x7bff0000]
    unit.blank_clocks = 6
    unit.load([[specials[e % len(specials)] if e < 64 else word(rng) for e in range(256)] for _ in range(3)])
    traffic(unit, rng, lambda r: r.randrange(64 * 16), 2000, 0.9)

    # fresh random tables
    for _ in range(3):
        unit.blank_clocks = 4
        unit.load([[word(rng) for _ in range(256)] for _ in range(3)])
        traffic(unit, rng, code, 2500, 0.9, 0.01, word)
        unit.idle(8)
    unit.close()


main()
