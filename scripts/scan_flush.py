#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py : trace and shift every scan chain
# -----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 8
SHIFT_PERIOD_NS = 40

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){}]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
SCAN_FLOP = re.compile(r"__se?df")
PLAIN_FLOP = re.compile(r"__e?df")


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, text):
        self.cell = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cell[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # An output port joined to an internal net by an assign is an alias of it.
        self.port_of = {net.strip(): port.strip() for port, net in ASSIGN.findall(text)}

    def stops(self, net, inverted=False):
        """SCD pins and ports that a net reaches through buffers"""
        found = []
        for name, pin in self.loads.get(net, []):
            cell = self.cell[name]
            if pin == "SCD":
                found.append((name, inverted))
            elif pin == "A" and BUFFER.search(cell):
                found += self.stops(self.pins[name].get("X"), inverted)
            elif pin == "A" and INVERTER.search(cell):
                found += self.stops(self.pins[name].get("Y"), not inverted)
        for port in (net, self.port_of.get(net)):
            if port and port.startswith("scan_out["):
                found.append((port, inverted))
        return found

    def clock_root(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell[name]
            if BUFFER.search(cell) or INVERTER.search(cell):
                net = self.pins[name].get("A")
            elif CLOCK_GATE.search(cell):
                net = self.pins[name].get("CLK")
            else:
                return f"{net} (from {name})"
        return net


def trace(netlist, chain):
    flops = []
    inverted = False
    net = f"scan_in[{chain}]"
    while True:
        stops = netlist.stops(net, inverted)
        where = flops[-1] if flops else net
        if len(stops) != 1:
            fail(f"chain {chain} breaks after {where}: {len(stops)} scan inputs follow")
        stop, inverted = stops[0]
        if stop.startswith("scan_out["):
            if stop != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {stop}")
            return flops, inverted
        if stop in flops:
            fail(f"chain {chain} loops at {stop}")
        flops.append(stop)
        net = netlist.pins[stop].get("Q")


# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

TESTBENCH = """\
`timescale 1ns/1ps

module scan_flush_tb;

    localparam CYCLES = {cycles};

    logic       clock = 1'b0;
    logic [7:0] stimulus [0:CYCLES-1];
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;
    integer     cycle;

    // shift mode, both clocks on one waveform
    zoomraster dut (
        .clk_core (clock), .rst_core_n (1'b1), .pclk (clock), .presetn (1'b1),
        .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),
        .rec_tdata (16'd0), .rec_tvalid (1'b0), .rec_tlast (1'b0), .rec_tready (),
        .plane_tdata (), .plane_tvalid (), .plane_tready (1'b0), .plane_tlast (), .plane_tuser (),
        .paddr (12'd0), .psel (1'b0), .penable (1'b0), .pwrite (1'b0), .pwdata (32'd0),
        .pstrb (4'd0), .pprot (3'd0), .prdata (), .pready (), .pslverr (), .irq ()
    );

    always #{half_period} clock = ~clock;

    initial begin
        $readmemb("stimulus.mem", stimulus);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            $display("OUT %0d %b", cycle, scan_out);
            scan_in = stimulus[cycle];
        end
        $finish;
    end

endmodule
"""


def simulate(netlist_text, lengths, inversions, work, seconds):
    # Random bits over twice the longest chain fill and empty every chain, so
    # each flop passes both values and a wrong length cannot match.
    cycles = 2 * max(lengths) + 16
    generator = random.Random(1)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]

    # Cells without signal pins (taps) have no simulation model.
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\);\n", "", netlist_text, flags=re.M)
    (work / "netlist.v").write_text(text)
    (work / "stimulus.mem").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))
    (work / "scan_flush_tb.sv").write_text(TESTBENCH.format(cycles=cycles, half_period=SHIFT_PERIOD_NS // 2))

    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = ["netlist.v", str(PROJECT / "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"),
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), "scan_flush_tb.sv"]
    # Behind a clock tree every flop must switch after the edge has reached
    # all of them, or a zero-delay simulation shifts through several stages
    # at once, so the flops get a unit delay.
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_flush_tb", "-o", "scan_flush.vvp"]
        + sources, cwd=work, capture_output=True, text=True)
    (work / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        fail(f"compile error, see {work / 'compile.log'}")
    try:
        run = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=work, capture_output=True, text=True,
                             timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"no result within {seconds} s")
    (work / "simulation.log").write_text(run.stdout + run.stderr)

    observed = {}
    for line in run.stdout.splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = bits[::-1]
    if len(observed) != cycles:
        fail(f"simulation stopped after {len(observed)} of {cycles} cycles, see {work / 'simulation.log'}")

    # Bit t of scan_out must be bit t - length of scan_in.
    mismatches = []
    for chain in range(CHAINS):
        wrong = 0
        for cycle in range(lengths[chain], cycles):
            expected = stimulus[cycle - lengths[chain]][chain] ^ inversions[chain]
            if observed[cycle][chain] != str(expected):
                wrong += 1
        mismatches.append(wrong)
    return cycles, mismatches


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def write_netlist(database, work):
    netlist = work / f"{database.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.exists():
        fail(f"openroad could not write {netlist}: {run.stderr.strip()[-300:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--db", type=Path,
                        default=PROJECT / "build/flow/results/sky130hd/zoomraster/base/3_place.odb")
    source.add_argument("--netlist", type=Path)
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/scan")
    parser.add_argument("--seconds", type=int, default=1800)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        netlist_path = arguments.netlist
    else:
        if not arguments.db.exists():
            fail(f"missing {arguments.db}")
        netlist_path = write_netlist(arguments.db.resolve(), work)
    if not netlist_path.exists():
        fail(f"missing {netlist_path}")
    text = netlist_path.read_text()
    netlist = Netlist(text)

    # chains
    for port in ("scan_in", "scan_out"):
        declaration = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.M)
        width = int(declaration.group(1)) + 1 if declaration else 0
        if width != CHAINS:
            fail(f"{port} has {width} bits, not {CHAINS}")
    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    lengths = [len(flops) for flops, _ in chains]
    inversions = [int(inverted) for _, inverted in chains]
    clocks = [sorted({netlist.clock_root(netlist.pins[flop].get("CLK")) for flop in flops}) for flops, _ in chains]

    # flops outside every chain
    on_chains = {flop for flops, _ in chains for flop in flops}
    off_chains = [name for name, cell in netlist.cell.items()
                  if (SCAN_FLOP.search(cell) or PLAIN_FLOP.search(cell)) and name not in on_chains]

    cycles, mismatches = simulate(text, lengths, inversions, work, arguments.seconds)

    print(f"{'chain':>5}  {'length':>6}  {'clock':<10}  {'inverted':<8}  {'mismatches':>10}")
    for chain in range(CHAINS):
        print(f"{chain:>5}  {lengths[chain]:>6}  {' '.join(clocks[chain]):<10}  "
              f"{'yes' if inversions[chain] else 'no':<8}  {mismatches[chain]:>10}")
    print(f"netlist {netlist_path}")
    print(f"{sum(lengths)} flops on the chains, {len(off_chains)} outside, {cycles} shift cycles")
    for name in off_chains[:10]:
        print(f"outside every chain: {name}")

    problems = []
    if any(mismatches):
        problems.append("scan_out differs from scan_in delayed by the chain length")
    if any(len(clock) != 1 for clock in clocks):
        problems.append("a chain mixes clocks")
    if off_chains:
        problems.append(f"{len(off_chains)} flops are on no chain")
    if problems:
        fail(", ".join(problems))
    print(f"SCAN FLUSH PASS: {CHAINS} chains shift their full length")


if __name__ == "__main__":
    main()
