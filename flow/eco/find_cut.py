#!/usr/bin/env python3
# Cut point of the interval bound change

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import FlatDesign, NetlistError, read_liberty_pins, read_verilog  # noqa: E402

# Bits of the parser's interval value
# interval_value = {interval_high, word_byte[0], word_byte[1]}, where byte lane j of the word is word[8j+7:8j].
INPUT_FLOPS = {17: "u_config.interval_high[1]", 16: "u_config.interval_high[0]"}
for bit in range(8):
    INPUT_FLOPS[8 + bit] = f"u_config.word[{bit}]"
    INPUT_FLOPS[bit] = f"u_config.word[{8 + bit}]"
WIDTH = 18


def read_high_metal(path, names):
    """Return {net: whether its wire in the DEF reaches Metal5 or above} for the nets asked for."""
    high = {}
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                net = name if name in names else None
                if net:
                    high[net] = False
            if net and re.search(r"\b(Metal5|TopMetal\d|Via4|TopVia\d)\b", text):
                high[net] = True
    return high


def expression(function):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"env['\1']", text)


def main():
    parser = argparse.ArgumentParser(description="find the base net that carries the old interval bound")
    parser.add_argument("--netlist", required=True, help="the base's final netlist of the top")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty file")
    parser.add_argument("--old-bound", type=int, required=True, help="the largest interval the base accepts")
    parser.add_argument("--module", default="u_config", help="instance whose nets are searched")
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF, for the wires' layers")
    parser.add_argument("--out", required=True, help="JSON file for the cut")
    parser.add_argument("--parameter-out", required=True, help="file for the cone's INVERTED parameter")
    args = parser.parse_args()

    # Read the base
    # The lanes are black boxes here, since the parser lies wholly in the top.
    print(f"find_cut: reading {args.netlist}")
    liberty = read_liberty_pins([args.liberty])
    modules = read_verilog([args.netlist])
    liberty.setdefault("sst_lane", {})
    try:
        design = FlatDesign(modules, "ullapool_sst", liberty)
    except NetlistError as error:
        print(f"find_cut: FAIL, {error}")
        return 2

    # Find the input flops
    input_nets = {}
    for cell, name, pins in design.cells:
        for bit, flop in INPUT_FLOPS.items():
            if name.startswith(flop + "$") and "Q" in pins:
                input_nets[pins["Q"]] = bit
    if len(input_nets) != WIDTH:
        print(f"find_cut: FAIL, found {len(input_nets)} of the {WIDTH} flops of the interval value")
        return 2
    bit_of_net = input_nets
    net_of_bit = {bit: net for net, bit in input_nets.items()}

    # Drivers of the combinational nets
    drivers = {}
    for index, (cell, name, pins) in enumerate(design.cells):
        outputs = [pin for pin, (direction, function) in liberty[cell].items() if direction == "output"]
        if len(outputs) == 1 and liberty[cell][outputs[0]][1] and outputs[0] in pins:
            inputs = [pin for pin, (direction, _) in liberty[cell].items() if direction == "input"]
            if all(pin in pins for pin in inputs):
                drivers[pins[outputs[0]]] = (index, outputs[0], inputs)

    # Evaluate every net that depends on the interval value alone
    # Each net's value is a bit vector over all 2^18 values of the interval, so a match is exact.
    count = 1 << WIDTH
    every = (1 << count) - 1
    values = {}
    for bit in range(WIDTH):
        pattern = 0
        period = 1 << bit
        block = ((1 << period) - 1) << period
        for start in range(0, count, 2 * period):
            pattern |= block << start
        values[net_of_bit[bit]] = pattern

    sys.setrecursionlimit(20000)
    unknown = object()

    def value(net):
        if net in values:
            return values[net]
        if net.startswith("const:"):
            return every if net.endswith("1") else 0
        if net not in drivers:
            values[net] = unknown
            return unknown
        index, output, inputs = drivers[net]
        cell, name, pins = design.cells[index]
        env = {}
        for pin in inputs:
            env[pin] = value(pins[pin])
            if env[pin] is unknown:
                values[net] = unknown
                return unknown
        values[net] = eval(expression(liberty[cell][output][1]), {"env": env}) & every
        return values[net]

    old_pass = 0
    for number in range(args.old_bound + 1):
        old_pass |= 1 << number
    old_above = every & ~old_pass
    matches = {}
    for net, (index, output, inputs) in drivers.items():
        if not design.cells[index][1].startswith(args.module + "."):
            continue
        result = value(net)
        if result is unknown:
            continue
        if result == old_above:
            matches[net] = "above"
        elif result == old_pass:
            matches[net] = "within"
    print(f"find_cut: {len(matches)} nets of {args.module} carry the bound {args.old_bound} or its complement")

    # Keep the nets at the edge of the old comparator
    # A net is at the edge when some load's output is no such net, so that all the logic behind the cut
    # keeps its function.
    edge = []
    for net in sorted(matches):
        loads = design.loads.get(net, [])
        for index, pin in loads:
            cell, name, pins = design.cells[index]
            outputs = [pins[p] for p, (direction, _) in liberty[cell].items() if direction == "output" and p in pins]
            if not outputs or any(out not in matches for out in outputs):
                edge.append(net)
                break
    for net in sorted(matches):
        print(f"find_cut:   {net} {matches[net]}{' (edge)' if net in edge else ''}")
    if len(edge) != 1:
        print(f"find_cut: FAIL, {len(edge)} nets at the edge of the comparator, where exactly one is needed")
        return 1
    cut = edge[0]
    loads = []
    for index, pin in design.loads.get(cut, []):
        cell, name, pins = design.cells[index]
        loads.append({"instance": name, "pin": pin, "cell": cell})
    # List the copies of each input
    # A buffer behind a flop of the interval value carries the same bit and an inverter its complement, so
    # the cone may take its input from the flop's own net or from any such copy.
    def copies_of(net):
        found = {net: False}
        queue = [net]
        while queue:
            source = queue.pop(0)
            for index, pin in design.loads.get(source, []):
                cell, name, pins = design.cells[index]
                outputs = [p for p, (direction, _) in liberty[cell].items() if direction == "output"]
                inputs = [p for p, (direction, _) in liberty[cell].items() if direction == "input"]
                if len(outputs) != 1 or inputs != [pin] or outputs[0] not in pins or pins[outputs[0]] in found:
                    continue
                function = liberty[cell][outputs[0]][1]
                if function in (pin, f"({pin})"):
                    found[pins[outputs[0]]] = found[source]
                elif function in (f"!{pin}", f"(!{pin})", f"!({pin})"):
                    found[pins[outputs[0]]] = not found[source]
                else:
                    continue
                queue.append(pins[outputs[0]])
        return found

    # Choose each input's polarity
    # A copy whose base wire stays on Metal4 or below is preferred, so that the new branch changes no higher
    # mask: a plain one first, else an inverted one, which the cone's synthesis then takes as inverted.
    wanted = {}
    for bit in range(WIDTH):
        wanted.update({net: bit for net in copies_of(net_of_bit[bit])})
    high_metal = read_high_metal(args.def_path, set(wanted))
    taps = {}
    inverted = 0
    for bit in range(WIDTH):
        copies = copies_of(net_of_bit[bit])
        plain = [net for net, flipped in copies.items() if not flipped]
        flipped = [net for net, flip in copies.items() if flip]
        low_plain = [net for net in plain if not high_metal.get(net, False)]
        low_flipped = [net for net in flipped if not high_metal.get(net, False)]
        if low_plain or not low_flipped:
            taps[f"interval_taps[{bit}]"] = plain
        else:
            taps[f"interval_taps[{bit}]"] = low_flipped
            inverted |= 1 << bit
            print(f"find_cut:   bit {bit} taken inverted from {', '.join(low_flipped)}")
    with open(args.parameter_out, "w") as handle:
        handle.write(f"{WIDTH}'h{inverted:05x}\n")
    result = {
        "net": cut,
        "polarity": matches[cut],
        "old_bound": args.old_bound,
        "loads": loads,
        "inputs": taps,
        "inverted": f"{WIDTH}'h{inverted:05x}",
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=2)
    print(f"find_cut: PASS, cut at {cut} ({matches[cut]} the bound), {len(loads)} loads, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
