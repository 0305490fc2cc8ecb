#!/usr/bin/env python3
# Scan chain tracer and shift testbench

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import FlatDesign, NetlistError, buffer_kind, read_liberty_pins, read_verilog

EXTRA_SHIFTS = 96


def trace_chain(design, start, ports_out, buffers):
    """Follow one chain from a scan input net; return (flops, inverted, output port)."""
    flops = []
    inverted = False
    net = start
    seen = set()
    while True:
        # Find the scan inputs and scan outputs that the net reaches through buffers
        reached = []
        frontier = [(net, False)]
        while frontier:
            current, flipped = frontier.pop()
            if current in seen:
                raise NetlistError(f"the chain from {start} runs in a loop at net {current}")
            seen.add(current)
            if current in ports_out:
                reached.append(("port", ports_out[current], flipped))
            for index, pin in design.loads.get(current, []):
                cell, name, pins = design.cells[index]
                if pin == "SCD":
                    reached.append(("flop", index, flipped))
                elif cell in buffers and buffers[cell][0] == pin:
                    output = pins.get(buffers[cell][1])
                    if output:
                        frontier.append((output, flipped ^ buffers[cell][2]))
        if len(reached) != 1:
            where = ", ".join(design.cells[item][1] if kind == "flop" else item for kind, item, _ in reached)
            raise NetlistError(f"the chain from {start} forks or stops after {len(flops)} flops at net {net}"
                               f" ({len(reached)} scan loads: {where or 'none'})")
        kind, item, flipped = reached[0]
        inverted ^= flipped
        if kind == "port":
            return flops, inverted, item
        cell, name, pins = design.cells[item]
        flops.append(name)
        if "Q" not in pins:
            raise NetlistError(f"scan flop {name} ({cell}) drives no Q net")
        net = pins["Q"]


def write_bench(path, top, module, chains, clock, held_high):
    """Write a shift testbench for the traced chains."""
    width = len(module.port_bits("scan_in"))
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port == clock:
            connections.append(f"    .{port}(shift_clk)")
        elif direction == "input":
            value = "'1" if port in held_high else "'0"
            connections.append(f"    .{port}({value})")
        else:
            connections.append(f"    .{port}()")
    lengths = ", ".join(str(len(flops)) for _, flops, _ in chains)
    inverts = ", ".join("1'b1" if inverted else "1'b0" for _, _, inverted in chains)
    indexes = ", ".join(str(index) for index, _, _ in chains)
    longest = max(len(flops) for _, flops, _ in chains)
    text = f"""// Scan shift testbench of {top}, written by scripts/scan_chains.py from the netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int INDEX [CHAINS] = '{{{indexes}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int SHIFTS = {longest + EXTRA_SHIFTS};
  localparam int WINDOW = {EXTRA_SHIFTS // 2};

  logic shift_clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic sent [CHAINS][SHIFTS + 1];
  logic seen [CHAINS][SHIFTS + 1];
  int unsigned state [CHAINS];
  int failures = 0;

  {top} dut (
{(','+chr(10)).join(connections)}
  );

  always #20 shift_clk = ~shift_clk;

  // Draw the next bit of a chain
  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // Count the shifts after which the pattern of a chain came out, or -1
  // At least WINDOW bits must match, so a short stretch of a broken chain can't pass by chance.
  function automatic int delay_of(int chain);
    for (int delay = 1; delay <= SHIFTS - WINDOW; delay++) begin
      bit match;
      match = 1'b1;
      for (int edge_index = delay + 1; edge_index <= SHIFTS; edge_index++)
        if (seen[chain][edge_index] !== (sent[chain][edge_index - delay] ^ INVERT[chain])) match = 1'b0;
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e3779b9 + 7919 * (INDEX[chain] + 1);
    $display("scan-shift: %0d chains, %0d shifts", CHAINS, SHIFTS);

    // Shift the patterns
    for (int edge_index = 1; edge_index <= SHIFTS; edge_index++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = next_bit(chain);
        scan_in[INDEX[chain]] = sent[chain][edge_index];
      end
      #10;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][edge_index] = scan_out[INDEX[chain]];
      @(posedge shift_clk);
    end

    // Compare each chain with its traced length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = delay_of(chain);
      if (delay == LENGTH[chain]) begin
        $display("scan-shift: chain %0d: %0d flops traced, pattern out after %0d shifts: pass",
                 INDEX[chain], LENGTH[chain], delay);
      end else begin
        failures++;
        if (delay < 0)
          $display("scan-shift: chain %0d: %0d flops traced, pattern never came out whole: FAIL",
                   INDEX[chain], LENGTH[chain]);
        else
          $display("scan-shift: chain %0d: %0d flops traced, pattern out after %0d shifts: FAIL",
                   INDEX[chain], LENGTH[chain], delay);
        $error("chain %0d does not shift its traced length", INDEX[chain]);
      end
    end
    if (failures == 0) $display("scan-shift: PASS, %0d chains shift their traced length", CHAINS);
    else $display("scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift testbench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", required=True, help="input port that carries the scan clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1 during the shift")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--chains", required=True, help="table of the traced chains")
    options = parser.parse_args()

    try:
        for path in options.netlist + options.liberty:
            if not Path(path).is_file():
                raise NetlistError(f"missing input {path}")
        print(f"scan-shift: reading {', '.join(options.netlist)}", flush=True)
        liberty = read_liberty_pins(options.liberty)
        modules = read_verilog(options.netlist)
        design = FlatDesign(modules, options.top, liberty)
        module = modules[options.top]
        if "scan_in" not in module.directions or "scan_out" not in module.directions:
            raise NetlistError(f"{options.top} has no scan_in or scan_out port")
        buffers = {cell: kind for cell, pins in liberty.items() if (kind := buffer_kind(pins))}
        scan_outputs = {design.find(bit): bit for bit in module.port_bits("scan_out")}
        inputs = sorted(module.port_bits("scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
        print(f"scan-shift: {len(design.cells)} cells, {len(inputs)} chains to trace", flush=True)

        # Trace each chain from its input port
        chains = []
        claimed = {}
        for bit in inputs:
            index = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
            flops, inverted, end = trace_chain(design, design.find(bit), scan_outputs, buffers)
            if end != f"scan_out[{index}]":
                raise NetlistError(f"{bit} ends at {end}")
            for flop in flops:
                if flop in claimed:
                    raise NetlistError(f"{flop} sits in chains {claimed[flop]} and {index}")
                claimed[flop] = index
            chains.append((index, flops, inverted))
            print(f"scan-shift: chain {index}: {len(flops)} flops{', inverted' if inverted else ''}", flush=True)

        # Count the scan flops that no chain holds
        scan_flops = [name for cell, name, pins in design.cells if "SCD" in pins]
        loose = [name for name in scan_flops if name not in claimed]
        if loose:
            raise NetlistError(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")
    except (NetlistError, OSError) as error:
        print(f"scan-shift: FAIL, {error}", flush=True)
        return 1

    with open(options.chains, "w") as table:
        table.write("chain\tflops\tinverted\tfirst\tlast\n")
        for index, flops, inverted in chains:
            table.write(f"{index}\t{len(flops)}\t{int(inverted)}\t{flops[0] if flops else ''}\t{flops[-1] if flops else ''}\n")
    write_bench(options.bench, options.top, module, chains, options.clock, set(options.high))
    print(f"scan-shift: {len(scan_flops)} scan flops in {len(chains)} chains, wrote {options.bench}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
