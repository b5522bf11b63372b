#!/usr/bin/env python3
import hashlib
import os
import sys
from pathlib import Path


def digest(inputs):
    total = hashlib.sha256()
    lines = []
    for item in inputs:
        if "=" in item and not Path(item).exists():
            name, _, value = item.partition("=")
            entry = f"setting {name} {value}"
        else:
            path = Path(item)
            if not path.is_file():
                if dry_run():
                    return None, [f"missing {item}"]
                sys.exit(f"stamp: missing input {item}")
            file_hash = hashlib.sha256()
            with path.open("rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    file_hash.update(block)
            entry = f"file {item} {file_hash.hexdigest()}"
        lines.append(entry)
        total.update(entry.encode() + b"\n")
    return total.hexdigest(), lines


# Under make -n (the Makefile sets STAMP_DRY_RUN) an input that an earlier stage would build may be missing; the key
# is then left as it is, and make lists the stage.
def dry_run():
    return bool(os.environ.get("STAMP_DRY_RUN"))


# The key file is rewritten only when the digest changes, so make sees a new date on it only then and a fresh
# checkout redoes only the stages whose inputs changed. An argument NAME=VALUE is a setting, any other a file.
def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py KEY_FILE INPUT...")
    key = Path(sys.argv[1])
    value, lines = digest(sys.argv[2:])
    if value is None:
        print(f"stamp: {key.name} would change ({lines[0]})")
        return
    text = value + "\n" + "\n".join(lines) + "\n"
    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)
    print(f"stamp: {key.name} changed")


if __name__ == "__main__":
    main()
