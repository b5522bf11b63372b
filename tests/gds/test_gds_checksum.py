import hashlib
import struct
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "gds_checksum.py"


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def layout(date, x=0):
    stamp = struct.pack(">12h", *(date * 2))
    box = struct.pack(">10i", x, 0, x + 100, 0, x + 100, 50, x, 50, x, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, stamp),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, stamp),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, box),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


class GdsChecksum(unittest.TestCase):
    def checksum(self, data, *options):
        with tempfile.TemporaryDirectory() as work:
            path = Path(work) / "top.gds"
            path.write_bytes(data)
            result = subprocess.run([sys.executable, SCRIPT, str(path), *options], capture_output=True, text=True,
                                    cwd=work)
            return result.returncode, result.stdout.split()[0] if result.stdout else ""

    def test_dates_do_not_count(self):
        first = layout((2026, 12, 26, 17, 25, 3))
        second = layout((2026, 12, 27, 9, 1, 44))
        self.assertNotEqual(hashlib.md5(first).hexdigest(), hashlib.md5(second).hexdigest())
        self.assertEqual(self.checksum(first), self.checksum(second))
        self.assertEqual(self.checksum(first)[0], 0)

    def test_changed_layout_differs(self):
        date = (2026, 12, 26, 17, 25, 3)
        self.assertNotEqual(self.checksum(layout(date))[1], self.checksum(layout(date, x=4))[1])

    def test_zero_dates_repeat(self):
        with tempfile.TemporaryDirectory() as work:
            sums = []
            for index, date in enumerate([(2026, 1, 2, 3, 4, 5), (2027, 6, 7, 8, 9, 10)]):
                source = Path(work) / f"in{index}.gds"
                target = Path(work) / f"out{index}.gds"
                source.write_bytes(layout(date))
                subprocess.run([sys.executable, SCRIPT, str(source), "--zero-dates", str(target)], check=True,
                               capture_output=True)
                sums.append(hashlib.md5(target.read_bytes()).hexdigest())
            self.assertEqual(sums[0], sums[1])

    def test_broken_file_fails(self):
        data = layout((2026, 12, 26, 17, 25, 3))
        self.assertEqual(self.checksum(data[:-6])[0], 1)
        self.assertEqual(self.checksum(data[:-4])[0], 1)


if __name__ == "__main__":
    unittest.main()
