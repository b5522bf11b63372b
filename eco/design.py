#!/usr/bin/env python3
import json
import sys
from pathlib import Path


# The signoff command reads every path from the project's root, so the patched copy's sources are named by their
# place under it. The bench data and the specification stay where they are.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py PATCHED_DESIGN_JSON PATCHED_ROOT")
    design = json.loads(Path(sys.argv[1]).read_text())
    root = sys.argv[2].rstrip("/")

    def moved(path):
        if not (Path(root) / path).is_file():
            sys.exit(f"design: {path} is not in {root}")
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
