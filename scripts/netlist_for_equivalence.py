#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import TOKEN, FlatDesign, NetlistError, buffer_kind, clean, read_liberty_pins, read_verilog


def statements(text):
    """Yield (start, end, tokens) for each statement of the text, comments left out."""
    start = None
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        if start is None:
            start = match.start()
        tokens.append(token)
        if token in (";", "endmodule"):
            yield start, match.end(), tokens
            start = None
            tokens = []


def pin_text(tokens, pin):
    """Return the written net of a pin in the tokens of an instance, or None."""
    for index in range(len(tokens) - 2):
        if tokens[index] == "." and clean(tokens[index + 1]) == pin and tokens[index + 2] == "(":
            depth = 0
            words = []
            for token in tokens[index + 2:]:
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
                words.append(token)
            return " ".join(words[1:]) or None
    return None


def enable_source(design, net, buffers):
    """Return the net behind a chain of buffers that ends at the net."""
    for _ in range(64):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return net
        cell, name, pins = design.cells[drivers[0][0]]
        kind = buffers.get(cell)
        if not kind or kind[2] or drivers[0][1] != kind[1] or kind[0] not in pins:
            return net
        net = pins[kind[0]]
    return net


def scan_only(design, flop, scan_pins, buffers, removed_bits, enable_net):
    """Return the loads of the flop's outputs other than removed ports and scan inputs under the scan enable."""
    scan_pin, enable_pin = scan_pins
    cell, name, pins = design.cells[flop]
    library = design.liberty[cell]
    frontier = [net for pin, net in pins.items() if library.get(pin, ("input", ""))[0] == "output"]
    seen = set()
    others = []
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in removed_bits:
            continue
        for index, pin in design.loads.get(net, []):
            load_cell, load_name, load_pins = design.cells[index]
            if pin == scan_pin and enable_source(design, load_pins.get(enable_pin, ""), buffers) == enable_net:
                continue
            if load_cell in buffers and buffers[load_cell][0] == pin and buffers[load_cell][1] in load_pins:
                frontier.append(load_pins[buffers[load_cell][1]])
                continue
            others.append(f"{load_name}/{pin}")
    return others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--bypass-spare-flops", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--scan-pin", default="SCD")
    parser.add_argument("--scan-enable-pin", default="SCE")
    parser.add_argument("--scan-enable", default="scan_en", metavar="PORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the netlist and the cells
    text = Path(args.netlist).read_text()
    liberty = read_liberty_pins(args.liberty)
    modules = read_verilog([args.netlist])
    if list(modules) != [args.top]:
        raise NetlistError(f"{args.netlist} holds the modules {', '.join(modules)}, not {args.top} alone")
    top = modules[args.top]
    design = FlatDesign(modules, args.top, liberty)
    buffers = {cell: kind for cell, pins in liberty.items() if (kind := buffer_kind(pins))}
    print(f"equivalence netlist: read {len(design.cells)} cells of {args.top} from {args.netlist}")

    # Check the outputs to take off
    removed_bits = set()
    for port in args.remove_output:
        if top.directions.get(port) != "output":
            raise NetlistError(f"{port} is no output of {args.top}")
        removed_bits.update(design.find(bit) for bit in top.port_bits(port))

    # Pick the spare flops whose outputs reach scan inputs alone
    # Only scan inputs of flops whose scan enable comes from the port through buffers count, since the check
    # holds that port low and nothing else.
    if top.directions.get(args.scan_enable) != "input":
        raise NetlistError(f"{args.scan_enable} is no input of {args.top}")
    enable_net = design.find(args.scan_enable)
    scan_pins = (args.scan_pin, args.scan_enable_pin)
    bypass = {}
    for index, (cell, name, pins) in enumerate(design.cells):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.bypass_spare_flops):
            continue
        if args.scan_pin not in liberty[cell]:
            raise NetlistError(f"{name} ({cell}) matches a spare flop pattern but has no pin {args.scan_pin}")
        others = scan_only(design, index, scan_pins, buffers, removed_bits, enable_net)
        if others:
            print(f"equivalence netlist: kept {name}, its output reaches {', '.join(sorted(others)[:4])}")
            continue
        bypass[name] = cell
    print(f"equivalence netlist: {len(bypass)} spare flops reach scan inputs alone and are bypassed")

    # Write the copy
    # A bypassed flop becomes a wire from its scan input to its output, so the chain stays whole and no net
    # is left without a driver. With scan_en held low nothing but the chain reads these nets.
    pieces = []
    wires = []
    position = 0
    found = set()
    for start, end, tokens in statements(text):
        edit = None
        if tokens[0] == "module":
            ports = [token for token in tokens[tokens.index("(") + 1:-2] if token != ","]
            kept = [port for port in ports if clean(port) not in args.remove_output]
            edit = f"module {tokens[1]} (" + ",\n    ".join(kept) + ");"
        elif tokens[0] == "output" and any(clean(token) in args.remove_output for token in tokens[1:]):
            if "," in tokens:
                raise NetlistError(f"an output of {args.top} is declared beside others: {' '.join(tokens)}")
            edit = " ".join(["wire"] + tokens[1:-1]) + ";"
        elif len(tokens) > 2 and clean(tokens[1]) in bypass and tokens[0] == bypass[clean(tokens[1])]:
            name = clean(tokens[1])
            output = pin_text(tokens, "Q")
            source = pin_text(tokens, args.scan_pin)
            if pin_text(tokens, "Q_N"):
                raise NetlistError(f"{name} drives Q_N, which a bypass can't keep")
            if output and not source:
                raise NetlistError(f"{name} drives {output} but has no net at {args.scan_pin}")
            if output:
                wires.append(f" assign {output} = {source} ;\n")
            found.add(name)
            edit = ""
        elif tokens[0] == "endmodule":
            edit = "".join(wires) + "endmodule"
        if edit is not None:
            pieces.append(text[position:start])
            pieces.append(edit)
            position = end
    pieces.append(text[position:])
    if found != set(bypass):
        raise NetlistError(f"no instance statement found for {', '.join(sorted(set(bypass) - found))}")
    Path(args.out).write_text("".join(pieces))
    taken = ", ".join(args.remove_output) or "none"
    print(f"equivalence netlist: wrote {args.out}, outputs taken off: {taken}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"equivalence netlist: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
