import random
import sys

from icc_grade_vectors import CODE_MAX, CoefficientUnit, icc_model

HUE = 0x0040


def qualify_registers(vectors):
    registers = {}
    for i in range(vectors):
        registers[HUE + 4 * i] = (11, 0)
        registers[HUE + 4 * i + 1] = (8, 0)
        registers[HUE + 4 * i + 2] = (8, 0)
        registers[HUE + 4 * i + 3] = (24, 0)
    return registers


def vector_set(active, vectors):
    result = []
    for i in range(vectors):
        offset = active[HUE + 4 * i + 3]
        offsets = tuple(icc_model.signed(offset >> (8 * c), 8) for c in range(3))
        result.append((active[HUE + 4 * i], active[HUE + 4 * i + 1], active[HUE + 4 * i + 2], offsets))
    return result


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    vectors = int(sys.argv[2]) if len(sys.argv) > 2 else 6
    rng = random.Random(seed)
    unit = CoefficientUnit(f"icc_qualify_{vectors}", 10, qualify_registers(vectors),
                           lambda codes, active: icc_model.qualify(codes, vector_set(active, vectors)))
    coverage = {"exact": 0, "grey": 0, "keyed": 0, "full": 0, "saturated": 0, "tie": 0, "low": 0, "high": 0, "far": 0}

    def field(rng, address):
        kind = (address - HUE) % 4
        if rng.random() < 0.1:
            return rng.getrandbits(32)
        if kind == 0:
            return rng.choice([rng.randrange(1536), rng.randrange(2048), 0, 1535, 1536, 2047])
        if kind == 1:
            return rng.choice([rng.getrandbits(8), 255, 255, 1, 0])
        if kind == 2:
            return rng.choice([rng.getrandbits(8), rng.getrandbits(3), 0, 1, 255])
        return rng.choice([rng.getrandbits(24), 0x7f7f7f, 0x808080, 0x80ff7f])

    def code(rng):
        kind = rng.random()
        if kind < 0.5:
            codes = [rng.getrandbits(16) for _ in range(3)]
        elif kind < 0.6:
            codes = [rng.choice([0, 1, 0x8000, 0xfffe, 0xffff]) for _ in range(3)]
        elif kind < 0.7:
            # two components equal, or a grey pixel
            value = rng.getrandbits(16)
            codes = [value, value, rng.choice([value, rng.getrandbits(16)])]
            rng.shuffle(codes)
        elif kind < 0.75:
            # a small spread, so that the fraction takes few values
            base = rng.randrange(0xfff0)
            codes = [base + rng.randrange(4) for _ in range(3)]
        elif kind < 0.8:
            # an exact fraction, which leaves a zero remainder in the divider
            low = rng.randrange(0xff00)
            scale = rng.randrange(1, (0xffff - low) // 256 + 1)
            codes = [low + 256 * scale, low + rng.randrange(256) * scale, low]
            rng.shuffle(codes)
            coverage["exact"] += 1
        else:
            # a hue at a chosen distance from a center
            i = rng.randrange(vectors)
            center = unit.active[HUE + 4 * i] % 1536
            width = unit.active[HUE + 4 * i + 1]
            target = (center + rng.choice([-1, 1]) * rng.choice([0, 1, width - 1, width, width + 1])) % 1536
            sector, fraction = divmod(target, 256)
            if sector % 2:
                fraction = 255 - fraction
            high = rng.randrange(256, 0x10000)
            low = rng.randrange(high - 255)
            mid = low + ((high - low) * fraction + 255) // 256
            mid = min(mid, high)
            order = [(0, 1, 2), (1, 0, 2), (1, 2, 0), (2, 1, 0), (2, 0, 1), (0, 2, 1)][sector]
            codes = [0, 0, 0]
            codes[order[0]], codes[order[1]], codes[order[2]] = high, mid, low
        h = icc_model.hue(*codes)
        coverage["grey"] += h is None
        acc = [0, 0, 0]
        for center, width, softness, offsets in vector_set(unit.active, vectors):
            key = icc_model.hue_key(h, center, width, softness)
            acc = [acc[c] + key * offsets[c] for c in range(3)]
            coverage["keyed"] += key > 0
            coverage["full"] += key == 255
            coverage["far"] += key > 0 and center > 1535
            if h is not None:
                d0 = abs(h - center)
                distance = min(d0, abs(1536 - d0))
                coverage["saturated"] += distance < width and (distance * softness) >> 2 >= 255
        result = icc_model.qualify(codes, vector_set(unit.active, vectors))
        coverage["low"] += result.count(0)
        coverage["high"] += result.count(CODE_MAX)
        coverage["tie"] += any(acc[c] % 4 == 2 for c in range(3))
        return codes

    def load():
        for address in rng.sample(sorted(unit.registers), rng.randrange(1, 12)):
            unit.write(address, field(rng, address), wait=rng.randrange(1, 4))
            if rng.random() < 0.3:
                unit.read(rng.choice(sorted(unit.registers)), wait=rng.randrange(1, 4))

    for _ in range(3):
        unit.cycle(reset=1)

    # reset values, write and read-back, and addresses next to the vectors
    for address in sorted(unit.registers):
        unit.read(address)
    for address in sorted(unit.registers):
        unit.write(address, rng.getrandbits(32))
        unit.read(address)
    for address in (0x0000, 0x0038, 0x003f, HUE + 4 * vectors, HUE + 4 * vectors + 3, 0x005f, 0x0060,
                    0x1040, 0x8040, 0xffff):
        if address not in unit.registers:
            unit.stray(address)

    # wide vectors with steep and flat softness, then random sets
    for softness in (0, 1, 4, 255):
        for i in range(vectors):
            unit.write(HUE + 4 * i, rng.randrange(2048), wait=1)
            unit.write(HUE + 4 * i + 1, 255, wait=1)
            unit.write(HUE + 4 * i + 2, softness, wait=1)
            unit.write(HUE + 4 * i + 3, rng.choice([0x7f7f7f, 0x808080, rng.getrandbits(24)]), wait=1)
        unit.frames(rng, code, 2, 0.9, lambda: None)
    unit.frames(rng, code, 12, 1.0, load)
    unit.frames(rng, code, 8, 0.7, load)

    # reset in mid-stream, with a pixel in the reset clock
    unit.cycle(pixel=(1, 1, 0, 1, code(rng)))
    unit.cycle(pixel=(1, 0, 0, 0, code(rng)))
    unit.cycle(reset=1, pixel=(1, 0, 0, 0, code(rng)))
    unit.cycle(pixel=(1, 0, 0, 0, code(rng)))
    unit.frames(rng, code, 4, 0.9, load)
    unit.idle(12)

    unit.close()
    print(f"# {unit.pixels} pixels, {unit.swaps} swaps, {unit.writes} writes, {unit.reads} reads, {coverage}",
          file=sys.stderr)
    assert unit.pixels > 5000 and unit.swaps > 10 and unit.reads > 50
    assert min(coverage.values()) > 20, coverage


if __name__ == "__main__":
    main()
