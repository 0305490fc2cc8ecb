#!/usr/bin/env python3
# Damaged copies of a base layout for the ECO's own checks

import re
import struct
import sys


def damage_def(path):
    # Shift one component by one site in the copy's text, keeping its length
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\n    - (\S+) (\S+) \+ PLACED \( (\d+) (\d+) \)", text)
    if not match:
        raise SystemExit(f"damage_base: no placed component in {path}")
    x = int(match.group(3))
    start, end = match.span(3)
    text = text[:start] + str(x + 480).rjust(len(match.group(3)), "0") + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"damage_base: moved {match.group(1)} by 0.48 um in {path}")


def damage_gds(path, stamps):
    # Change one coordinate of the first XY record, or only the BGNLIB time stamps
    with open(path, "r+b") as handle:
        data = bytearray(handle.read())
        pos = 0
        while pos < len(data):
            length, rtype = struct.unpack(">HB", data[pos:pos + 3])
            if stamps and rtype == 0x01:
                data[pos + 4:pos + 28] = struct.pack(">12H", 1999, 1, 2, 3, 4, 5, 1999, 1, 2, 3, 4, 5)
                print(f"damage_base: BGNLIB time stamps of {path} set to 1999")
                break
            if not stamps and rtype == 0x10:
                value = struct.unpack(">i", data[pos + 4:pos + 8])[0]
                data[pos + 4:pos + 8] = struct.pack(">i", value + 5)
                print(f"damage_base: first XY coordinate of {path} moved by 5 database units")
                break
            pos += length
        else:
            raise SystemExit(f"damage_base: nothing to change in {path}")
        handle.seek(0)
        handle.write(data)


def main():
    case = sys.argv[1]
    if case == "def":
        damage_def(sys.argv[2] + "/final.def")
    elif case == "gds":
        damage_gds(sys.argv[2] + "/final.gds", stamps=False)
    elif case == "stamps":
        damage_gds(sys.argv[2] + "/final.gds", stamps=True)
    elif case == "move":
        with open(sys.argv[2]) as source, open(sys.argv[3], "w") as copy:
            copy.write(source.read())
        damage_def(sys.argv[3])
    else:
        raise SystemExit(f"damage_base: unknown case {case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
