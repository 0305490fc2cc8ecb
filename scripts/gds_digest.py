#!/usr/bin/env python3
# Digest of a GDSII stream without its time stamps
import argparse
import hashlib
import struct
import sys

# Stamped records
# BGNLIB and every BGNSTR carry twelve 2-byte fields, the times of writing and last access, so a rebuilt
# stream of the same layout never has the same plain digest. Their data is set to zero before digesting;
# every other record is digested as written. A stream that ends inside a record or has no ENDLIB is an error.
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
STAMPED = (BGNLIB, BGNSTR)


def digest(path):
    sha = hashlib.sha256()
    stamps = 0
    records = 0
    ended = False
    with open(path, "rb") as stream:
        data = stream.read()
    pos = 0
    while pos < len(data):
        if ended:
            # Padding after ENDLIB is zero bytes only.
            if any(data[pos:]):
                raise ValueError(f"{path}: data after ENDLIB at byte {pos}")
            sha.update(data[pos:])
            break
        if pos + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {pos}")
        length, rtype, dtype = struct.unpack(">HBB", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: record at byte {pos} has length {length}")
        body = data[pos + 4:pos + length]
        if rtype in STAMPED:
            if len(body) != 24:
                raise ValueError(f"{path}: time stamp record at byte {pos} holds {len(body)} bytes, not 24")
            body = bytes(24)
            stamps += 1
        sha.update(data[pos:pos + 4])
        sha.update(body)
        records += 1
        if rtype == ENDLIB:
            ended = True
        pos += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records, stamps


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of GDSII streams with their time stamps cleared")
    parser.add_argument("gds", nargs="+")
    parser.add_argument("-v", "--verbose", action="store_true", help="also print records and stamps cleared")
    args = parser.parse_args()
    for path in args.gds:
        try:
            value, records, stamps = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            return 2
        extra = f"  ({records} records, {stamps} time stamps cleared)" if args.verbose else ""
        print(f"{value}  {path}{extra}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
