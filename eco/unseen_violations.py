#!/usr/bin/env python3
"""Markers of the router's checker on a routed ECO database that no routing round can mend.

usage: unseen_violations.py RELEASED_REPORT REPORT CLOCK_NETS OUT

The detailed router checks the wires that it routes, but not one fixed shape against another: a cell that was placed
or moved under a fixed wire shows only here. Of the markers that the released database lacks, a short and a marker
at a cell's pin or obstruction stop the flow. The others are of the kinds that the checker also reports 707 times on
the released layout, which sign-off accepts; they are listed in OUT, those on a clock net marked as such, but do not
stop it. Exit status 1 when a marker stops the flow.
"""
import sys
from pathlib import Path

from new_violations import violations


def stops(kind, sources):
    if kind == "Short":
        return "short"
    if any(source.startswith("inst:") for source in sources):
        return "at a cell"
    return ""


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    released, report, clock_list, out = sys.argv[1:]
    clocks = set(Path(clock_list).read_text().split())
    if not clocks:
        sys.exit(f"unseen_violations: no clock nets in {clock_list}")
    known = set(violations(released))
    new = sorted({entry for entry in violations(report) if entry not in known})
    lines = []
    stopping = 0
    for kind, sources, box in new:
        reason = stops(kind, sources)
        stopping += bool(reason)
        clock = any(source.startswith("net:") and source[4:] in clocks for source in sources)
        lines.append(f"{'STOP' if reason else 'list'}\t{kind}\t{' '.join(sources)}\t{box}\t"
                     f"{reason or ('on a clock net' if clock else '')}\n")
    Path(out).write_text("".join(lines))
    print(f"unseen_violations: {len(new)} markers that the released database lacks, {stopping} of them shorts or "
          f"at cells, which stop the flow; all in {out}")
    sys.exit(1 if stopping else 0)


if __name__ == "__main__":
    main()
