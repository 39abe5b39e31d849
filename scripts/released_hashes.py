#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64}) [ *](\S.*)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--report", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    lines = []
    failures = 0
    listed = {}
    try:
        with open(args.list) as stream:
            text = stream.read().splitlines()
    except OSError as error:
        lines.append(f"FAIL cannot read the list: {error}")
        failures += 1
        text = []

    # LIST
    for number, line in enumerate(text, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            lines.append(f"FAIL line {number} of {args.list} is not a SHA-256 line: {line}")
            failures += 1
        elif match.group(2) in listed:
            lines.append(f"FAIL {match.group(2)} is listed twice")
            failures += 1
        else:
            listed[match.group(2)] = match.group(1)
    for path in sorted(set(listed) - set(args.views)):
        lines.append(f"FAIL {path} is listed but is not a released view")
        failures += 1

    # VIEWS
    matched = 0
    for path in args.views:
        if path not in listed:
            lines.append(f"FAIL {path} has no hash in the list")
            failures += 1
            continue
        try:
            actual = sha256(os.path.join(args.root, path))
        except OSError as error:
            lines.append(f"FAIL {path} cannot be read: {error.strerror}")
            failures += 1
            continue
        if actual == listed[path]:
            lines.append(f"pass {path} {actual}")
            matched += 1
        else:
            lines.append(f"FAIL {path} differs: {actual}, listed {listed[path]}")
            failures += 1

    lines.append(f"released views equal to the list: {matched} of {len(args.views)}")
    lines.append(f"released hashes: {'FAIL' if failures else 'pass'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
