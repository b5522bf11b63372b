import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import icc_model  # noqa: E402

OP_WRITE = 0
OP_READ = 1
CODE_MAX = 0xffff
GRADE_SLOPE = 0x0030
GRADE_OFFSET = 0x0034
GRADE_SATURATION = 0x0038


class CoefficientUnit:
    """Clock-by-clock reference of a unit with shadow and active coefficients, written to the testbench's vector files."""

    def __init__(self, name, latency, registers, function):
        self.directory = os.path.join(ROOT, "build", "rtl_grade", name)
        os.makedirs(self.directory, exist_ok=True)
        self.latency = latency
        self.registers = registers
        self.function = function
        self.shadow = {address: reset for address, (_, reset) in registers.items()}
        self.active = dict(self.shadow)
        self.stimulus = []
        self.expected = []
        self.known = False
        self.pipe = [None] * latency
        self.request = None
        self.answer = None
        self.pixels = 0
        self.swaps = 0
        self.writes = 0
        self.reads = 0

    def cycle(self, reset=0, pixel=None, request=None):
        valid, sof, eol, swap, codes = pixel if pixel else (0, 0, 0, 0, [0, 0, 0])
        cfg_valid, op, address, data = (1,) + request if request else (0, 0, 0, 0)
        packed = sum(code << (16 * c) for c, code in enumerate(codes))
        self.stimulus.append(f"{reset:x} {valid:x} {sof:x} {eol:x} {swap:x} {packed:012x} "
                             f"{cfg_valid:x} {op:x} {address:04x} {data:08x}")

        # outputs in this clock
        if not self.known:
            self.expected.append("0")
        else:
            out_valid, out_sof, out_eol, out_swap, out_data = self.pipe[-1] or (0, 0, 0, 0, None)
            check_data = 0 if out_data is None else 1
            packed_out = 0 if out_data is None else sum(v << (16 * c) for c, v in enumerate(out_data))
            rsp_valid, rsp_data = (1, self.answer) if self.answer is not None else (0, 0)
            self.expected.append(f"1 {out_valid:x} {out_sof:x} {out_eol:x} {out_swap:x} {check_data:x} "
                                 f"{packed_out:012x} {rsp_valid:x} 0 {rsp_data:08x}")

        # the pixel in this clock still sees the shadow as it was before a write in the same clock
        entering = None
        if valid:
            if swap:
                self.active = dict(self.shadow)
                self.swaps += 1
            entering = (1, sof, eol, swap, self.function(codes, self.active))
            self.pixels += 1

        answer_next = None
        if self.request:
            op_now, address_now, data_now = self.request
            width = self.registers[address_now][0]
            if op_now == OP_WRITE:
                self.shadow[address_now] = data_now & ((1 << width) - 1)
                answer_next = 0
                self.writes += 1
            else:
                answer_next = self.shadow[address_now]
                self.reads += 1

        request_next = (op, address, data) if cfg_valid and address in self.registers else None

        if reset:
            self.known = True
            self.pipe = [None] * self.latency
            self.request = None
            self.answer = None
            self.shadow = {address: reset_value for address, (_, reset_value) in self.registers.items()}
            self.active = dict(self.shadow)
        else:
            self.pipe = [entering] + self.pipe[:-1]
            self.request = request_next
            self.answer = answer_next

    def idle(self, clocks):
        for _ in range(clocks):
            self.cycle()

    def write(self, address, value, wait=3):
        self.cycle(request=(OP_WRITE, address, value))
        self.idle(wait)

    def read(self, address, wait=3):
        self.cycle(request=(OP_READ, address, 0xa5a5a5a5))
        self.idle(wait)

    def stray(self, address):
        """A request that no register of the unit answers."""
        assert address not in self.registers
        self.cycle(request=(OP_WRITE, address, 0xffffffff))
        self.idle(3)
        self.cycle(request=(OP_READ, address, 0))
        self.idle(3)

    def frames(self, rng, code, frames, density, load):
        """Frames with gaps; between frames new shadow values are written, and the next start of frame swaps them."""
        for _ in range(frames):
            load()
            self.idle(rng.randrange(0, 3))
            swap = int(rng.random() < 0.8)
            pixels = rng.randrange(200, 600)
            for index in range(pixels):
                while rng.random() > density:
                    self.cycle()
                sof = int(index == 0)
                eol = int(rng.random() < 0.05 or index == pixels - 1)
                self.cycle(pixel=(1, sof, eol, swap & sof, code(rng)))
            # no shadow write while the swap is inside the unit
            self.idle(self.latency + 1 if rng.random() < 0.5 else 0)

    def close(self):
        for name, lines in (("stimulus", self.stimulus), ("expected", self.expected)):
            with open(os.path.join(self.directory, name + ".txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print(self.directory)


def grade_registers():
    registers = {}
    for c in range(3):
        registers[GRADE_SLOPE + c] = (12, 0x400)
        registers[GRADE_OFFSET + c] = (12, 0)
    registers[GRADE_SATURATION] = (12, 0x400)
    return registers


def grade_function(codes, active):
    slope = [active[GRADE_SLOPE + c] for c in range(3)]
    offset = [active[GRADE_OFFSET + c] for c in range(3)]
    return icc_model.grade(codes, slope, offset, active[GRADE_SATURATION])


def rounding_ties(codes, active):
    """Which of the three roundings of grade meet an exact half for this pixel."""
    slope = [active[GRADE_SLOPE + c] for c in range(3)]
    offset = [icc_model.signed(active[GRADE_OFFSET + c], 12) for c in range(3)]
    a = active[GRADE_SATURATION]
    ties = set()
    u = []
    for c in range(3):
        product = codes[c] * slope[c]
        if product % 1024 == 512:
            ties.add("slope")
        u.append(icc_model.clamp(icc_model.rne(product, 10) + 16 * offset[c], 0, CODE_MAX))
    luma = 1076 * u[0] + 2777 * u[1] + 243 * u[2]
    if luma % 4096 == 2048:
        ties.add("luma")
    y = icc_model.rne(luma, 12)
    for c in range(3):
        if (a * (u[c] - y)) % 1024 == 512:
            ties.add("saturation")
    return ties


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    unit = CoefficientUnit("icc_grade", 6, grade_registers(), grade_function)
    coverage = {"double": 0, "slope": 0, "luma": 0, "saturation": 0, "low": 0, "high": 0}

    def coefficient(rng):
        kind = rng.random()
        if kind < 0.6:
            return rng.getrandbits(12)
        if kind < 0.8:
            return rng.choice([0x000, 0x001, 0x200, 0x3ff, 0x400, 0x401, 0x600, 0x7ff, 0x800, 0xc00, 0xfff])
        return rng.getrandbits(32)

    def code(rng):
        kind = rng.random()
        if kind < 0.5:
            codes = [rng.getrandbits(16) for _ in range(3)]
        elif kind < 0.65:
            codes = [rng.choice([0, 1, 2, 0x7fff, 0x8000, 0xfffe, 0xffff]) for _ in range(3)]
        elif kind < 0.75:
            value = rng.getrandbits(16)
            codes = [value, value, value]
        elif kind < 0.85 and unit.active[GRADE_SLOPE] == 0x400 and unit.active[GRADE_OFFSET] == 0:
            # with unit slope and no offset u = v, so the luma tie can be set up directly
            codes = [rng.getrandbits(16), rng.getrandbits(16), 0]
            residue = (2048 - 1076 * codes[0] - 2777 * codes[1]) * pow(243, -1, 4096) % 4096
            codes[2] = residue + 4096 * rng.randrange(16)
            if not all(unit.active[GRADE_SLOPE + c] == 0x400 and unit.active[GRADE_OFFSET + c] == 0
                       for c in range(3)):
                codes = [rng.getrandbits(16) for _ in range(3)]
        else:
            # search for a pixel that meets a rounding tie under the active set
            codes = [rng.getrandbits(16) for _ in range(3)]
            for _ in range(400):
                if rounding_ties(codes, unit.active):
                    break
                codes = [rng.getrandbits(16) for _ in range(3)]
        ties = rounding_ties(codes, unit.active)
        for kind_hit in ties:
            coverage[kind_hit] += 1
        coverage["double"] += "luma" in ties and "saturation" in ties
        result = grade_function(codes, unit.active)
        coverage["low"] += result.count(0)
        coverage["high"] += result.count(CODE_MAX)
        return codes

    def load():
        for address in rng.sample(sorted(unit.registers), rng.randrange(1, 8)):
            unit.write(address, coefficient(rng), wait=rng.randrange(1, 4))
            if rng.random() < 0.5:
                unit.read(rng.choice(sorted(unit.registers)), wait=rng.randrange(1, 4))

    for _ in range(3):
        unit.cycle(reset=1)

    # reset values, write and read-back, and addresses of other units
    for address in sorted(unit.registers):
        unit.read(address)
    for address in sorted(unit.registers):
        unit.write(address, rng.getrandbits(32))
        unit.read(address)
    for address in (0x0000, 0x002f, 0x0033, 0x0037, 0x0039, 0x003f, 0x0040, 0x1030, 0x8030, 0xffff):
        unit.stray(address)

    # the first pixel after reset uses the reset values even after shadow writes
    for _ in range(3):
        unit.cycle(reset=1)
    unit.write(GRADE_SLOPE, 0x123)
    unit.cycle(pixel=(1, 1, 0, 0, [0x4000, 0x8000, 0xc000]))
    unit.idle(6)

    # tie-to-even slopes and saturations, with the unit's shapes of coefficients
    for slope, saturation in ((0x200, 0x400), (0x400, 0x200), (0x600, 0x600), (0x001, 0xfff), (0xfff, 0x000)):
        for c in range(3):
            unit.write(GRADE_SLOPE + c, slope, wait=1)
            unit.write(GRADE_OFFSET + c, rng.choice([0x000, 0x800, 0x7ff, 0xfff]), wait=1)
        unit.write(GRADE_SATURATION, saturation)
        unit.frames(rng, code, 2, 0.9, lambda: None)

    # luma ties under unit slope, with half-step saturations that also tie
    for saturation in (0x200, 0x600, 0xa00, 0x000, rng.getrandbits(12)):
        for c in range(3):
            unit.write(GRADE_SLOPE + c, 0x400, wait=1)
            unit.write(GRADE_OFFSET + c, 0, wait=1)
        unit.write(GRADE_SATURATION, saturation)
        unit.frames(rng, code, 2, 0.9, lambda: None)

    # random frames, back-to-back and with gaps
    unit.frames(rng, code, 12, 1.0, load)
    unit.frames(rng, code, 10, 0.7, load)

    # reset in mid-stream, with a pixel in the reset clock
    unit.cycle(pixel=(1, 1, 0, 1, code(rng)))
    unit.cycle(pixel=(1, 0, 0, 0, code(rng)))
    unit.cycle(reset=1, pixel=(1, 0, 0, 0, code(rng)))
    unit.cycle(pixel=(1, 0, 0, 0, code(rng)))
    unit.frames(rng, code, 6, 0.9, load)
    unit.idle(8)

    unit.close()
    print(f"# {unit.pixels} pixels, {unit.swaps} swaps, {unit.writes} writes, {unit.reads} reads, "
          f"ties {coverage['slope']} {coverage['luma']} {coverage['saturation']} {coverage['double']}, "
          f"clamps {coverage['low']} {coverage['high']}", file=sys.stderr)
    assert unit.pixels > 5000 and unit.swaps > 10 and unit.reads > 50
    assert min(coverage.values()) > 20, coverage


if __name__ == "__main__":
    main()
