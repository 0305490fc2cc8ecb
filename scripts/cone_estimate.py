#!/usr/bin/env python3
# Estimate of a spare cell patch's timing

import argparse
import re
import sys

# Wire values
# The kit's signal wire values for a routed net, times the share of capacitance that the metal fill adds at
# the top (release 1.1's final extraction with the fill grounded against one without it).
WIRE_CAP_FF_PER_UM = 0.173072
WIRE_RES_OHM_PER_UM = 2.07259
FILL_CAP_SCALE = 1.0253
SETUP_PIN_CAP_PF = 0.002


def read_liberty(path, cells):
    text = open(path).read()
    library = {}
    for cell in cells:
        start = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % cell, text)
        if not start:
            raise SystemExit(f"cone_estimate: {cell} is not in {path}")
        depth, pos = 1, start.end()
        while depth:
            char = text[pos]
            depth += char == "{"
            depth -= char == "}"
            pos += 1
        body = text[start.end():pos]
        pins = {}
        for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, end = 1, match.end()
            while depth:
                depth += body[end] == "{"
                depth -= body[end] == "}"
                end += 1
            pins[match.group(1)] = body[match.end():end]
        entry = {"cap": {}, "arcs": {}}
        for name, pin_body in pins.items():
            cap = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', pin_body)
            if "direction : \"input\"" in pin_body or "direction : input" in pin_body:
                entry["cap"][name] = float(cap.group(1)) if cap else 0.0
                continue
            for timing in re.finditer(r'timing\s*\(\s*\)\s*\{', pin_body):
                depth, end = 1, timing.end()
                while depth:
                    depth += pin_body[end] == "{"
                    depth -= pin_body[end] == "}"
                    end += 1
                timing_body = pin_body[timing.end():end]
                related = re.search(r'related_pin\s*:\s*"(\w+)"', timing_body).group(1)
                tables = {}
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    table = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                                      r'\s*values\s*\((.*?)\);', timing_body, re.S)
                    if table:
                        slews = [float(v) for v in table.group(1).split(",")]
                        loads = [float(v) for v in table.group(2).split(",")]
                        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]
                        tables[kind] = (slews, loads, rows)
                entry["arcs"][(related, name)] = tables
        library[cell] = entry
    return library


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, fi = bracket(slews, slew)
    j, fj = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * fj
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * fj
    return low + (high - low) * fi


def arc_delay(library, cell, related, pin, slew, load):
    tables = library[cell]["arcs"][(related, pin)]
    delay = max(lookup(tables[k], slew, load) for k in ("cell_rise", "cell_fall") if k in tables)
    out_slew = max(lookup(tables[k], slew, load) for k in ("rise_transition", "fall_transition") if k in tables)
    return delay, out_slew


