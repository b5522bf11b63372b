import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import icc_model  # noqa: E402

OP_WRITE = 0
OP_READ = 1
RESET_CLOCKS = 3


def binary16(rng, center=15, spread=15, finite=True):
    choice = rng.random()
    if choice < 0.04:
        return rng.choice([0x0000, 0x8000])
    if choice < 0.10:
        return rng.getrandbits(1) << 15 | rng.getrandbits(10)
    if choice < 0.14:
        return rng.choice([0x7bff, 0xfbff, 0x0001, 0x8001, 0x03ff, 0x0400, 0x3c00, 0xbc00])
    if choice < 0.30:
        value = rng.getrandbits(16)
    else:
        exponent = min(30, max(0, center + rng.randint(-spread, spread)))
        value = rng.getrandbits(1) << 15 | exponent << 10 | rng.getrandbits(10)
    if finite and (value >> 10) & 0x1f == 31:
        value &= 0xfbff
    return value


def near(rng, value):
    # a close neighbor of the opposite sign, to force cancellation in a sum
    magnitude = value & 0x7fff
    magnitude = min(0x7bff, max(0, magnitude + rng.randint(-3, 3)))
    return (value ^ 0x8000) & 0x8000 | magnitude


class Writer:
    def __init__(self, directory, stages):
        os.makedirs(directory, exist_ok=True)
        self.directory = directory
        self.stages = stages
        self.stimulus = []
        self.expected = []
        self.responses = []
        self.pending = []

    def cycle(self, reset=0, pixel=None, request=None, expected_data=0):
        valid, sof, eol, swap, data = pixel if pixel else (0, 0, 0, 0, 0)
        cfg_valid, op, address, value = (1,) + request if request else (0, 0, 0, 0)
        self.stimulus.append(f"{reset:x} {valid:x} {sof:x} {eol:x} {swap:x} {data:012x} "
                             f"{cfg_valid:x} {op:x} {address:04x} {value:08x}")
        self.pending.append((0 if reset else valid, sof, eol, swap, expected_data))

    def response(self, data):
        self.responses.append(f"{len(self.stimulus) - 1:x} 0 {data:08x}")

    def close(self):
        # the output of cycle n is the input of cycle n - stages + 1, and a reset clears the markers in flight
        valid_since = 0
        for n in range(len(self.stimulus)):
            if self.stimulus[n].startswith("1"):
                valid_since = n + self.stages
            source = n - self.stages + 1
            if source < 0 or n < valid_since:
                self.expected.append("0 0 0 0 000000000000")
            else:
                valid, sof, eol, swap, data = self.pending[source]
                self.expected.append(f"{valid:x} {sof:x} {eol:x} {swap:x} {data:012x}")
        for name, lines in (("stimulus", self.stimulus), ("expected", self.expected),
                            ("responses", self.responses)):
            with open(os.path.join(self.directory, name + ".txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print(self.directory)
