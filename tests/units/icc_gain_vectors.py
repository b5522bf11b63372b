import os
import random
import sys

from icc_fp_vectors import OP_READ, OP_WRITE, RESET_CLOCKS, ROOT, Writer, binary16, icc_model

ADDRESS = 0x0010
ONE = 0x3c00


def pack(values):
    return values[0] | values[1] << 16 | values[2] << 32


def sparse(rng, center, spread):
    # few significant bits, so that products often fall exactly on a tie
    exponent = min(30, max(0, center + rng.randint(-spread, spread)))
    fraction = rng.getrandbits(3) << rng.randint(0, 7)
    return rng.getrandbits(1) << 15 | exponent << 10 | (fraction & 0x3ff)


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    out = Writer(os.path.join(ROOT, "build", "rtl_fp", "icc_gain"), 3)

    shadow = [ONE] * 3
    active = [ONE] * 3

    for _ in range(RESET_CLOCKS):
        out.cycle(reset=1)

    def pixel(xs, sof=0, eol=0, swap=0):
        nonlocal active
        if swap:
            active = shadow[:]
        expected = [icc_model.gain(xs[c], active[c]) for c in range(3)]
        out.cycle(pixel=(1, sof, eol, swap, pack(xs)), expected_data=pack(expected))

    def write(index, value):
        shadow[index] = value & 0xffff
        out.cycle(request=(OP_WRITE, ADDRESS + index, value))
        out.response(0)

    def read(index):
        out.cycle(request=(OP_READ, ADDRESS + index, rng.getrandbits(32)))
        out.response(shadow[index])

    # reset gains read back and pass data unchanged
    for index in range(3):
        read(index)
    for _ in range(20):
        pixel([binary16(rng) for _ in range(3)])

    for address in (0x000f, 0x0013, 0x001f, 0x0110):
        out.cycle(request=(rng.choice((OP_READ, OP_WRITE)), address, rng.getrandbits(32)))

    for frame in range(120):
        style = frame % 4
        for index in range(3):
            if style == 0:
                value = rng.getrandbits(16)
            elif style == 1:
                value = binary16(rng, center=15, spread=4, finite=False)
            elif style == 2:
                value = sparse(rng, rng.randint(0, 30), 3)
            else:
                value = rng.choice([0x0000, 0x8000, ONE, 0x7c00, 0xfc00, 0x7fff, 0x0001, 0x03ff, 0x7bff, 0x0400])
            write(index, rng.getrandbits(16) << 16 | value)
            if rng.random() < 0.3:
                read(index)
        for _ in range(3):
            out.cycle()

        pixels = rng.randint(60, 200)
        for count in range(pixels):
            xs = []
            for c in range(3):
                gain_exponent = (active[c] if count else shadow[c]) >> 10 & 0x1f
                # aim the product at the normal, subnormal and saturating ranges
                center = rng.choice((15, 30 - gain_exponent, 45 - gain_exponent, 15 - gain_exponent, 5))
                if rng.random() < 0.3:
                    xs.append(sparse(rng, center, 3))
                else:
                    xs.append(binary16(rng, center, rng.choice((1, 4, 15))))
            pixel(xs, sof=int(count == 0), eol=int(rng.random() < 0.05), swap=int(count == 0))
            while rng.random() < 0.15:
                out.cycle()

        if frame == 60:
            for _ in range(RESET_CLOCKS):
                out.cycle(reset=1, pixel=(1, 1, 1, 1, pack(xs)))
            shadow[:] = [ONE] * 3
            active = [ONE] * 3
            for index in range(3):
                read(index)

    # products just below and above the rounding edge of 65504
    for index, value in enumerate([0x3c01, 0x3c00, 0xbc02]):
        write(index, value)
    out.cycle()
    out.cycle()
    out.cycle()
    first = True
    for x in range(0x7be0, 0x7c00):
        pixel([x, x, x ^ 0x8000], sof=int(first), swap=int(first))
        first = False

    for index in range(3):
        read(index)
    for _ in range(12):
        out.cycle()
    out.close()


if __name__ == "__main__":
    main()
