#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def violations(path):
    found = []
    kind = None
    sources = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("srcs:"):
            sources = tuple(text.split()[1:])
        elif text.startswith("bbox"):
            if kind is None or sources is None:
                sys.exit(f"new_violations: {path}:{number}: bbox without a type or sources")
            found.append((kind, sources, text))
            kind = sources = None
        elif text:
            sys.exit(f"new_violations: {path}:{number}: unread line: {text}")
    return found


# The router's checker flags some shapes of the released layout too, which sign-off accepts. Only violations that
# the released database lacks count, and their nets are printed, one a line.
def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: new_violations.py RELEASED_REPORT REPORT [BOXES]")
    released = set(violations(sys.argv[1]))
    new = [entry for entry in violations(sys.argv[2]) if entry not in released]
    nets = sorted({source[4:] for _, sources, _ in new for source in sources if source.startswith("net:")})
    for name in nets:
        print(name)
    if len(sys.argv) == 4:
        boxes = []
        for _, _, text in new:
            found = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if not found:
                sys.exit(f"new_violations: unread box: {text}")
            boxes.append(" ".join(found.groups()))
        Path(sys.argv[3]).write_text("".join(f"{box}\n" for box in boxes))
    print(f"new_violations: {len(new)} new violations on {len(nets)} nets", file=sys.stderr)


if __name__ == "__main__":
    main()
