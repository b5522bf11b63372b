import random
import sys

from icc_table_vectors import TableStage, common, icc_model, traffic


def word(rng):
    kind = rng.random()
    if kind < 0.6:
        return rng.getrandbits(32)
    if kind < 0.8:
        # slopes that are multiples of 128 put ties on odd weights
        slope = (rng.choice([1, 3, -1, -3, 5, -255]) * 128) & 0xffff
        return slope << 16 | rng.getrandbits(16)
    return rng.choice([0x0000, 0x7fff, 0x8000, 0xffff]) << 16 | rng.choice([0x0000, 0x0001, 0x7fff, 0xff00, 0xffff])


def code(rng):
    return rng.getrandbits(16)


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    unit = TableStage("icc_log", 1, 4, 16, 16, icc_model.log_encode)
    common(unit, rng, word, code)
    for _ in range(3):
        unit.blank_clocks = 4
        unit.load([[word(rng) for _ in range(256)] for _ in range(3)])
        traffic(unit, rng, code, 2500, 0.9, 0.01, word)
        unit.idle(8)
    unit.close()


main()
