#!/usr/bin/env python3
# Idle to full standard-cell power

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Judge the idle to full power ratio of two runs.")
    parser.add_argument("--full", required=True, help="figures of the workload run")
    parser.add_argument("--idle", required=True, help="figures of the idle run")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--least-share", type=float, default=0.95, help="least share of pins with activity")
    options = parser.parse_args()

    runs = {}
    problems = []
    for kind, path in (("full", options.full), ("idle", options.idle)):
        if not Path(path).is_file():
            problems.append(f"missing figures {path}, so that run did not finish")
            continue
        fields = Path(path).read_text().split()
        if len(fields) != 5:
            problems.append(f"unreadable figures in {path}")
            continue
        name, cells, macro, annotated, bare = fields
        share = int(annotated) / (int(annotated) + int(bare))
        runs[kind] = (name, float(cells), float(macro), share)
        if share < options.least_share:
            problems.append(f"only {share:.1%} of the pins of run {name} have activity, under {options.least_share:.0%}")

    # Print both powers and the ratio
    print("power-ratio: Run        Standard cells  Macros      Pins with activity")
    for kind in ("full", "idle"):
        if kind in runs:
            name, cells, macro, share = runs[kind]
            print(f"power-ratio: {name:<10} {cells * 1e3:10.4f} mW  {macro * 1e3:8.4f} mW  {share:8.1%}")
    verdict = "FAIL"
    if len(runs) == 2 and runs["full"][1] > 0:
        ratio = runs["idle"][1] / runs["full"][1]
        verdict = "PASS" if ratio <= options.limit and not problems else "FAIL"
        print(f"power-ratio: idle to full {ratio:.1%}, target at most {options.limit:.0%}: {verdict}")
    for problem in problems:
        print(f"power-ratio: {problem}")
    print(f"power-ratio: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
