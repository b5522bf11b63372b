#!/usr/bin/env python3
import sys
from pathlib import Path


def nets_section(lines, path):
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_def: {path} has no NETS section")
    return start, end


def entries(lines, start, end, path):
    found = {}
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        words = line.split()
        if words[:1] == ["-"]:
            if name is not None:
                sys.exit(f"splice_def: {path}:{index + 1}: net {words[1]} starts inside net {name}")
            name = words[1]
            first = index
        if name is None:
            if line.strip():
                sys.exit(f"splice_def: {path}:{index + 1}: line outside a net")
            continue
        if line.rstrip().endswith(";"):
            found[name] = (first, index + 1)
            name = None
    if name is not None:
        sys.exit(f"splice_def: {path}: net {name} is not closed")
    return found


# The wiring of each net that the scratch session routed replaces that net's entry in the open DEF, whose other
# nets keep their released wires.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: splice_def.py OPEN_DEF ROUTED_DEF NET_LIST")
    open_path, routed_path, list_path = (Path(argument) for argument in sys.argv[1:])
    open_lines = open_path.read_text().splitlines()
    routed_lines = routed_path.read_text().splitlines()
    wanted = [name for name in list_path.read_text().split()]

    open_start, open_end = nets_section(open_lines, open_path)
    routed_start, routed_end = nets_section(routed_lines, routed_path)
    open_entries = entries(open_lines, open_start, open_end, open_path)
    routed_entries = entries(routed_lines, routed_start, routed_end, routed_path)

    replaced = {}
    for name in wanted:
        if name not in open_entries or name not in routed_entries:
            sys.exit(f"splice_def: net {name} is missing from one of the DEFs")
        first, last = routed_entries[name]
        text = routed_lines[first:last]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"splice_def: net {name} has no wires in {routed_path}")
        replaced[open_entries[name][0]] = (open_entries[name][1], text)

    output = []
    index = 0
    while index < len(open_lines):
        if index in replaced:
            last, text = replaced[index]
            output.extend(text)
            index = last
        else:
            output.append(open_lines[index])
            index += 1
    sys.stdout.write("\n".join(output) + "\n")
    print(f"splice_def: {len(replaced)} nets spliced", file=sys.stderr)


if __name__ == "__main__":
    main()
