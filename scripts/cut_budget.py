#!/usr/bin/env python3
# Horizontal cut budget of the top's band

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROW_HEIGHT = 3.78
SCAN_TWIN = re.compile(r"^sg13g2_(dfrbpq?_\d)$")


def fail(message):
    print(f"cut-budget: FAIL, {message}")
    sys.exit(1)


# Read cell sizes and pin places from LEF
def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin:
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if len(numbers) == 4:
                    pins[macro].setdefault(pin, []).append(((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    centres = {}
    for macro, table in pins.items():
        centres[macro] = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                          for name, points in table.items()}
    return sizes, centres


# Floorplan of the band
class Band:
    def __init__(self, plan, lane_size, rows):
        self.rows = rows
        self.height = rows * ROW_HEIGHT
        site = plan["site_width"]
        snap = lambda value: -(-value // site) * site
        self.lane_left = snap(plan["edge_margin"])
        self.lane_pitch = snap(lane_size[0] + plan["lane_channel"])
        self.die_width = snap(2 * self.lane_left + 3 * self.lane_pitch + lane_size[0])
        self.core_left = 10 * site
        self.core_right = self.die_width - 10 * site
        self.middle = round(self.die_width / 2 / site) * site

    def lane_x(self, index):
        return self.lane_left + index * self.lane_pitch


# Region of each cell in a plan
# A cell that reads a lane's readout belongs to the merge, which the plan models as buses of its own.
def assign_regions(design, lef_sizes, arrangement):
    modules = {}
    for region, members in arrangement["regions"]:
        for member in members:
            modules[member] = region
    lane_of_net = {}
    for cell, name, pins in design.cells:
        if cell == "sst_lane":
            for pin, net in pins.items():
                if pin.startswith("ro_data"):
                    lane_of_net[net] = True
    outputs_to_ports = set()
    for port in design.top.ports:
        for bit in design.top.port_bits(port):
            if bit.startswith("bf_"):
                outputs_to_ports.add(design.find(bit))
    regions, areas, readout, cell_area = {}, {}, set(), {}
    for index, (cell, name, pins) in enumerate(design.cells):
        if cell == "sst_lane":
            continue
        module = name.split(".")[0].split("/")[0]
        library = design.liberty.get(cell, {})
        reads = any(library.get(pin, ("input",))[0] == "input" and net in lane_of_net for pin, net in pins.items())
        if module == "u_passthru":
            driven = [net for pin, net in pins.items() if library.get(pin, ("input",))[0] == "output"]
            place = modules["S2"] if any(net in outputs_to_ports for net in driven) else modules["S1"]
        elif reads:
            readout.add(index)
            place = arrangement["merge_register"]
        elif not module.startswith("u_"):
            place = None
        else:
            place = modules.get(module)
            if place is None:
                fail(f"plan {arrangement['name']} puts module {module} in no region")
        regions[index] = place
        master = cell
        match = SCAN_TWIN.match(cell)
        if match:
            master = f"sg13g2_s{match.group(1)}"
        width, height = lef_sizes.get(master, lef_sizes.get(cell, (0.0, 0.0)))
        cell_area[index] = width * height

    # Glue cells of the top level join the region that most of their neighbours stand in
    neighbours = {}
    for index, (cell, name, pins) in enumerate(design.cells):
        for net in pins.values():
            neighbours.setdefault(net, []).append(index)
    for _ in range(3):
        for index, place in regions.items():
            if place is not None and not design.cells[index][1].split(".")[0].startswith("u_") and index not in readout:
                continue
            if place is not None:
                continue
            votes = {}
            for net in design.cells[index][2].values():
                if net.startswith("const:"):
                    continue
                for other in neighbours.get(net, []):
                    if regions.get(other):
                        votes[regions[other]] = votes.get(regions[other], 0) + 1
            if votes:
                regions[index] = max(votes, key=votes.get)
    for index, place in regions.items():
        if place is None:
            regions[index] = modules["*"]
        areas[regions[index]] = areas.get(regions[index], 0.0) + cell_area[index]
    return regions, areas, readout, cell_area


# Spans of the regions along the band
# Regions are sized from their placed area at the plan's use and laid out west to east, stretched evenly
# where they leave the band room. An arrangement measured on a placed band keeps its measured spans, and at
# another height its east island is stretched between the root and a net island sized as that floorplan does.
def lay_out(band, areas, plan, arrangement):
    length = band.core_right - band.core_left
    measured = arrangement.get("measured")
    if measured:
        net_width = areas["net"] / measured["island_utilization"] / band.height
        net_left = band.core_right - net_width
        low, high = measured["east_island"]
        spans = {}
        for region, (left, right) in measured["spans"].items():
            if region == "net":
                spans[region] = (net_left, band.core_right)
            elif left >= low:
                stretch = (net_left - low) / (high - low)
                spans[region] = (low + (left - low) * stretch, low + (right - low) * stretch)
            else:
                spans[region] = (left, right)
        return spans, sum(right - left for left, right in spans.values())
    growth = plan["placed_growth"]
    utilization = plan["region_utilization"]
    order = [region for region, _ in arrangement["regions"] if region in areas]
    reserve = plan.get("reserve_um2", {})
    widths = {region: (areas[region] * growth + reserve.get(region, 0.0)) / utilization / band.height for region in order}
    total = sum(widths.values())
    scale = length / total
    x = band.core_left
    spans = {}
    for region in order:
        spans[region] = (x, x + widths[region] * scale)
        x += widths[region] * scale
    return spans, total


# Places of the cells
# A one-dimensional placement inside the fences: each cell moves to the mean place of the other ends of its
# nets, and the cells of a region are then spread over its width in that order, each taking room in
# proportion to its area, as a placer spreads a fenced region. Nets of more than the plan's fanout limit
# (resets, enables) do not pull.
def place_cells(cells_of_net, fixed_of_net, regions, areas_of_cell, spans, centre, rounds, fanout_limit):
    position = {index: centre[region] for index, region in regions.items()}
    nets = [(cells, fixed_of_net.get(net, [])) for net, cells in cells_of_net.items()
            if len(cells) + len(fixed_of_net.get(net, [])) <= fanout_limit]
    members = {}
    for index, region in regions.items():
        members.setdefault(region, []).append(index)
    for _ in range(rounds):
        pull_sum = {index: 0.0 for index in regions}
        pull_count = {index: 0 for index in regions}
        for cells, fixed in nets:
            total = sum(position[index] for index in cells) + sum(fixed)
            count = len(cells) + len(fixed)
            if count < 2:
                continue
            for index in cells:
                pull_sum[index] += (total - position[index]) / (count - 1)
                pull_count[index] += 1
        for region, indices in members.items():
            left, right = spans[region]
            order = sorted(indices, key=lambda index: (pull_sum[index] / pull_count[index]) if pull_count[index]
                           else position[index])
            area = sum(areas_of_cell[index] for index in indices) or 1.0
            used = 0.0
            for index in order:
                position[index] = left + (right - left) * (used + areas_of_cell[index] / 2) / area
                used += areas_of_cell[index]
    return position


# Horizontal demand at each cut
def count_cuts(nets, cuts):
    demand = [0] * len(cuts)
    kinds = [{} for _ in cuts]
    for xs, kind in nets:
        low, high = min(xs), max(xs)
        if high - low < 1e-6:
            continue
        for index, cut in enumerate(cuts):
            if low < cut < high:
                demand[index] += 1
                kinds[index][kind] = kinds[index].get(kind, 0) + 1
    return demand, kinds


def predict(args, plan):
    liberty = netlist.read_liberty_pins(args.liberty)
    modules = netlist.read_verilog([args.netlist])
    design = netlist.FlatDesign(modules, plan["top"], liberty)
    lef_sizes, lef_pins = read_lef(args.lef)
    lane_size = lef_sizes["sst_lane"]
    rows = args.rows
    band = Band(plan, lane_size, rows)
    arrangement = dict(plan["arrangements"][args.arrangement])
    arrangement["name"] = args.arrangement
    regions, areas, readout, cell_area = assign_regions(design, lef_sizes, arrangement)
    spans, needed = lay_out(band, areas, plan, arrangement)
    centre = {region: (left + right) / 2 for region, (left, right) in spans.items()}
    lane_bottom = (rows + plan["lane_halo_rows"] + 1) * ROW_HEIGHT

    # Pin places of every net
    port_x = {}
    for port in design.top.ports:
        for bit in design.top.port_bits(port):
            if port.startswith("fb_"):
                port_x[bit] = 0.0
            elif port.startswith(("bf_", "rx_", "tx_", "net_")):
                port_x[bit] = band.die_width
            else:
                port_x[bit] = band.middle
    for lane in range(4):
        for bit in range(4):
            for side in ("in", "out"):
                pin = lef_pins["sst_lane"].get(f"scan_{side}[{bit}]")
                if pin:
                    port_x[f"scan_{side}[{4 * lane + bit}]"] = band.lane_x(lane) + pin[0]
    for bit in (22, 23, 24):
        for side in ("in", "out"):
            port_x[f"scan_{side}[{bit}]"] = band.core_right - plan["net_chain_offset"]
    # Ends of every net
    # Lane pins and ports have fixed places, and a cell's place comes from its region.
    clocks = {design.find(name) for name in plan["clock_ports"]}
    readout_nets = set()
    readout_pin_x = {}
    cells_of_net, fixed_of_net = {}, {}
    lane_nets, port_nets = set(), set()
    for index, (cell, name, pins) in enumerate(design.cells):
        if index in readout:
            readout_nets.update(pins.values())
        for pin, net in pins.items():
            if net.startswith("const:"):
                continue
            if cell == "sst_lane":
                lane = int(re.search(r"(\d+)$", name).group(1))
                offset = lef_pins["sst_lane"].get(pin)
                if offset is None:
                    fail(f"lane pin {pin} has no place in the lane's LEF")
                fixed_of_net.setdefault(net, []).append(band.lane_x(lane) + offset[0])
                lane_nets.add(net)
                if pin.startswith("ro_data"):
                    readout_nets.add(net)
                    readout_pin_x.setdefault(pin, {})[lane] = band.lane_x(lane) + offset[0]
            else:
                cells_of_net.setdefault(net, []).append(index)
    for port, x in port_x.items():
        net = design.find(port)
        if net in cells_of_net or net in fixed_of_net:
            fixed_of_net.setdefault(net, []).append(x)
            port_nets.add(net)
    for net in list(cells_of_net) + list(fixed_of_net):
        if net in clocks or net in readout_nets:
            cells_of_net.pop(net, None)
            fixed_of_net.pop(net, None)
    position = place_cells(cells_of_net, fixed_of_net, regions, cell_area, spans, centre, plan["placement_rounds"],
                           plan["pull_fanout_limit"])

    # Merged readout
    # Each bit runs along every chain of the plan, from lane to lane and on to the merge register, and each
    # lane's pop runs from the register to its lane.
    left, right = spans[arrangement["merge_register"]]
    register_x = {"middle": band.middle, "west": left, "east": right}.get(arrangement.get("merge_at"), (left + right) / 2)
    register_x = min(max(register_x, left), right)
    crossing = []
    # A narrowed readout sends each word in beats of the arrangement's readout_bits, so only that many of the
    # lane's readout pins carry a bus.
    bits = arrangement.get("readout_bits", len(readout_pin_x))
    kept = sorted(readout_pin_x, key=lambda pin: int(re.search(r"(\d+)", pin).group(1)))[:bits]
    for pin in kept:
        places = readout_pin_x[pin]
        for chain in arrangement["merge_chains"]:
            points = [register_x if step == "register" else places[step] for step in chain]
            crossing.extend(([first, second], "merged readout") for first, second in zip(points, points[1:]))
    for lane in range(4):
        lane_centre = sum(places[lane] for places in readout_pin_x.values()) / len(readout_pin_x)
        crossing.append(([register_x, lane_centre], "merged readout"))

    # Nets between regions and modules, and a count of each region's own nets
    # Only a net whose cells all belong to one module is left to the allowance. Nets between two modules of
    # one region cross at the places that the placement above gives their cells.
    module_of = {index: design.cells[index][1].split(".")[0].split("/")[0] for index in regions}
    internal = {}
    for net in set(cells_of_net) | set(fixed_of_net):
        cells = cells_of_net.get(net, [])
        fixed = fixed_of_net.get(net, [])
        places = {regions[index] for index in cells}
        if len({module_of[index] for index in cells}) == 1 and len(places) == 1 and not fixed:
            region = next(iter(places))
            internal[region] = internal.get(region, 0) + 1
            continue
        ends = sorted(places) + (["lanes"] if net in lane_nets else []) + (["ports"] if net in port_nets else [])
        crossing.append(([position[index] for index in cells] + fixed, "-".join(ends)))

    # Allowance inside each region
    # A region's own nets cross a cut inside it as Rent's rule has them: at its middle in proportion to the
    # square root of its placed area, with the factor measured on release 1.2's placed band, and towards its
    # edges as the cells on the near side fall, at the plan's Rent exponent.
    cuts = [band.core_left + step * args.step for step in range(1, int((band.core_right - band.core_left) / args.step))]
    demand, kinds = count_cuts(crossing, cuts)
    factor = plan["own_nets_per_sqrt_um2"]
    allowance = []
    for cut in cuts:
        value = 0.0
        for region, (left, right) in spans.items():
            if left <= cut < right:
                side = 2 * min(cut - left, right - cut) / (right - left)
                value += factor * (areas[region] * plan["placed_growth"]) ** 0.5 * side ** plan["rent_exponent"]
        allowance.append(value)
    # Soften the region edges of an unfenced island
    # Modules that share one island mix at their borders, so their edges are averaged over the plan's
    # blend width. Fenced regions keep sharp edges, at which every net between neighbours crosses.
    demand_total = [bus + own for bus, own in zip(demand, allowance)]
    if not arrangement.get("fenced", True):
        reach = int(plan["unfenced_blend_um"] / 2 / args.step)
        demand_total = [sum(demand_total[max(0, index - reach):index + reach + 1]) /
                        len(demand_total[max(0, index - reach):index + reach + 1]) for index in range(len(demand_total))]
    supply = track_supply(plan, rows)
    print(f"cut-budget: arrangement {args.arrangement}, {rows} rows ({band.height:.2f} um), die width {band.die_width:.2f} um")
    print(f"cut-budget: regions need {needed:.0f} um of the band's {band.core_right - band.core_left:.0f} um at "
          f"{100 * plan['region_utilization']:.0f}% with {plan['placed_growth']:.2f} growth from synthesis")
    for region, (left, right) in spans.items():
        print(f"cut-budget: region {region:<12} x {left:8.1f} to {right:8.1f} um, {areas[region]:9.0f} um2 at synthesis, "
              f"{internal.get(region, 0):5d} own nets")
    print(f"cut-budget: supply {supply['total']:.0f} tracks ({supply['detail']})")
    rows_out = []
    worst = (0, None)
    for cut, bus, own, total in zip(cuts, demand, allowance, demand_total):
        place = next((region for region, (left, right) in spans.items() if left <= cut < right), "edge")
        rows_out.append((cut, place, bus, own, total, total - supply["total"], kinds[len(rows_out)]))
        if total > worst[0]:
            worst = (total, cut)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("cut_um\tregion\tcrossing_nets\town_allowance\tdemand\tover_supply\n")
            for cut, place, bus, own, total, over, _ in rows_out:
                handle.write(f"{cut:.1f}\t{place}\t{bus}\t{own:.0f}\t{total:.0f}\t{over:.0f}\n")
    busiest = sorted(rows_out, key=lambda row: -row[4])
    shown = []
    for row in busiest:
        if all(abs(row[0] - other[0]) > 150 for other in shown):
            shown.append(row)
        if len(shown) == 3:
            break
    for cut, place, bus, own, total, over, kind in shown:
        print(f"cut-budget: cut x {cut:7.1f} um in {place:<12} crossing {bus:4d} + own {own:4.0f} = {total:5.0f}, "
              f"{'over' if over > 0 else 'under'} supply by {abs(over):.0f}")
        largest = sorted(kind.items(), key=lambda item: -item[1])[:args.kinds]
        print("cut-budget:     " + ", ".join(f"{name} {count}" for name, count in largest))
    over_cuts = sum(1 for row in rows_out if row[5] > 0)
    verdict = "routes" if over_cuts == 0 else f"overflows at {over_cuts} of {len(rows_out)} cuts"
    print(f"cut-budget: {args.arrangement} at {rows} rows: busiest cut {worst[0]:.0f} against {supply['total']:.0f}, {verdict}")


# Horizontal tracks at a cut
# Metal3 and Metal5 run east and west; each loses the global router's adjustment and the tracks under the
# via stacks of a TopMetal1 strap pair, which stand on alternate rails.
def track_supply(plan, rows):
    height = rows * ROW_HEIGHT
    total = 0.0
    parts = []
    stacks = rows / plan["stack_row_step"]
    for layer, pitch in plan["horizontal_pitch"].items():
        tracks = int(height / pitch)
        adjusted = tracks * (1 - plan["layer_adjustments"][layer])
        blocked = stacks * plan["stack_tracks"][layer]
        usable = adjusted - blocked - plan["pin_access_tracks"][layer]
        total += usable
        parts.append(f"{layer} {tracks} less {tracks - adjusted:.0f} adjusted, {blocked:.0f} under stacks, "
                     f"{plan['pin_access_tracks'][layer]} pin access")
    return {"total": total, "detail": "; ".join(parts)}


# Count of the nets that cross each cut of a placed band
def measure(args, plan):
    lef_sizes, lef_pins = read_lef(args.lef)
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{args.def_file} has no COMPONENTS section")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            continue
        components[name.replace("\\", "")] = (master, float(place.group(1)) / units, float(place.group(2)) / units)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        if place:
            pins[match.group(1).replace("\\", "")] = float(place.group(1)) / units
    band_top = (args.rows + 1) * ROW_HEIGHT
    clocks = set(plan["clock_ports"])
    band_left, band_right = 10 * plan["site_width"], None
    cuts = [float(cut) for cut in args.cuts.split(",")] if args.cuts else None
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{args.def_file} has no NETS section")
    # Repeaters that the layout added are followed through, so that each net is labelled by the regions of
    # the cells at its ends, as in the prediction.
    region_of_module = {}
    arrangement = plan["arrangements"][args.arrangement] if args.arrangement else {"regions": []}
    for region, members in arrangement["regions"]:
        for member in members:
            region_of_module[member] = region
    repeater = re.compile(r"^sg13g2_(buf|inv|dlygate)")
    nets, parent = [], {}

    def find(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    through = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", section.group(1), re.S | re.M):
        name, body = match.groups()
        head = body.split("+ ROUTED")[0].split("+ USE")[0]
        if "+ USE CLOCK" in body or "USE POWER" in body or "USE GROUND" in body or name in clocks:
            continue
        points, ends = [], set()
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                if pin.replace("\\", "") in pins:
                    points.append(pins[pin.replace("\\", "")])
                    ends.add("ports")
                continue
            inst = inst.replace("\\", "")
            if inst not in components:
                continue
            master, x, y = components[inst]
            offset = lef_pins.get(master, {}).get(pin.replace("\\", ""))
            points.append(x + (offset[0] if offset else lef_sizes.get(master, (0, 0))[0] / 2))
            module = inst.split(".")[0].split("/")[0]
            if master == "sst_lane":
                ends.add("lanes")
            elif module.startswith("u_"):
                if module == "u_passthru":
                    ends.add(region_of_module.get("S1", module))
                else:
                    ends.add(region_of_module.get(module, module))
            elif repeater.match(master):
                through.setdefault(inst, []).append(name)
            else:
                ends.add(region_of_module.get("*", "top"))
        if len(points) > 1:
            nets.append((name, points, ends))
    for names in through.values():
        for other in names[1:]:
            first, second = find(names[0]), find(other)
            if first != second:
                parent[first] = second
    label_ends = {}
    for name, _, ends in nets:
        label_ends.setdefault(find(name), set()).update(ends)
    if not cuts:
        fail("no cuts given")
    print(f"cut-budget: {args.def_file}, {len(nets)} signal nets, labelled by the regions of {args.arrangement or 'the modules'}")
    if args.busiest:
        # Keep the busiest cuts at least 150 um apart, as the prediction does
        totals = [(sum(1 for _, points, _ in nets if min(points) < cut < max(points)), cut) for cut in cuts]
        chosen = []
        for total, cut in sorted(totals, reverse=True):
            if all(abs(cut - other) > 150 for other in chosen):
                chosen.append(cut)
            if len(chosen) == args.busiest:
                break
        cuts = sorted(chosen)
    for cut in cuts:
        kinds = {}
        total = 0
        for name, points, _ in nets:
            if min(points) < cut < max(points):
                total += 1
                key = "-".join(sorted(label_ends[find(name)])) or "repeaters only"
                kinds[key] = kinds.get(key, 0) + 1
        largest = ", ".join(f"{key} {count}" for key, count in sorted(kinds.items(), key=lambda item: -item[1])[:args.kinds])
        print(f"cut-budget: placed cut x {cut:7.1f} um: {total} nets ({largest})")


# Chosen arrangement as a Tcl dict, for the floorplan
def tcl_words(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_words(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_words(key)} {tcl_words(item)}" for key, item in value.items()) + "}"
    text = str(value)
    return "{" + text + "}" if (not text or any(char in text for char in " {}[]$\\\"*")) else text


def export_tcl(plan):
    name = plan["chosen"]
    arrangement = plan["arrangements"][name]
    fields = {"name": name, "regions": arrangement["regions"], "merge_register": arrangement["merge_register"],
              "merge_at": arrangement.get("merge_at", "centre"), "region_utilization": plan["region_utilization"],
              "reserve": plan.get("reserve_um2", {})}
    print(" ".join(f"{key} {tcl_words(value)}" for key, value in fields.items()))


def main():
    parser = argparse.ArgumentParser(description="Predict or count the horizontal nets at each cut of the top's band.")
    parser.add_argument("--plan", required=True, help="band plan (JSON)")
    parser.add_argument("--lef", action="append", default=[], help="a cell or lane LEF file, once each")
    sub = parser.add_subparsers(dest="command", required=True)
    ahead = sub.add_parser("predict")
    ahead.add_argument("--netlist", required=True)
    ahead.add_argument("--liberty", action="append", required=True)
    ahead.add_argument("--arrangement", required=True)
    ahead.add_argument("--rows", type=int, required=True)
    ahead.add_argument("--step", type=float, default=20.0)
    ahead.add_argument("--table")
    ahead.add_argument("--kinds", type=int, default=8, help="largest kinds of crossing nets shown at each busiest cut")
    placed = sub.add_parser("measure")
    placed.add_argument("--def", dest="def_file", required=True)
    placed.add_argument("--rows", type=int, required=True)
    placed.add_argument("--cuts")
    placed.add_argument("--arrangement", help="label the nets by the regions of this arrangement")
    placed.add_argument("--kinds", type=int, default=8)
    placed.add_argument("--busiest", type=int, help="show only this many of the busiest cuts")
    sub.add_parser("tcl", help="print the chosen arrangement as a Tcl dict")
    args = parser.parse_args()
    plan = json.loads(Path(args.plan).read_text())
    if args.command == "predict":
        predict(args, plan)
    elif args.command == "measure":
        measure(args, plan)
    else:
        export_tcl(plan)


if __name__ == "__main__":
    main()
