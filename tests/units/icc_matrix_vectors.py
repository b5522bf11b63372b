import os
import random
import sys

from icc_fp_vectors import OP_READ, OP_WRITE, RESET_CLOCKS, ROOT, Writer, binary16, icc_model, near

ADDRESS = 0x0020
IDENTITY = [[0x3c00 if r == k else 0 for k in range(3)] for r in range(3)]


def pack(values):
    return values[0] | values[1] << 16 | values[2] << 32


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    out = Writer(os.path.join(ROOT, "build", "rtl_fp", "icc_matrix"), 10)

    shadow = [row[:] for row in IDENTITY]
    active = [row[:] for row in IDENTITY]

    for _ in range(RESET_CLOCKS):
        out.cycle(reset=1)

    def pixel(xs, sof=0, eol=0, swap=0):
        nonlocal active
        if swap:
            active = [row[:] for row in shadow]
        out.cycle(pixel=(1, sof, eol, swap, pack(xs)), expected_data=pack(icc_model.matrix(xs, active)))

    def write(index, value):
        shadow[index // 3][index % 3] = value & 0xffff
        out.cycle(request=(OP_WRITE, ADDRESS + index, value))
        out.response(0)

    def read(index):
        out.cycle(request=(OP_READ, ADDRESS + index, rng.getrandbits(32)))
        out.response(shadow[index // 3][index % 3])

    # reset values read back and identity passes data unchanged
    for index in range(9):
        read(index)
    for _ in range(20):
        xs = [binary16(rng) for _ in range(3)]
        pixel(xs)

    # addresses around the matrix get no answer
    for address in (0x001f, 0x0029, 0x002f, 0x0120, 0x1020):
        out.cycle(request=(rng.choice((OP_READ, OP_WRITE)), address, rng.getrandbits(32)))

    frames = 240
    for frame in range(frames):
        # new coefficients, with upper data bits that must be ignored
        style = frame % 4
        for index in range(9):
            if style == 0:
                value = rng.getrandbits(16)
            elif style == 1:
                value = binary16(rng, center=15, spread=3)
            elif style == 2:
                value = binary16(rng, center=rng.randint(2, 28), spread=6, finite=False)
            else:
                value = rng.choice([0x0000, 0x8000, 0x3c00, 0xbc00, 0x7c00, 0xfc00, 0x7fff, 0x0001])
            write(index, rng.getrandbits(16) << 16 | value)
            if rng.random() < 0.3:
                read(index)
        for _ in range(3):
            out.cycle()

        # a frame that starts back to back with the last pixel of the previous one
        pixels = rng.randint(30, 90)
        for count in range(pixels):
            center = rng.randint(1, 29)
            spread = rng.choice((1, 3, 15))
            xs = [binary16(rng, center, spread) for _ in range(3)]
            if rng.random() < 0.25:
                coefficients = shadow if count == 0 else active
                xs[2] = cancel(rng, xs, rng.randrange(2), rng.randrange(3), coefficients)
            pixel(xs, sof=int(count == 0), eol=int(rng.random() < 0.1), swap=int(count == 0))
            while rng.random() < 0.2:
                out.cycle()

    # cancellation with exact coefficients, and a reset in the middle of traffic
    for index, value in enumerate([0x3c00, 0xbc00, 0x3c00, 0x4000, 0xc000, 0x3800, 0x3c00, 0x3c00, 0xbc00]):
        write(index, value)
    out.cycle()
    out.cycle()
    out.cycle()
    for count in range(3000):
        x = binary16(rng)
        xs = [x, near(rng, x) ^ 0x8000, binary16(rng, center=(x >> 10) & 0x1f, spread=2)]
        rng.shuffle(xs)
        pixel(xs, sof=int(count == 0), swap=int(count == 0))
        if count == 200:
            for _ in range(RESET_CLOCKS):
                out.cycle(reset=1, pixel=(1, 1, 1, 1, pack(xs)))
            shadow[:] = [row[:] for row in IDENTITY]
            active = [row[:] for row in IDENTITY]

    # ties in the second FP32 sum that decide the binary16 rounding
    for index, value in enumerate([0x3c00, 0x3be0, 0x3c00, 0xbc00, 0xbbe0, 0xbc00, 0x3c00, 0x3be0, 0xbc00]):
        write(index, value)
    out.cycle()
    out.cycle()
    out.cycle()
    first = True
    for x0 in range(0x3c00, 0x3c08):
        for x1 in (0x1010, 0x1008, 0x1410, 0x0c10):
            for x2 in (0x0001, 0x0002, 0x0003, 0x8001):
                pixel([x0, x1, x2], sof=int(first), swap=int(first))
                first = False

    # sums just below and above the rounding edge of 65504
    for index, value in enumerate([0x3c00, 0x3c00, 0x0000, 0xbc00, 0xbc00, 0x3c00, 0x3c00, 0x3800, 0x3400]):
        write(index, value)
    out.cycle()
    out.cycle()
    out.cycle()
    first = True
    for x0 in (0x7bff, 0x7bfe, 0x7bf0):
        for x1 in (0x4b80, 0x4bc0, 0x4c00, 0x4c40, 0x4e00, 0x5000, 0x5400):
            pixel([x0, x1, 0x3c00], sof=int(first), swap=int(first))
            first = False

    for index in range(9):
        read(index)
    for _ in range(12):
        out.cycle()
    out.close()


def cancel(rng, xs, k, row, coefficients):
    # a third input whose product nearly cancels an earlier one
    target = icc_model.f16_value(coefficients[row][k]) * icc_model.f16_value(xs[k])
    divisor = icc_model.f16_value(coefficients[row][2])
    if divisor == 0:
        return xs[2]
    guess = icc_model.round16(-target / divisor)
    return near(rng, guess) ^ 0x8000 if rng.random() < 0.5 else guess


if __name__ == "__main__":
    main()
