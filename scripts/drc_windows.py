#!/usr/bin/env python3
import json
import sys
from pathlib import Path

import klayout.db


# Counts the distinct windows that several runs of sign-off's drc check covered, from the clips that each run left in
# its folder, and gives each run's verdict.
def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py SIGNOFF_OUT...")
    seen = set()
    for folder in (Path(argument) for argument in sys.argv[1:]):
        clips = sorted((folder / "drc").glob("window*.gds"))
        report = folder / "report.json"
        if not clips or not report.is_file():
            sys.exit(f"drc_windows: {folder} has no drc windows or no report")
        windows = set()
        for clip in clips:
            layout = klayout.db.Layout()
            layout.read(str(clip))
            top = layout.top_cell()
            if top is None:
                sys.exit(f"drc_windows: {clip} has no top cell")
            # a clip keeps whole shapes that reach into its window, so the window is where every layer's extent meets
            boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
            boxes = [box for box in boxes if not box.empty()]
            if not boxes:
                sys.exit(f"drc_windows: {clip} is empty")
            window = boxes[0]
            for box in boxes[1:]:
                window = window & box
            windows.add((round(window.left, 2), round(window.bottom, 2), round(window.right, 2), round(window.top, 2)))
        checks = json.loads(report.read_text())["checks"]
        if "drc" not in checks:
            sys.exit(f"drc_windows: {report} has no drc check")
        status = checks["drc"]["status"]
        print(f"{folder}: {len(windows)} windows, drc {status}, {len(windows - seen)} not seen before")
        seen |= windows
    print(f"{len(seen)} distinct windows in all")


if __name__ == "__main__":
    main()
