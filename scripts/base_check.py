#!/usr/bin/env python3
# Digest check of a rebuilt base layout

import argparse
import hashlib
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def plain_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gds_digest(path):
    result = subprocess.run([sys.executable, os.path.join(HERE, "gds_digest.py"), path], capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(result.stderr.strip() or f"gds_digest.py ended with {result.returncode}")
    return result.stdout.split()[0]


def main():
    parser = argparse.ArgumentParser(description="compare a rebuilt base with its recorded digests")
    parser.add_argument("--digests", required=True, help="recorded digests: DIGEST FORM PATH per line")
    parser.add_argument("--root", required=True, help="folder that the recorded paths start from")
    parser.add_argument("--level", help="check only the recorded files of this level, such as sst_lane")
    args = parser.parse_args()

    # Read the record
    # Each line holds the digest, its form (plain, or gds for a stream with its time stamps cleared) and the
    # file's path under the base's build folder.
    entries = []
    with open(args.digests) as record:
        for number, line in enumerate(record, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("plain", "gds") or len(fields[0]) != 64:
                print(f"base_check: line {number} of {args.digests} cannot be read: {line.strip()}")
                return 2
            if args.level is None or fields[2].startswith(args.level + "/"):
                entries.append(fields)
    if not entries:
        print(f"base_check: {args.digests} holds no digest")
        return 2

    # Digest each file
    mismatches = 0
    for expected, form, name in entries:
        path = os.path.join(args.root, name)
        try:
            actual = gds_digest(path) if form == "gds" else plain_digest(path)
        except (OSError, ValueError) as error:
            print(f"base_check: FAIL {name}: {error}")
            return 2
        verdict = "matches" if actual == expected else "DIFFERS"
        mismatches += actual != expected
        print(f"base_check: {name} ({form}) {actual} {verdict}")
        if actual != expected:
            print(f"base_check:   recorded {expected}")
    if mismatches:
        print(f"base_check: FAIL, {mismatches} of {len(entries)} digests differ from the record; the base is not the recorded release")
        return 1
    print(f"base_check: PASS, {len(entries)} digests equal the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
