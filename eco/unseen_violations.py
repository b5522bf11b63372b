#!/usr/bin/env python3
"""Markers of the router's checker on a routed ECO database that no routing round has mended.

usage: unseen_violations.py RELEASED_REPORT REPORT CLOCK_NETS OUT [MEND]

The detailed router checks the wires that it routes, but not one fixed shape against another: a cell that was placed
or moved under or beside a fixed wire shows only here. Of the markers that the released database lacks, a short and a
marker at a cell's pin or obstruction stop the flow. The others are of the kinds that the checker also reports 707
times on the released layout, which sign-off accepts; they are listed in OUT, those on a clock net marked as such,
but do not stop it.

With MEND (after a routing stage that another follows), a stopping marker that has a net other than a clock net is
left to the next routing stage: those nets are written to MEND, to lose their wires and be routed again against the
cell, and only the markers with no such net stop the flow. Exit status 1 when a marker stops the flow.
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
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__.strip().splitlines()[2])
    released, report, clock_list, out = sys.argv[1:5]
    mend_file = sys.argv[5] if len(sys.argv) == 6 else None
    clocks = set(Path(clock_list).read_text().split())
    if not clocks:
        sys.exit(f"unseen_violations: no clock nets in {clock_list}")
    known = set(violations(released))
    new = sorted({entry for entry in violations(report) if entry not in known})
    lines = []
    stopping = 0
    mend = set()
    for kind, sources, box in new:
        reason = stops(kind, sources)
        clock = any(source.startswith("net:") and source[4:] in clocks for source in sources)
        nets = {source[4:] for source in sources if source.startswith("net:") and source[4:] not in clocks}
        state = "list"
        if reason and mend_file is not None and nets:
            mend |= nets
            state = "MEND"
        elif reason:
            stopping += 1
            state = "STOP"
        note = reason or ("on a clock net" if clock else "")
        lines.append(f"{state}\t{kind}\t{' '.join(sources)}\t{box}\t{note}\n")
    Path(out).write_text("".join(lines))
    if mend_file is not None:
        Path(mend_file).write_text("".join(f"{name}\n" for name in sorted(mend)))
    handed_on = f", and {len(mend)} nets of the others are routed again in the next stage" if mend_file else ""
    print(f"unseen_violations: {len(new)} markers that the released database lacks; {stopping} shorts or markers at "
          f"cells stop the flow{handed_on}; all in {out}")
    sys.exit(1 if stopping else 0)


if __name__ == "__main__":
    main()
