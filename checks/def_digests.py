#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


# One line a layout: LEVEL, sha256 of its final DEF and the DEF's path under the build folder.
def read_record(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != 64:
                raise SystemExit(f"FAIL record: line {number} of {path} is not 'LEVEL SHA256 PATH'")
            entries.append(fields)
    if not entries:
        raise SystemExit(f"FAIL record: {path} lists no layout")
    return entries


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--build", required=True, help="the build folder that the paths start from")
    args = parser.parse_args()

    failed = 0
    for level, recorded, path in read_record(args.record):
        full = os.path.join(args.build, path)
        if not os.path.isfile(full):
            print(f"FAIL {level}: {full} is missing")
            failed += 1
            continue
        found = digest(full)
        if found != recorded:
            print(f"FAIL {level}: {full} has sha256 {found[:16]}, recorded {recorded[:16]}")
            failed += 1
        else:
            print(f"PASS {level}: {full} equals the recorded layout ({found[:16]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
