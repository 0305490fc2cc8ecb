#!/usr/bin/env python3
# Cone of the interval bound mapped onto spare cells

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import read_liberty_pins, read_verilog  # noqa: E402

NET_PREFIX = "eco_bound_"


def read_def(path, wanted_nets):
    """Return the DEF's components {name: (master, x_um, y_um)} and, for the nets asked for, their pins and layers."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            head = text.split()[0] if text else ""
            if head in ("COMPONENTS", "NETS"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    components[fields[1].replace("\\", "")] = (fields[2], int(place.group(1)) / units,
                                                               int(place.group(2)) / units)
            elif section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    net = name if name in wanted_nets else None
                    if net:
                        nets[net] = {"pins": [], "layers": set()}
                if net:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        if inst != "PIN" and not inst.lstrip("-").isdigit() and inst != "*":
                            nets[net]["pins"].append((inst.replace("\\", ""), pin))
                    nets[net]["layers"].update(re.findall(r"\b(Metal\d|TopMetal\d|Via\d|TopVia\d)\b", text))
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="map the synthesized cone onto the base's free spare cells")
    parser.add_argument("--cone", required=True, help="synthesized cone netlist")
    parser.add_argument("--cut", required=True, help="cut point from find_cut.py")
    parser.add_argument("--spares", required=True, help="the base's spare list")
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty file")
    parser.add_argument("--edits", required=True, help="edit list for the patch")
    parser.add_argument("--report", required=True, help="table of the cells used")
    args = parser.parse_args()

    liberty = read_liberty_pins([args.liberty])
    with open(args.cut) as handle:
        cut = json.load(handle)
    modules = read_verilog([args.cone])
    if len(modules) != 1:
        print(f"map_cone: FAIL, {args.cone} holds {len(modules)} modules")
        return 2
    cone = next(iter(modules.values()))
    output_port = [port for port in cone.ports if cone.directions.get(port) == "output"]
    if len(output_port) != 1:
        print("map_cone: FAIL, the cone must have one output")
        return 2
    output_port = output_port[0]
    if cut["polarity"] != "above":
        print(f"map_cone: FAIL, the cut carries the value {cut['polarity']} the bound, and the cone the value above it")
        return 2

    # Read the free spares
    spares = {}
    with open(args.spares) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orientation, clock, use = line.split()
            if use == "free" and clock == "-":
                spares[name] = (master, float(x), float(y))
    print(f"map_cone: {len(spares)} free logic spares in {args.spares}")

    # Nets of the cone
    # Cone nets that are input ports become the base's nets, the output becomes the new net of the cut's loads,
    # and every other net a new net. Each net lists its driver and its loads.
    gates = []
    pins_of = {}
    for master, name, pins in cone.instances:
        if master not in liberty:
            print(f"map_cone: FAIL, {master} of {name} is not a standard cell")
            return 2
        gates.append((name, master, pins))
    def base_net(net):
        if net.startswith("const:"):
            return net
        if net in cut["inputs"]:
            return "input:" + net
        if net == output_port:
            return NET_PREFIX + "above"
        return NET_PREFIX + net.strip("_")
    nets = {}
    for name, master, pins in gates:
        for pin, bits in pins.items():
            if len(bits) != 1:
                print(f"map_cone: FAIL, pin {pin} of {name} has {len(bits)} bits")
                return 2
            net = base_net(bits[0])
            direction = liberty[master][pin][0]
            nets.setdefault(net, {"driver": None, "loads": []})
            if direction == "output":
                nets[net]["driver"] = (name, pin)
            else:
                nets[net]["loads"].append((name, pin))

    # Fixed pins
    # Each input bit may come from its flop's net or a buffered copy. A copy whose base wire stays on Metal4 or
    # below is taken where there is one, so that the new branch changes no higher mask. The output ends at
    # the cut's loads.
    candidates = sorted({net for nets_of_bit in cut["inputs"].values() for net in nets_of_bit} | {cut["net"]})
    components, def_nets = read_def(args.def_path, set(candidates))
    high = {"Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"}
    sources = {}
    for port, nets_of_bit in cut["inputs"].items():
        choices = []
        for net in nets_of_bit:
            if net not in def_nets:
                print(f"map_cone: FAIL, no net {net} in {args.def_path}")
                return 2
            driver = None
            for inst, pin in def_nets[net]["pins"]:
                master = components.get(inst, (None,))[0]
                if master in liberty and liberty[master].get(pin, ("input",))[0] == "output":
                    driver = inst
            if driver is None:
                print(f"map_cone: FAIL, net {net} has no driver in {args.def_path}")
                return 2
            choices.append((net, components[driver][1:], bool(def_nets[net]["layers"] & high)))
        low = [choice for choice in choices if not choice[2]]
        sources["input:" + port] = low or choices
    missing = [load["instance"] for load in cut["loads"] if load["instance"] not in components]
    if missing:
        print(f"map_cone: FAIL, no place for {missing[:3]} in {args.def_path}")
        return 2
    fixed = {NET_PREFIX + "above": [components[load["instance"]][1:] for load in cut["loads"]]}

    # Place the gates
    # Each gate takes a free spare of its own cell. The cost below is brought down by moves to free spares and
    # swaps of two gates, until neither helps. The order of the gates and spares
    # is fixed, so the result repeats.
    by_master = {}
    for name, (master, x, y) in sorted(spares.items()):
        by_master.setdefault(master, []).append(name)
    for name, master, pins in gates:
        need = sum(1 for _, m, _ in gates if m == master)
        if len(by_master.get(master, [])) < need:
            print(f"map_cone: FAIL, the cone needs {need} {master} and {len(by_master.get(master, []))} are free")
            return 1
    gate_master = {name: master for name, master, pins in gates}
    gate_nets = {name: [] for name, _, _ in gates}
    for net, ends in nets.items():
        for gate, pin in ([ends["driver"]] if ends["driver"] else []) + ends["loads"]:
            if net not in gate_nets[gate]:
                gate_nets[gate].append(net)

    def span(points):
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def net_length(net, place):
        ends = nets[net]
        points = [spares[place[gate]][1:] for gate, pin in ([ends["driver"]] if ends["driver"] else []) + ends["loads"]]
        if net in sources:
            return min(span(points + [position]) for _, position, _ in sources[net])
        return span(points + list(fixed.get(net, [])))

    def source_of(net, place):
        ends = nets[net]
        points = [spares[place[gate]][1:] for gate, pin in ends["loads"]]
        return min(sources[net], key=lambda choice: (span(points + [choice[1]]), choice[0]))[0]

    # Weigh the longest path
    # The cone is one path from the parser's flops to the cut, so the wire along its longest chain of nets
    # counts twice on top of the total, which keeps the chain from crossing the band more than once.
    order = []
    done = set()
    def visit(gate):
        if gate in done:
            return
        done.add(gate)
        for net in gate_inputs[gate]:
            driver = nets[net]["driver"]
            if driver:
                visit(driver[0])
        order.append(gate)
    gate_inputs = {name: [] for name, _, _ in gates}
    gate_output = {}
    for net, ends in nets.items():
        for gate, pin in ends["loads"]:
            gate_inputs[gate].append(net)
        if ends["driver"]:
            gate_output[ends["driver"][0]] = net
    for name, _, _ in gates:
        visit(name)

    def total(place):
        lengths = {net: net_length(net, place) for net in nets if not net.startswith("const:")}
        reach = {}
        for gate in order:
            before = max([reach.get(net, lengths.get(net, 0.0)) for net in gate_inputs[gate]] or [0.0])
            reach[gate_output[gate]] = before + lengths[gate_output[gate]]
        return sum(lengths.values()) + 2.0 * max(reach.values())

    # Start from the spares nearest the cone's fixed pins
    points = [p for values in fixed.values() for p in values]
    points += [choices[0][1] for net, choices in sources.items() if net in nets]
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    place = {}
    taken = set()
    for name, master, pins in gates:
        choices = sorted(by_master[master], key=lambda s: (abs(spares[s][1] - centre[0]) + abs(spares[s][2] - centre[1]), s))
        choice = next(s for s in choices if s not in taken)
        place[name] = choice
        taken.add(choice)
    length = total(place)
    print(f"map_cone: {len(gates)} gates, start at a cost of {length:.1f} um")
    improved = True
    rounds = 0
    while improved and rounds < 200:
        improved = False
        rounds += 1
        for name, master, pins in gates:
            for spare in by_master[master]:
                if spare == place[name]:
                    continue
                trial = dict(place)
                other = next((g for g, s in place.items() if s == spare), None)
                if other is not None:
                    trial[other] = place[name]
                trial[name] = spare
                trial_length = total(trial)
                if trial_length < length - 1e-6:
                    place, length, improved = trial, trial_length, True
    print(f"map_cone: placed after {rounds} rounds at a cost of {length:.1f} um (half-perimeter, and twice the longest chain)")
    for net in sorted(sources, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        if net in nets:
            chosen = source_of(net, place)
            above = [choice[2] for choice in sources[net] if choice[0] == chosen][0]
            print(f"map_cone:   {net[6:]} from {chosen}{' (its wire reaches Metal5 or above)' if above else ''}")

    # Write the edits
    # New nets are driven first, then every input pin of a used spare moves onto its net, and last the cut's
    # loads move onto the cone's output.
    # Names go in braces, since Tcl would take a bus index in brackets for a command.
    def q(name):
        return "{" + name + "}"
    lines = ["# Edits of the interval bound patch, written by flow/eco/map_cone.py"]
    lines.append(f"check_cut {q(cut['net'])} " + " ".join(q(f"{load['instance']}/{load['pin']}") for load in cut["loads"]))
    for name, master, pins in gates:
        for pin, bits in sorted(pins.items()):
            if liberty[master][pin][0] == "output":
                lines.append(f"drive {place[name]} {pin} {q(base_net(bits[0]))}")
    for name, master, pins in gates:
        for pin, bits in sorted(pins.items()):
            if liberty[master][pin][0] == "output":
                continue
            net = base_net(bits[0])
            if net.startswith("input:"):
                net = source_of(net, place)
            if net == "const:1'b1" or net == "const:1'h1":
                lines.append(f"retie_high {place[name]} {pin}")
            elif net.startswith("const:"):
                lines.append(f"keep_low {place[name]} {pin}")
            else:
                lines.append(f"move_pin {place[name]} {pin} {q(net)}")
    for load in cut["loads"]:
        lines.append(f"move_pin {q(load['instance'])} {load['pin']} {q(NET_PREFIX + 'above')}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report the cells
    with open(args.report, "w") as handle:
        handle.write("# cone_gate cell spare x_um y_um output_net\n")
        for name, master, pins in gates:
            out = [base_net(bits[0]) for pin, bits in pins.items() if liberty[master][pin][0] == "output"][0]
            spare = place[name]
            handle.write(f"{name} {master} {spare} {spares[spare][1]:.2f} {spares[spare][2]:.2f} {out}\n")
    clusters = sorted({re.sub(r"_[a-z0-9]+_\d+$", "", place[name]) for name in place})
    print(f"map_cone: PASS, {len(gates)} spares used in {', '.join(clusters)}; edits in {args.edits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
