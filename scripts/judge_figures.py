#!/usr/bin/env python3
# Table of measured figures against their targets

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Print figures of several corners against their targets.")
    parser.add_argument("--name", required=True, help="check name for the printed lines")
    parser.add_argument("files", nargs="+", help="figure files, one a corner")
    options = parser.parse_args()

    rows = {}
    corners = []
    problems = []
    for path in options.files:
        if not Path(path).is_file():
            problems.append(f"missing figures {path}, so that run did not finish")
            continue
        complete = None
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "complete":
                complete = fields[1]
                continue
            if len(fields) != 5:
                problems.append(f"unreadable line in {path}: {line!r}")
                continue
            figure, corner, value, limit, sense = fields
            rows.setdefault(figure, {})[corner] = (float(value), float(limit), sense)
            if corner not in corners:
                corners.append(corner)
        if complete is None:
            problems.append(f"{path} ends early, so that run did not finish")

    # Judge each figure at each corner
    failures = 0
    width = max([len(figure) for figure in rows] + [6])
    header = f"{'Figure':<{width}}  " + "  ".join(f"{corner:>8}" for corner in corners) + "    Target  Verdict"
    print(f"{options.name}: {header}")
    for figure, values in rows.items():
        limit = sense = None
        cells = []
        verdict = "PASS"
        for corner in corners:
            if corner not in values:
                cells.append(f"{'-':>8}")
                verdict = "FAIL"
                problems.append(f"{figure} was not measured at the {corner} corner")
                continue
            value, limit, sense = values[corner]
            cells.append(f"{value:8.3f}")
            if (sense == "max" and value > limit) or (sense == "min" and value < limit):
                verdict = "FAIL"
        target = f"{'<=' if sense == 'max' else '>='} {limit:g}"
        failures += verdict == "FAIL"
        print(f"{options.name}: {figure:<{width}}  " + "  ".join(cells) + f"  {target:>8}  {verdict}")

    if not rows:
        problems.append("no figure was measured")
    for problem in problems:
        print(f"{options.name}: {problem}")
    if failures or problems:
        print(f"{options.name}: FAIL, {failures} figures miss their targets, {len(problems)} runs or figures missing")
        return 1
    print(f"{options.name}: PASS, {len(rows)} figures at {len(corners)} corners meet their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
