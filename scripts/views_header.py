#!/usr/bin/env python3
"""Puts a release line at the head of each text view of a views folder and writes icc_release.txt beside them.

usage: views_header.py VIEWS_DIR RELEASE_LINE
"""
import hashlib
import subprocess
import sys
from pathlib import Path

COMMENTS = {
    ".lef": ("# ", ""),
    ".v": ("// ", ""),
    ".lib": ("/* ", " */"),
    ".sdc": ("# ", ""),
    ".txt": ("# ", ""),
    ".spef": ("// ", ""),
}
GDS_CHECKSUM = Path(__file__).resolve().parent / "gds_checksum.py"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    folder = Path(sys.argv[1])
    line = sys.argv[2]
    views = sorted(path for path in folder.glob("icc*") if path.is_file() and path.name != "icc_release.txt")
    if not views:
        sys.exit(f"views_header: no views in {folder}")
    manifest = [f"# written by scripts/views_header.py", f"release       {line}"]
    for path in views:
        if path.suffix in COMMENTS:
            opening, closing = COMMENTS[path.suffix]
            header = f"{opening}{line}{closing}\n".encode()
            data = path.read_bytes()
            if not data.startswith(header):
                data = header + data
                path.write_bytes(data)
        elif path.suffix == ".gds":
            result = subprocess.run([sys.executable, str(GDS_CHECKSUM), str(path)], capture_output=True, text=True)
            if result.returncode:
                sys.exit(f"views_header: {result.stdout.strip()}")
            manifest.append(f"{'dateless md5':<14}{result.stdout.split()[0]}  {path.name}")
        else:
            sys.exit(f"views_header: no comment syntax for {path.name}")
        manifest.append(f"{'md5':<14}{hashlib.md5(path.read_bytes()).hexdigest()}  {path.name}")
    (folder / "icc_release.txt").write_text("\n".join(manifest) + "\n")
    print(f"views_header: {len(views)} views in {folder} carry '{line}'")


if __name__ == "__main__":
    main()
