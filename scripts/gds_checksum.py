#!/usr/bin/env python3
"""MD5 of a GDS file with the dates of its BGNLIB and BGNSTR records set to zero.

Each writer stamps the time of writing into those records, so two runs that write the same layout give different
plain MD5s. With --zero-dates OUT the file is also written with its dates at zero, so that its plain MD5 repeats.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = {BGNLIB, BGNSTR}


def dateless(data):
    out = bytearray(data)
    offset = 0
    records = 0
    while offset < len(out):
        if offset + 4 > len(out):
            raise ValueError(f"truncated record header at byte {offset}")
        length, kind = struct.unpack_from(">HB", out, offset)
        if length < 4 or offset + length > len(out):
            raise ValueError(f"bad record length {length} at byte {offset}")
        if kind in DATED:
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            out[offset + 4:offset + 28] = bytes(24)
        records += 1
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    if any(out[offset:]):
        raise ValueError(f"data after ENDLIB at byte {offset}")
    return bytes(out), records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--zero-dates", metavar="OUT", help="write the single GDS with zero dates to OUT")
    args = parser.parse_args()
    if args.zero_dates and len(args.gds) != 1:
        parser.error("--zero-dates takes one GDS")
    status = 0
    for path in args.gds:
        try:
            with open(path, "rb") as stream:
                data, records = dateless(stream.read())
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            status = 1
            continue
        print(f"{hashlib.md5(data).hexdigest()}  {path}  ({records} records, dates zeroed)")
        if args.zero_dates:
            with open(args.zero_dates, "wb") as stream:
                stream.write(data)
    return status


if __name__ == "__main__":
    sys.exit(main())
