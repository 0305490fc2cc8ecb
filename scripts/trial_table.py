#!/usr/bin/env python3
"""Sort the failing endpoints of a trial timing into classes.

Reads the lines that scripts/trial_timing.tcl writes for one or more views (lane alone, top with the
lanes' timing views, flat) and prints, for each class, its count, worst and total negative slack, and the
figures of its worst path that its cause is read from: cells and their delay, wire delay, delay cells, and
the clock's arrival at the launching register against the capturing one after the common path's credit.

    trial_table.py VIEW=FILE.tsv [VIEW=FILE.tsv ...]

A failing endpoint that matches no class fails the run, so that none is left out of the table. One with
positive slack, listed under the trial's margin, counts as "other".
"""

import re
import sys

# Classes in table order: (level, name, start pattern, end pattern). Names are those of one lane, with the
# instance prefix u_laneN/ taken off; a flat path that crosses the levels is matched by its own classes.
LANE = [
    ("capture from the top", r"^(in_valid|in_bank|in_first|in_subband|in_x|in_y|rst_n|scan_en|test_mode|drain_start|"
     r"drain_bank|ro_pop|scan_in)(\[\d+\])?$", r""),
    ("operand to product", r"^in_[xy]_q", r"^u_corr\.(x[iq]_|y[iq]_|round_up_q)"),
    ("term", r"^u_corr\.(x[iq]_|y[iq]_|round_up_q)", r"^u_corr\.(xx|yy|re|im)\b"),
    ("macro read into rd_q", r"u_macro", r"rd_q"),
    ("accumulate and write", r"^(u_corr\.(xx|yy|re|im)\b|u_acc\.(use_|recent|older|valid|addr|first)|u_mem\.u_sram\d\.rd_q)",
     r"^(u_acc\.(recent|older|use_|addr|valid)|u_mem\.u_sram\d\.u_macro)"),
    ("drain and readout", r"^(u_fifo\.|u_acc\.|u_mem\.|ro_pop)", r"^(u_fifo\.|ro_|drain_busy|u_acc\.|u_mem\.)"),
]
TOP = [
    ("paths into the lanes", r"", r"^u_lane\d/"),
    ("paths out of the lanes", r"^u_lane\d/", r""),
    ("pass-through", r"^(u_passthru|fb_)", r"^(u_passthru|bf_)"),
    ("ports", r"^(fb_|chip_id|tx_axis|rx_axis|scan_in)", r""),
    ("readout landing and merge", r"^u_readout_merge", r""),
    ("packetizer and header", r"^(u_offload|u_packetizer|u_header|u_interval)", r""),
    ("configuration", r"^u_config", r""),
    ("gate enables", r"", r"(gate_enable|u_clock_ctrl)"),
    ("crossings", r"^(u_tx_fifo|u_rx_fifo|u_tx_stream|u_rx_stream|u_reset_sync)", r""),
    ("scan", r"^scan_", r"^scan_"),
]


def classify(start, end):
    """Class of one endpoint, or None."""
    if re.search(r"/SC[DE]$|^scan_(in|out)", end) or re.match(r"^scan_", start):
        return "scan"
    inside = [re.match(r"^u_lane\d/", name) is not None for name in (start, end)]
    if all(inside):
        start, end = (re.sub(r"^u_lane\d/", "", name) for name in (start, end))
        classes = LANE
    elif any(inside):
        classes = TOP[:2]
    else:
        classes = TOP[2:] if re.match(r"^(u_|fb_|bf_|chip_id|tx_axis|rx_axis|scan_)", start + end) else LANE
        if re.match(r"^(in_|u_corr|u_acc|u_mem|u_fifo)", start) or re.match(r"^(in_|u_corr|u_acc|u_mem|u_fifo)", end):
            classes = LANE
    for name, start_pattern, end_pattern in classes:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: trial_table.py VIEW=FILE.tsv ...")
    order = [name for name, _, _ in TOP[:2] + LANE + TOP[2:]] + ["other"]
    failed = 0
    for argument in sys.argv[1:]:
        view, path = argument.split("=", 1)
        rows = {}
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:5] != ["kind", "corner", "slack_ns", "startpoint", "endpoint"]:
                sys.exit(f"trial-table: FAIL {path} has no trial timing header")
            for number, line in enumerate(handle, 2):
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                if len(fields) != len(header):
                    sys.exit(f"trial-table: FAIL {path}:{number} cannot be read")
                name = classify(fields["startpoint"], fields["endpoint"])
                if name is None and float(fields["slack_ns"]) >= 0.0:
                    name = "other"
                if name is None:
                    print(f"trial-table: FAIL {view}: no class for {fields['startpoint']} -> {fields['endpoint']}")
                    failed += 1
                    continue
                rows.setdefault((fields["kind"], fields["corner"], name), []).append(fields)
        print(f"trial-table: view {view} ({path})")
        print(f"  {'kind':5} {'corner':6} {'class':27} {'fail':>5} {'worst':>7} {'total':>8}   worst path: "
              "cells, cell ns (of which buffers), wire ns, delay cells, launch - capture - common credit (ns)")
        for key in sorted(rows, key=lambda k: (k[0], k[1], order.index(k[2]))):
            group = rows[key]
            slacks = [float(row["slack_ns"]) for row in group]
            failing = [slack for slack in slacks if slack < 0.0]
            worst = min(group, key=lambda row: float(row["slack_ns"]))
            skew = float(worst["launch_ns"]) - float(worst["capture_ns"]) - float(worst["crpr_ns"])
            print(f"  {key[0]:5} {key[1]:6} {key[2]:27} {len(failing):5d} {min(slacks):7.3f} {sum(failing):8.3f}   "
                  f"{worst['cells']:>3} {float(worst['cell_ns']):6.3f} ({float(worst['buffer_ns']):5.3f}) {float(worst['wire_ns']):6.3f} "
                  f"{worst['delay_cells']:>2} {skew:7.3f}  {worst['startpoint']} -> {worst['endpoint']}")
        if not rows:
            print("  no endpoint under the margin")
    if failed:
        sys.exit(f"trial-table: FAIL {failed} endpoints have no class")


if __name__ == "__main__":
    main()
