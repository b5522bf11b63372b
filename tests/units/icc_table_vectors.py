import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import icc_model  # noqa: E402

OP_WRITE = 0
OP_READ = 1
RESULT_OK = 0
RESULT_BLANKING = 1
TABLE_ADDRESS = 0x1000
COUNT_MAX = 0xffff


class TableStage:
    """Clock-by-clock reference of one table stage, written to the testbench's vector files."""

    def __init__(self, name, stage, latency, in_width, out_width, function, output_port=False):
        self.directory = os.path.join(ROOT, "build", "rtl_tables", name)
        os.makedirs(self.directory, exist_ok=True)
        self.stage = stage
        self.latency = latency
        self.in_width = in_width
        self.out_width = out_width
        self.function = function
        self.output_port = output_port
        self.tables = [[None] * 256 for _ in range(3)]
        self.blank_clocks = COUNT_MAX
        self.stimulus = []
        self.expected = []
        self.known = False
        self.count = 0
        self.pipe = [None] * latency
        self.request = None
        self.answers = [None, None]
        self.held_data = None
        self.pixels = 0
        self.accepted = 0
        self.refused = 0

    def address(self, component, entry):
        return TABLE_ADDRESS + 256 * (3 * self.stage + component) + entry

    def in_blanking(self, valid):
        return not valid and self.count >= self.blank_clocks

    def cycle(self, reset=0, pixel=None, request=None):
        valid, sof, eol, swap, codes = pixel if pixel else (0, 0, 0, 0, [0, 0, 0])
        cfg_valid, op, address, data = (1,) + request if request else (0, 0, 0, 0)
        packed = sum(code << (c * self.in_width) for c, code in enumerate(codes))
        self.stimulus.append(f"{reset:x} {valid:x} {sof:x} {eol:x} {swap:x} {packed:012x} "
                             f"{cfg_valid:x} {op:x} {address:04x} {data:08x} {self.blank_clocks:04x}")

        # outputs in this clock
        blanking = self.in_blanking(valid)
        out = self.pipe[-1]
        answer = self.answers[1]
        if not self.known:
            self.expected.append("0")
        else:
            out_valid, out_sof, out_eol, out_swap, out_data = out if out else (0, 0, 0, 0, None)
            if self.output_port:
                out_sof &= out_valid
                out_eol &= out_valid
                out_swap = 0
                if out_valid:
                    self.held_data = out_data
                out_data = self.held_data
            check_data = 0 if out_data is None else 1
            packed_out = 0 if out_data is None else sum(v << (c * self.out_width) for c, v in enumerate(out_data))
            rsp_valid, rsp_result, rsp_data = (1,) + answer if answer else (0, 0, 0)
            self.expected.append(f"1 {out_valid:x} {out_sof:x} {out_eol:x} {out_swap:x} {check_data:x} "
                                 f"{packed_out:012x} {rsp_valid:x} {rsp_result:x} {rsp_data:08x} {int(blanking):x}")

        # next state
        answer_next = None
        if self.request:
            component, write, entry, value = self.request
            if blanking:
                self.accepted += 1
                if write:
                    self.tables[component][entry] = value
                    answer_next = (RESULT_OK, 0)
                else:
                    assert self.tables[component][entry] is not None
                    answer_next = (RESULT_OK, self.tables[component][entry])
            else:
                self.refused += 1
                answer_next = (RESULT_BLANKING, 0)

        entering = None
        if valid:
            words = [self.tables[c][codes[c] >> (self.in_width - 8) & 0xff] for c in range(3)]
            assert None not in words, "pixel reads an entry that was never written"
            result = [self.function(codes[c], words[c]) for c in range(3)]
            entering = (1, sof, eol, swap, result)
            self.pixels += 1

        request_next = None
        if cfg_valid and (address >> 8) in [(TABLE_ADDRESS >> 8) + 3 * self.stage + c for c in range(3)]:
            component = (address >> 8) - (TABLE_ADDRESS >> 8) - 3 * self.stage
            request_next = (component, op == OP_WRITE, address & 0xff, data)

        if reset:
            self.known = True
            self.count = 0
            self.pipe = [None] * self.latency
            self.request = None
            self.answers = [None, None]
        else:
            self.count = 0 if valid else min(self.count + 1, COUNT_MAX)
            self.pipe = [entering] + self.pipe[:-1]
            self.request = request_next
            self.answers = [answer_next, self.answers[0]]

    def idle(self, clocks):
        for _ in range(clocks):
            self.cycle()

    def write(self, component, entry, value, wait=3):
        self.cycle(request=(OP_WRITE, self.address(component, entry), value))
        self.idle(wait)

    def read(self, component, entry, wait=3):
        self.cycle(request=(OP_READ, self.address(component, entry), 0x5a5a5a5a))
        self.idle(wait)

    def load(self, words):
        for component in range(3):
            for entry in range(256):
                self.write(component, entry, words[component][entry])

    def close(self):
        for name, lines in (("stimulus", self.stimulus), ("expected", self.expected)):
            with open(os.path.join(self.directory, name + ".txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        assert self.pixels > 1000 and self.accepted > 1000 and self.refused > 50
        print(self.directory)


def traffic(unit, rng, code, pixels, density, request_rate=0.0, word=None):
    """Random pixels with gaps, and table requests scattered over gaps and pixels alike."""
    line = 0
    for _ in range(pixels):
        while rng.random() > density:
            unit.cycle(request=random_request(unit, rng, word) if rng.random() < request_rate else None)
        line += 1
        sof = int(rng.random() < 0.01)
        eol = int(rng.random() < 0.05)
        swap = int(sof and rng.random() < 0.5)
        request = random_request(unit, rng, word) if rng.random() < request_rate else None
        unit.cycle(pixel=(1, sof, eol, swap, [code(rng) for _ in range(3)]), request=request)


def random_request(unit, rng, word):
    component = rng.randrange(3)
    entry = rng.randrange(256)
    if rng.random() < 0.5 or unit.tables[component][entry] is None:
        return (OP_WRITE, unit.address(component, entry), word(rng))
    return (OP_READ, unit.address(component, entry), rng.getrandbits(32))


def common(unit, rng, word, code):
    """Scenarios common to the three table stages."""
    for _ in range(3):
        unit.cycle(reset=1)

    # not in blanking until 65535 clocks after reset
    unit.write(0, 0, word(rng), wait=0)
    unit.idle(65535 - 3)
    unit.write(0, 1, word(rng), wait=0)
    unit.write(0, 2, word(rng), wait=3)
    assert unit.tables[0][:3] == [None, None, unit.tables[0][2]] and unit.tables[0][2] is not None

    # full load and read-back
    unit.blank_clocks = 6
    unit.load([[word(rng) for _ in range(256)] for _ in range(3)])
    for _ in range(200):
        unit.read(rng.randrange(3), rng.randrange(256), wait=rng.randrange(3, 6))

    # addresses of other units and stages get no answer
    for address in (0x0000, 0x0001, 0x0fff, unit.address(0, 0) - 1, unit.address(2, 255) + 1, 0xffff):
        unit.cycle(request=(OP_WRITE, address, 0xdeadbeef))
        unit.idle(4)

    # a request in the clock of a pixel, and one clock after
    for shift in range(-3, 4):
        unit.idle(10)
        if shift < 0:
            unit.cycle(request=(OP_WRITE, unit.address(1, 7), word(rng)))
            unit.idle(-shift - 1)
        unit.cycle(pixel=(1, 0, 0, 0, [code(rng) for _ in range(3)]))
        if shift >= 0:
            unit.idle(shift)
            unit.cycle(request=(OP_WRITE, unit.address(1, 7), word(rng)))
        unit.idle(4)

    # blanking threshold edges
    for threshold in (0, 1, 2, 7):
        unit.blank_clocks = threshold
        for gap in range(threshold + 2):
            unit.cycle(pixel=(1, 0, 0, 0, [code(rng) for _ in range(3)]))
            unit.idle(gap)
            unit.cycle(request=(OP_WRITE, unit.address(rng.randrange(3), 9), word(rng)))
            unit.idle(3)

    # streams with table requests, reset in mid-stream
    unit.blank_clocks = 3
    traffic(unit, rng, code, 3000, 0.6, 0.2, word)
    unit.cycle(reset=1, pixel=(1, 1, 0, 0, [code(rng) for _ in range(3)]))
    unit.cycle(reset=1)
    unit.blank_clocks = 0
    traffic(unit, rng, code, 3000, 0.8, 0.2, word)
    unit.blank_clocks = 2
    traffic(unit, rng, code, 3000, 1.0, 0.05, word)
    unit.idle(10)