# The patch's cells
# Each line: instance, cell, output pin, output net, then input pin and net pairs. A net named tie0 or tie1
# stays on the cluster's tie.
CONE = """
spare_east_7_nand2_0 sg13g2_nand2_1 Y lookahead_n56 A u5 B u6
spare_east_7_inv_0 sg13g2_inv_1 Y lookahead_i7 A u7
spare_east_7_nor2_0 sg13g2_nor2_1 Y carry8 A lookahead_n56 B lookahead_i7
spare_east_7_nand2_1 sg13g2_nand2_1 Y lookahead_n89 A u8 B u9
spare_east_7_inv_1 sg13g2_inv_1 Y lookahead_i10 A u10
spare_east_7_nor2_1 sg13g2_nor2_1 Y lookahead_g8 A lookahead_n89 B lookahead_i10
spare_east_7_mux2_0 sg13g2_mux2_1 X carry11 A0 tie0 A1 lookahead_g8 S carry8
spare_east_7_xor2_0 sg13g2_xor2_1 X o6 A u6 B u5
spare_east_8_inv_0 sg13g2_inv_1 Y o5 A u5
spare_east_8_mux2_0 sg13g2_mux2_1 X o7 A0 lookahead_i7 A1 u7 S lookahead_n56
spare_east_8_xor2_0 sg13g2_xor2_1 X o8 A u8 B carry8
spare_east_8_nand2_0 sg13g2_nand2_1 Y group8_n1 A u8 B carry8
spare_east_8_nand2_1 sg13g2_nand2_1 Y group8_n2 A u9 B group8_n1
spare_east_8_oai21_0 sg13g2_o21ai_1 Y o9 A1 u9 A2 group8_n1 B1 group8_n2
spare_east_8_inv_1 sg13g2_inv_1 Y group8_i9 A u9
spare_east_8_nor2_0 sg13g2_nor2_1 Y group8_p2 A group8_n1 B group8_i9
spare_east_8_nor2_1 sg13g2_nor2_1 Y group8_r A u10 B group8_p2
spare_east_8_aoi21_0 sg13g2_a21oi_1 Y o10 A1 u10 A2 group8_p2 B1 group8_r
spare_east_5_xor2_0 sg13g2_xor2_1 X o11 A u11 B carry11
spare_east_5_nand2_0 sg13g2_nand2_1 Y group11_n1 A u11 B carry11
spare_east_5_nand2_1 sg13g2_nand2_1 Y group11_n2 A u12 B group11_n1
spare_east_5_oai21_0 sg13g2_o21ai_1 Y o12 A1 u12 A2 group11_n1 B1 group11_n2
spare_east_5_inv_0 sg13g2_inv_1 Y group11_i12 A u12
spare_east_5_nor2_0 sg13g2_nor2_1 Y group11_p2 A group11_n1 B group11_i12
spare_east_5_nor2_1 sg13g2_nor2_1 Y group11_r A u13 B group11_p2
spare_east_5_aoi21_0 sg13g2_a21oi_1 Y o13 A1 u13 A2 group11_p2 B1 group11_r
spare_east_5_mux2_0 sg13g2_mux2_1 X carry14 A0 tie0 A1 u13 S group11_p2
spare_east_6_xor2_0 sg13g2_xor2_1 X o14 A u14 B carry14
spare_east_6_nand2_0 sg13g2_nand2_1 Y group14_n1 A u14 B carry14
spare_east_6_nand2_1 sg13g2_nand2_1 Y group14_n2 A u15 B group14_n1
spare_east_6_oai21_0 sg13g2_o21ai_1 Y o15 A1 u15 A2 group14_n1 B1 group14_n2
spare_east_6_inv_0 sg13g2_inv_1 Y group14_i15 A u15
spare_east_6_nor2_0 sg13g2_nor2_1 Y carry16 A group14_n1 B group14_i15
spare_east_6_mux2_0 sg13g2_mux2_1 X o16 A0 u16 A1 tie1 S carry16
spare_east_6_aoi21_0 sg13g2_a21oi_1 Y dscp_n A1 emit A2 word1 B1 dscp_old
spare_east_6_inv_1 sg13g2_inv_1 Y dscp_d A dscp_n
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--word1", required=True, help="the base net that holds word_q == 1")
    args = parser.parse_args()

    places = {}
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        places[fields[0]] = (float(fields[2]), float(fields[3]))

    base = {}
    for line in open(args.probe):
        if line.startswith("#"):
            continue
        net, role, cell, pin, x, y, arrival, slew, required, sink_x, sink_y = line.split()
        if role == "word1" and net != args.word1:
            continue
        base[role] = dict(net=net, cell=cell, pin=pin, place=(float(x), float(y)), arrival=float(arrival),
                          slew=float(slew), required=None if required == "-" else float(required),
                          sink=None if sink_x == "-" else (float(sink_x), float(sink_y)))
    missing = [role for role in ["u%d" % bit for bit in range(5, 17)] + ["emit", "word1", "dscp_old", "dscp_d"]
               if role not in base]
    if missing:
        raise SystemExit(f"cone_estimate: the probe has no {', '.join(missing)}")

    gates = []
    for line in CONE.strip().splitlines():
        fields = line.split()
        inst, cell, out_pin, out_net = fields[:4]
        if inst not in places:
            raise SystemExit(f"cone_estimate: {inst} is not in the spare list")
        gates.append(dict(inst=inst, cell=cell, out_pin=out_pin, out_net=out_net,
                          inputs=dict(zip(fields[4::2], fields[5::2]))))
    library = read_liberty(args.lib, {gate["cell"] for gate in gates} | {base[r]["cell"] for r in base})

    # Pins of each net and their places
    drivers = {gate["out_net"]: (places[gate["inst"]], gate) for gate in gates}
    sinks = {}
    for gate in gates:
        for pin, net in gate["inputs"].items():
            if net in ("tie0", "tie1"):
                continue
            sinks.setdefault(net, []).append((places[gate["inst"]], library[gate["cell"]]["cap"][pin]))
    outputs = {"o%d" % bit: "u%d" % bit for bit in range(5, 17)}
    outputs["dscp_d"] = "dscp_d"
    for net, role in outputs.items():
        sinks.setdefault(net, []).append((base[role]["sink"], SETUP_PIN_CAP_PF))

    def net_load(net, source):
        points = [source] + [place for place, _ in sinks[net]]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        length = (max(xs) - min(xs)) + (max(ys) - min(ys))
        wire = length * WIRE_CAP_FF_PER_UM * FILL_CAP_SCALE / 1000.0
        pins = sum(cap for _, cap in sinks[net])
        elmore = length * WIRE_RES_OHM_PER_UM * (wire / 2 + pins) * 1e-3
        return length, wire + pins, elmore

    # Inputs: the base driver now drives the wire to the clusters, so its delay is taken again at the new load
    arrival, slew, report = {}, {}, []
    for role, entry in base.items():
        if role.startswith("dscp_d"):
            continue
        length, load, elmore = net_load(role, entry["place"])
        arcs = library[entry["cell"]]["arcs"]
        related = [key for key in arcs if key[1] == entry["pin"]]
        old = max(arc_delay(library, entry["cell"], key[0], entry["pin"], 0.3, 0.004)[0] for key in related)
        new, out_slew = max(arc_delay(library, entry["cell"], key[0], entry["pin"], 0.3, load) for key in related)
        arrival[role] = entry["arrival"] + new - old + elmore
        slew[role] = max(out_slew, entry["slew"])
        report.append(f"input  {role:6s} {entry['net']:22s} {length:6.0f} um {load * 1000:6.1f} fF "
                      f"arrival {arrival[role]:6.3f} ns (base {entry['arrival']:.3f}) slew {slew[role]:.3f} ns")

    # Gates in order
    pending = list(gates)
    while pending:
        ready = [g for g in pending if all(n in arrival or n in ("tie0", "tie1") for n in g["inputs"].values())]
        if not ready:
            raise SystemExit("cone_estimate: the cone has a loop or an undriven net")
        for gate in ready:
            pending.remove(gate)
            length, load, elmore = net_load(gate["out_net"], places[gate["inst"]])
            worst, worst_slew, worst_pin = -1.0, 0.0, ""
            for pin, net in gate["inputs"].items():
                if net in ("tie0", "tie1"):
                    continue
                delay, out_slew = arc_delay(library, gate["cell"], pin, gate["out_pin"], slew[net], load)
                if arrival[net] + delay > worst:
                    worst, worst_slew, worst_pin = arrival[net] + delay, out_slew, pin
            arrival[gate["out_net"]] = worst + elmore
            slew[gate["out_net"]] = worst_slew
            report.append(f"gate   {gate['inst']:24s} {gate['out_net']:16s} {length:6.0f} um {load * 1000:6.1f} fF "
                          f"from {worst_pin:3s} arrival {arrival[gate['out_net']]:6.3f} ns slew {worst_slew:.3f} ns")

    print("\n".join(report))
    print("# output  arrival_ns  required_ns  slack_ns  base_slack_ns  slew_ns")
    worst = None
    for net, role in sorted(outputs.items(), key=lambda item: item[0]):
        entry = base[role]
        slack = entry["required"] - arrival[net]
        worst = slack if worst is None else min(worst, slack)
        print(f"{net:7s} {arrival[net]:8.3f} {entry['required']:11.3f} {slack:9.3f} "
              f"{entry['required'] - entry['arrival']:13.3f} {slew[net]:8.3f}")
    print(f"cone_estimate: worst setup slack {worst:.3f} ns, worst slew {max(slew.values()):.3f} ns")


if __name__ == "__main__":
    sys.exit(main())
