#!/usr/bin/env python3
"""Compare each revision's routed layouts with the SHA-256 sums of the released ones.

The list holds one 'SUM  PATH' line per layout, PATH relative to the project's root (build/...). Every
listed layout must exist and match; a missing file, an unreadable line or an empty list fails.
"""

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})\s+(\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sums", help="list of released sums")
    parser.add_argument("--root", default=".", help="folder that the paths count from")
    args = parser.parse_args()

    try:
        with open(args.sums) as source:
            lines = [line.rstrip("\n") for line in source]
    except OSError as error:
        print(f"FAIL layout-hashes: cannot run: {error}")
        sys.exit(1)
    entries = []
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if match is None:
            print(f"FAIL layout-hashes: {args.sums}:{number}: unreadable line: {line[:80]}")
            sys.exit(1)
        entries.append(match.groups())
    if not entries:
        print(f"FAIL layout-hashes: {args.sums} lists no layout")
        sys.exit(1)

    failed = 0
    for expected, path in entries:
        full = os.path.join(args.root, path)
        try:
            with open(full, "rb") as layout:
                found = hashlib.sha256(layout.read()).hexdigest()
        except OSError as error:
            print(f"FAIL {path}: cannot read it ({error})")
            failed += 1
            continue
        if found == expected:
            print(f"same {path} {found[:16]}")
        else:
            print(f"FAIL {path}: {found[:16]}, released {expected[:16]}")
            failed += 1
    if failed:
        print(f"FAIL layout-hashes: {failed} of {len(entries)} layouts differ from the released ones or are missing")
        sys.exit(1)
    print(f"PASS layout-hashes: {len(entries)} layouts bit for bit as released")


if __name__ == "__main__":
    main()
