#!/usr/bin/env python3
"""Hold an ECO's base to release 1.1's recorded digests.

Each line of the digest file gives a SHA-256 and a path relative to the
project root. The check fails on a missing or changed file, and on a digest
file without entries. --root reads the files under another folder, which
the bad case uses.
"""
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("digests")
    parser.add_argument("--root", default=".")
    parser.add_argument("--level", help="only the lines whose path holds this text")
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(Path(args.digests).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 64:
            sys.exit(f"base: {args.digests}:{number} is not 'SHA256 PATH'")
        if args.level and args.level not in parts[1]:
            continue
        entries.append(parts)
    if not entries:
        sys.exit(f"base: no digest to check in {args.digests}")

    failed = 0
    for expected, name in entries:
        path = Path(args.root) / name
        if not path.is_file():
            print(f"base: MISSING {name}")
            failed += 1
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != expected:
            print(f"base: CHANGED {name} ({digest[:16]}, release 1.1 {expected[:16]})")
            failed += 1
        else:
            print(f"base: same {name}")
    if failed:
        sys.exit(f"base: {failed} of {len(entries)} files differ from release 1.1; the ECO does not start")
    print(f"base: all {len(entries)} files match release 1.1")


if __name__ == "__main__":
    main()
