#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict

import netlist

CHAIN_CLOCKS = ["demap_clk"] * 7 + ["dec_clk"]
HALF_PERIOD_NS = 5.0          # shift runs both clocks at 10 ns
DEC_OFFSET_NS = 2.5           # the clocks are asynchronous, so their edges are kept apart
EXTRA_SHIFTS = 8              # known bits seen at scan_out beyond the longest chain, per phase
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")
SPARE_PREFIX = "spare_"       # spare cells, which stay off the chains


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# CONNECTIVITY
class Graph:
    def __init__(self, module):
        self.module = module
        self.directions = netlist.pin_directions({master for master, _ in module.instances.values()})
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if pin not in self.directions[master]:
                    raise netlist.NetlistError(f"{master} {name} has no pin {pin}")
                direction, use = self.directions[master][pin]
                if use in ("POWER", "GROUND"):
                    continue
                for bit in bits:
                    net = module.root(bit)
                    if len(bits) == 1:
                        self.pin_net[(name, pin)] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for bit, direction in module.ports.items():
            net = module.root(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))

    def master(self, inst):
        return self.module.instances[inst][0]

    def signal_pins(self, inst, direction):
        pins = self.directions[self.master(inst)]
        return [pin for pin, (d, use) in pins.items() if d == direction and use in ("SIGNAL", "CLOCK")]

    def repeater(self, inst):
        """(input pin, output pin, inverts) of a buffer or an inverter, else None."""
        inputs = self.signal_pins(inst, "INPUT")
        outputs = self.signal_pins(inst, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        master = self.master(inst)
        if master.startswith(("INV", "CKINV")):
            return inputs[0], outputs[0], 1
        if master.startswith(("BUF", "HB")):
            return inputs[0], outputs[0], 0
        return None

    def scan_loads(self, net, parity, depth=0):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        reached = []
        for owner, pin in self.loads.get(net, []):
            if owner == "port":
                if pin.startswith("scan_out["):
                    reached.append(("port", pin, parity))
            elif pin == "SI" and self.master(owner).startswith("SDF"):
                reached.append(("flop", owner, parity))
            elif depth < 32:
                single = self.repeater(owner)
                if single and single[0] == pin:
                    output = self.pin_net.get((owner, single[1]))
                    reached.extend(self.scan_loads(output, parity ^ single[2], depth + 1))
        return reached

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            owner, pin = self.driver.get(net, (None, None))
            if owner == "port":
                return pin
            if owner is None:
                return None
            if self.master(owner).startswith("ICG"):
                net = self.pin_net.get((owner, "CLK"))
                continue
            single = self.repeater(owner)
            if single is None:
                return None
            net = self.pin_net.get((owner, single[0]))
        return None


# CLOCKS
def clock_runs(graph, chain):
    """The chain's flops in shift order, grouped by the clock port that reaches them: [clock, flops, first, last]."""
    runs = []
    for flop, _ in chain:
        clock = graph.clock_root(flop) or "no clock port"
        if runs and runs[-1][0] == clock:
            runs[-1][1] += 1
            runs[-1][3] = flop
        else:
            runs.append([clock, 1, flop, flop])
    return runs


def describe_clocks(runs):
    if len(runs) == 1:
        return runs[0][0]
    totals = Counter()
    for clock, count, _, _ in runs:
        totals[clock] += count
    crossings = [f"{before[3]} to {after[2]}" for before, after in zip(runs, runs[1:])]
    # The trace follows only buffers and inverters between QN and SI, so a crossing never has a lock-up latch.
    return (", ".join(f"{clock} {count}" for clock, count in totals.items())
            + f", {len(crossings)} crossings without lock-up latch ({', '.join(crossings[:3])})")


# CHAINS
def trace_chains(graph):
    """Each chain as [(flop, inversions from scan_in to its SI)], and the inversions to scan_out."""
    chains = []
    faults = []
    flop_count = sum(1 for master, _ in graph.module.instances.values() if master.startswith("SDF"))
    for index, clock in enumerate(CHAIN_CLOCKS):
        start = f"scan_in[{index}]"
        if start not in graph.module.ports:
            fail(f"the netlist has no port {start}")
        net = graph.module.root(start)
        parity = 0
        chain = []
        out_parity = None
        while True:
            if len(chain) > flop_count:
                faults.append(f"chain {index} loops")
                break
            reached = graph.scan_loads(net, parity)
            if len(reached) != 1:
                where = chain[-1][0] if chain else start
                names = ", ".join(name for _, name, _ in reached[:3])
                faults.append(f"chain {index} {'forks' if reached else 'stops'} after {where} ({len(chain)} flops)"
                              + (f" into {names}" if names else ""))
                break
            kind, name, parity = reached[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {name}")
                out_parity = parity
                break
            chain.append((name, parity))
            net = graph.pin_net.get((name, "QN"))
            parity ^= 1
        runs = clock_runs(graph, chain)
        if any(run[0] != clock for run in runs):
            faults.append(f"chain {index} is on {describe_clocks(runs)}, not {clock} alone")
        chains.append((chain, out_parity))

    seen = {}
    for index, (chain, _) in enumerate(chains):
        for flop, _ in chain:
            if flop in seen:
                faults.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
    spares = set(spare_registers(graph.module))
    spares_on_chain = [flop for flop in seen if flop in spares]
    if spares_on_chain:
        faults.append(f"{len(spares_on_chain)} spare flops on a chain, such as {spares_on_chain[0]} "
                      f"on chain {seen[spares_on_chain[0]]}")
    off_chain = [name for name, (master, _) in graph.module.instances.items()
                 if master.startswith(SEQUENTIAL) and name not in seen and name not in spares]
    if off_chain:
        faults.append(f"{len(off_chain)} registers on no chain, such as {off_chain[0]}")
    return chains, faults


def spare_registers(module):
    return sorted(name for name, (master, _) in module.instances.items()
                  if master.startswith(SEQUENTIAL) and name.startswith(SPARE_PREFIX))


# BENCH
def port_connections(module):
    """Every port of the design: shift inputs driven, the rest held unknown."""
    widths = defaultdict(int)
    for bit, direction in module.ports.items():
        widths[(bit.split("[")[0], direction)] += 1
    driven = {"demap_clk": "demap_clk", "dec_clk": "dec_clk", "scan_en": "1'b1", "scan_in": "scan_in",
              "scan_out": "scan_out"}
    lines = []
    for (name, direction), width in sorted(widths.items()):
        if name in driven:
            value = driven[name]
        elif direction == "input":
            value = f"{width}'bx" if width > 1 else "1'bx"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def bench(module, chains, depth):
    lengths = ", ".join(str(len(chain)) for chain, _ in chains)
    inverts = ", ".join(str(parity) for _, parity in chains)
    flop_checks = []
    for index, (chain, _) in enumerate(chains):
        for position, (flop, parity) in enumerate(chain):
            flop_checks.append(f"    check_flop({index}, {position}, dut.\\{flop} .QN, 1'b{parity ^ 1});")
    shifts = max(len(chain) for chain, _ in chains) + EXTRA_SHIFTS
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = {depth};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit OUT_INVERTS [CHAINS] = '{{{inverts}}};
  localparam int DEC_CHAIN = 7;

  logic demap_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic [7:0] scan_in = 8'bx;
  wire [7:0] scan_out;

  demap dut (
{port_connections(module)}
  );

  // SHIFT STATE
  int edges [CHAINS];
  bit history [CHAINS][DEPTH];
  logic [15:0] lfsr [CHAINS];
  int errors = 0;
  int known_checks = 0;
  int chain_errors [CHAINS];
  int chain_known [CHAINS];
  int seen_straight [CHAINS];   // known scan_out bits equal to the bit shifted in
  int seen_inverted [CHAINS];   // and equal to its inverse

  function automatic logic expected_out(int chain);
    int k = edges[chain] - LENGTH[chain];
    if (k < 0) return 1'bx;
    return history[chain][k] ^ OUT_INVERTS[chain];
  endfunction

  task automatic report(int chain, string what);
    errors++;
    chain_errors[chain]++;
    if (errors <= 8) $display("scan_shift: %s", what);
  endtask

  task automatic check_out(int chain);
    logic expected = expected_out(chain);
    int k = edges[chain] - LENGTH[chain];
    if (k >= 0 && scan_out[chain] === history[chain][k]) seen_straight[chain]++;
    if (k >= 0 && scan_out[chain] === !history[chain][k]) seen_inverted[chain]++;
    if (scan_out[chain] !== expected)
      report(chain, $sformatf("chain %0d after %0d edges: scan_out %b, expected %b", chain, edges[chain], scan_out[chain], expected));
    else if (expected !== 1'bx) begin
      known_checks++;
      chain_known[chain]++;
    end
  endtask

  task automatic drive_in(int chain);
    bit value = lfsr[chain][0];
    lfsr[chain] = {{lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]}};
    history[chain][edges[chain]] = value;
    scan_in[chain] = value;
  endtask

  task automatic check_flop(int chain, int position, logic qn, logic inverts);
    int k = edges[chain] - 1 - position;
    logic expected = k < 0 ? 1'bx : history[chain][k] ^ inverts;
    if (qn !== expected)
      report(chain, $sformatf("chain %0d flop %0d holds %b, expected %b", chain, position, qn, expected));
  endtask

  // CLOCK CYCLES
  // Each chain's scan_in moves and its scan_out is judged while its clock is low.
  task automatic demap_cycles(int count, bit all_chains);
    repeat (count) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != DEC_CHAIN || all_chains) check_out(chain);
        if (chain != DEC_CHAIN) drive_in(chain);
      end
      #({HALF_PERIOD_NS});
      demap_clk = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) if (chain != DEC_CHAIN) edges[chain]++;
      #({HALF_PERIOD_NS});
      demap_clk = 1'b0;
    end
  endtask

  task automatic dec_cycles(int count, bit all_chains);
    repeat (count) begin
      for (int chain = 0; chain < CHAINS; chain++) if (chain == DEC_CHAIN || all_chains) check_out(chain);
      drive_in(DEC_CHAIN);
      #({HALF_PERIOD_NS});
      dec_clk = 1'b1;
      edges[DEC_CHAIN]++;
      #({HALF_PERIOD_NS});
      dec_clk = 1'b0;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges[chain] = 0;
      chain_errors[chain] = 0;
      chain_known[chain] = 0;
      seen_straight[chain] = 0;
      seen_inverted[chain] = 0;
      lfsr[chain] = 16'hace1 ^ (16'h1f35 * (chain + 1));
    end

    // Both clocks, then each alone: a flop on the other clock breaks the pattern.
    fork
      demap_cycles(SHIFTS, 1'b0);
      begin
        #({DEC_OFFSET_NS});
        dec_cycles(SHIFTS, 1'b0);
      end
    join
    #({HALF_PERIOD_NS});
    demap_cycles(SHIFTS, 1'b1);
    dec_cycles(SHIFTS, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) check_out(chain);

    // FLOPS IN CHAIN ORDER
{chr(10).join(flop_checks)}

    // PER CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d known scan_out bits, %0d as shifted in, %0d inverted, %0d errors",
               chain, chain_known[chain], seen_straight[chain], seen_inverted[chain], chain_errors[chain]);
      if (chain_known[chain] == 0) errors++;
    end
    $display("scan_shift: %0d known scan_out bits checked, %0d errors", known_checks, errors);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

endmodule
"""


# CHAIN TABLE
def seen_polarities(log_text):
    """Per chain, whether the shift run saw scan_out inverted, from its per-chain report."""
    seen = {}
    pattern = r"^scan_shift: chain (\d+), (\d+) known scan_out bits, (\d+) as shifted in, (\d+) inverted, (\d+) errors$"
    for index, known, straight, inverted, errors in re.findall(pattern, log_text, re.M):
        known, straight, inverted = int(known), int(straight), int(inverted)
        if int(errors) or not known or (straight, inverted) not in ((known, 0), (0, known)):
            fail(f"chain {index} shows {straight} bits as shifted in and {inverted} inverted of {known}")
        seen[int(index)] = inverted > 0
    return seen


def chain_table(netlist_path, revision, chains, polarities, graph):
    rows = [["chain", "scan in", "scan out", "flops", "clock", "inverted at scan out"]]
    for index, (chain, _) in enumerate(chains):
        clocks = dict.fromkeys(run[0] for run in clock_runs(graph, chain))
        rows.append([str(index), f"``scan_in[{index}]``", f"``scan_out[{index}]``", f"{len(chain):,}",
                     ", ".join(f"``{clock}``" for clock in clocks), "yes" if polarities[index] else "no"])
    rows.append(["all", "", "", f"{sum(len(chain) for chain, _ in chains):,}", "", ""])

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([
        f".. Generated by the scan shift script (scripts/scan_shift.py) from {netlist_path}. Do not edit by hand.",
        "",
        f".. table:: Scan chains, {revision}",
        "",
        rule, lines[0], rule, *lines[1:], rule,
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/own_checks/scan_shift")
    parser.add_argument("--macros", nargs="+", default=["tb/macros/*.v"],
                        help="the macro models: one or more globs, default tb/macros/*.v")
    parser.add_argument("--table", help="reStructuredText table of the chains, written only when every chain shifts")
    parser.add_argument("--revision", help="the revision named in the table's title")
    args = parser.parse_args()
    if args.table and not (args.revision or "").strip():
        fail("--table needs --revision")

    command = shlex.split(os.environ.get("CHECK_SIM", ""))
    if not command:
        fail("CHECK_SIM must name the four-state simulator command (top module and sources follow it)")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    macros = []
    for pattern in args.macros:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no macro models match {pattern}")
        macros += found

    try:
        module = netlist.read(args.netlist, "demap")
        graph = Graph(module)
        chains, faults = trace_chains(graph)
    except netlist.NetlistError as error:
        fail(str(error))
    lengths = [len(chain) for chain, _ in chains]
    print(f"scan_shift: {args.netlist}, chains of {lengths} flops, "
          f"scan_out inverted on chains {[i for i, (_, p) in enumerate(chains) if p]}")
    on_chain = {flop for chain, _ in chains for flop, _ in chain}
    spares_off_chain = [flop for flop in spare_registers(module) if flop not in on_chain]
    if spares_off_chain:
        print(f"scan_shift: {len(spares_off_chain)} spare flops on no chain: {', '.join(spares_off_chain)}")
    if faults:
        print(f"FIGURE scan_chain_lengths {','.join(map(str, lengths))}")
        fail("; ".join(faults[:6]))

    # SIMULATION
    os.makedirs(args.out, exist_ok=True)
    depth = 2 * (max(lengths) + EXTRA_SHIFTS)
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as out:
        out.write(bench(module, chains, depth))
    sources = [bench_path, args.netlist] + macros + netlist.cell_models(os.path.join(args.out, "models"))
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command + ["scan_shift_tb"] + sources, stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path).read()
    for line in log_text.splitlines():
        if line.startswith("scan_shift:"):
            print(line)
    print(f"FIGURE scan_chain_lengths {','.join(map(str, lengths))}")
    if result.returncode != 0 or "SCAN PASS" not in [line.strip() for line in log_text.splitlines()]:
        fail(f"the shift simulation failed (exit {result.returncode}), see {log_path}")

    # TABLE
    polarities = seen_polarities(log_text)
    if sorted(polarities) != list(range(len(chains))):
        fail(f"the shift run reported chains {sorted(polarities)}, not 0 to {len(chains) - 1}")
    if args.table:
        with open(args.table + ".next", "w") as out:
            out.write(chain_table(args.netlist, args.revision.strip(), chains, polarities, graph))
        os.replace(args.table + ".next", args.table)
        print(f"scan_shift: chain table written to {args.table}")
    print(f"PASS scan_shift: {len(lengths)} chains, {sum(lengths)} flops, shifted with both clocks and with each alone")


if __name__ == "__main__":
    main()
