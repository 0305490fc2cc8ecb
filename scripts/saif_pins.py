#!/usr/bin/env python3
# Net activity of a simulation onto the pins of the cells

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import FlatDesign, NetlistError, read_liberty_pins, read_verilog

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    """Return (timescale, duration, {path/net: (T0, T1, TX, TC)}) for the nets below scope."""
    tokens = SAIF_TOKEN.findall(Path(path).read_text())
    stack = []
    instances = []
    nets = {}
    header = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                instances.append(unescape(tokens[position + 2]))
            elif keyword in ("TIMESCALE", "DURATION"):
                header[keyword] = " ".join(tokens[position + 2:tokens.index(")", position)])
            elif len(stack) >= 2 and stack[-2] == "NET":
                name = unescape(keyword)
                values = {}
                position += 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                stack.pop()
                path = instances[len(scope):]
                if instances[:len(scope)] == scope:
                    nets["/".join(path + [name])] = tuple(values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
                position += 1
                continue
            position += 1
        elif token == ")":
            if stack.pop() == "INSTANCE":
                instances.pop()
        position += 1
    if "DURATION" not in header:
        raise NetlistError(f"{path} has no DURATION")
    return header.get("TIMESCALE", "1 ps"), header["DURATION"], nets


def main():
    parser = argparse.ArgumentParser(description="Give every cell pin the activity of its net.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the file, such as tb/dut")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        for path in options.netlist + options.liberty + [options.saif]:
            if not Path(path).is_file():
                raise NetlistError(f"missing input {path}")
        design = FlatDesign(read_verilog(options.netlist), options.top, read_liberty_pins(options.liberty))
        timescale, duration, nets = read_saif(options.saif, options.scope.split("/"))
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"power-ratio: FAIL, {error}")
        return 1

    # Match the nets of the dump to the nets of the netlist
    activity = {}
    for name, values in nets.items():
        activity.setdefault(design.find(name), values)
    print(f"power-ratio: {len(nets)} nets in the dump, {len(activity)} of them distinct in the netlist")

    # Give each cell pin its net's activity
    scopes = {}
    pins_total = pins_found = 0
    for cell, name, pins in design.cells:
        path, _, leaf = name.rpartition("/")
        entries = []
        for pin, net in pins.items():
            if net.startswith("const:"):
                continue
            pins_total += 1
            if net in activity:
                pins_found += 1
                entries.append((pin, activity[net]))
        if entries:
            scopes.setdefault(path, []).append((leaf, entries))
    share = pins_found / pins_total if pins_total else 0.0
    print(f"power-ratio: {pins_found} of {pins_total} connected cell pins matched a net of the dump ({share:.1%})")

    # Write the pins below the scope
    with open(options.out, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        scope = options.scope.split("/")
        for part in scope:
            out.write(f"(INSTANCE {escape(part)}\n")

        # Write the ports of the top
        ports = [bit for port in design.top.ports for bit in design.top.port_bits(port)]
        found = [(bit, activity[design.find(bit)]) for bit in ports if design.find(bit) in activity]
        if found:
            out.write("(NET\n")
            for bit, (low, high, unknown, toggles) in found:
                out.write(f"({escape(bit)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            out.write(")\n")
        for path in sorted(scopes, key=lambda item: (item.count("/"), item)):
            parts = path.split("/") if path else []
            for part in parts:
                out.write(f"(INSTANCE {escape(part)}\n")
            for leaf, entries in scopes[path]:
                out.write(f"(INSTANCE {escape(leaf)}\n(NET\n")
                for pin, (low, high, unknown, toggles) in entries:
                    out.write(f"({escape(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
                out.write("))\n")
            out.write(")\n" * len(parts))
        out.write(")\n" * len(scope))
        out.write(")\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
