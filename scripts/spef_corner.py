#!/usr/bin/env python3
# Parasitics of one RC corner from nominal ones

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file by a factor.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    options = parser.parse_args()

    source = Path(options.source)
    if not source.is_file():
        print(f"spef_corner: missing input {source}")
        return 1
    section = None
    nets = 0
    with source.open() as lines, open(options.target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                section = fields[0]

                # Scale the total of each net
                if section in ("*D_NET", "*R_NET") and len(fields) == 3:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * options.factor:.6g}\n"
                    nets += 1
            elif section == "*CAP" and len(fields) in (3, 4):
                # Scale a ground or coupling capacitance
                fields[-1] = f"{float(fields[-1]) * options.factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        print(f"spef_corner: {source} holds no net")
        return 1
    print(f"spef_corner: {nets} nets of {source} scaled by {options.factor} into {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
