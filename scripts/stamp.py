#!/usr/bin/env python3
"""Content stamp for make: rewrite STAMP only when the hash of FILES changes.

Prints the stamp's path, so that a rule can list it as a prerequisite in
place of the files. A missing file counts by its name, so its arrival also
changes the stamp.
"""
import hashlib
import sys
from pathlib import Path


def digest(files):
    total = hashlib.sha256()
    for name in files:
        total.update(name.encode() + b"\0")
        path = Path(name)
        if path.is_file():
            total.update(hashlib.sha256(path.read_bytes()).hexdigest().encode())
        else:
            total.update(b"missing")
        total.update(b"\n")
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILES...]")
    stamp = Path(sys.argv[1])
    value = digest(sys.argv[2:]) + "\n"
    if not stamp.is_file() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)
    print(stamp)


if __name__ == "__main__":
    main()
