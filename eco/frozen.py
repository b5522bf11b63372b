#!/usr/bin/env python3
import sys
from pathlib import Path


# The released cells that the ECO removes are the 1.0 cones of the changed registers. Sign-off's frozen placement
# counts each as a change, so they are listed by name, from the ECO stage's own report.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen.py NETLIST_REPORT START_DATABASE")
    report = Path(sys.argv[1])
    removed = []
    counted = None
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "removed":
            if counted is None:
                counted = int(words[1])
            else:
                removed.append(words[1])
    if counted is None or counted != len(removed):
        sys.exit(f"frozen: {report} lists {len(removed)} removed cells against a count of {counted}")
    names = ",\n".join(f'  "{name}"' for name in sorted(removed))
    print(f"""# written by eco/frozen.py from the ECO stage's report of removed cells
[frozen]
start = "{sys.argv[2]}"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the {len(removed)} cells listed are the release 1.0 logic in front of the changed registers, which the ECO replaces with the cones of the patched netlist"
except = [
{names}
]""")


if __name__ == "__main__":
    main()
