#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

# Calling convention:
#   python3 scripts/scan_shift_sim.py DB.odb [--work DIR] [--threads 4] [--seed 1]
# DB.odb defaults to $SCAN_SIM_DB and DIR to build/ppmd/scan_sim. The script runs itself under
# openroad -python with --export to write the netlist, the macro stubs and the chains.
repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(prog="scan_shift_sim.py")
parser.add_argument("database", nargs="?", default=os.environ.get("SCAN_SIM_DB"))
parser.add_argument("--work", default=os.path.join(repository, "build", "ppmd", "scan_sim"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--export", action="store_true", help=argparse.SUPPRESS)
args = parser.parse_args()
args.work = os.path.abspath(args.work)
if not args.database:
    parser.error("a database is required")

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def plain(name):
    return name.replace("\\", "")


def ports_of(terms):
    """Group (name, direction) pairs into (base, direction, width or None)."""
    grouped = {}
    order = []
    for name, direction in terms:
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in grouped:
            grouped[base] = [direction, None]
            order.append(base)
        if index is not None:
            grouped[base][1] = max(grouped[base][1] or 0, index + 1)
    return [(base, grouped[base][0], grouped[base][1]) for base in order]


def export():
    """Write the netlist, stubs of the macros, the port list and the traced chains."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "netlist.v")
    design.evalTclString(f"write_verilog {netlist}")

    # Stub each macro with outputs held low
    with open(os.path.join(args.work, "macros.v"), "w") as handle:
        handle.write("// Written by scripts/scan_shift_sim.py: macro stubs for scan shift\n")
        masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()
                   if inst.getMaster().isBlock()}
        for name, master in sorted(masters.items()):
            terms = [(term.getName(), term.getIoType()) for term in master.getMTerms()
                     if term.getSigType() not in ("POWER", "GROUND")]
            declarations = []
            for base, direction, width in ports_of(terms):
                kind = "output" if direction == "OUTPUT" else "input"
                declarations.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base}")
            handle.write(f"module {name} (\n" + ",\n".join(declarations) + "\n);\n")
            for base, direction, _ in ports_of(terms):
                if direction == "OUTPUT":
                    handle.write(f"  assign {base} = '0;\n")
            handle.write("endmodule\n\n")

    # Trace each chain from scan_in to scan_out
    def sinks(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            found += [("port", plain(bterm.getName())) for bterm in current.getBTerms()
                      if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith("scan_out")]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SCD":
                    found.append(("flop", iterm.getInst()))
                elif BUFFER.search(iterm.getInst().getMaster().getName()):
                    stack += [pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
        return found

    chains = []
    for port in range(args.chains):
        bterm = block.findBTerm(f"scan_in\\[{port}\\]") or block.findBTerm(f"scan_in[{port}]")
        net = bterm.getNet() if bterm is not None else None
        length = 0
        while True:
            found = sinks(net) if net is not None else []
            if len(found) != 1:
                length = None
                break
            kind, item = found[0]
            if kind == "port":
                length = length if item == f"scan_out[{port}]" else None
                break
            length += 1
            net = item.findITerm("Q").getNet()
            if length > 1000000:
                length = None
                break
        chains.append(length)
    flop_count = sum(1 for inst in block.getInsts()
                     if inst.getMaster().findMTerm("Q") is not None and
                     (inst.getMaster().findMTerm("CLK") is not None or inst.getMaster().findMTerm("CLK_N") is not None))
    ports = [(plain(bterm.getName()), bterm.getIoType(), "\\" in bterm.getName()) for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    with open(os.path.join(args.work, "design.json"), "w") as handle:
        json.dump({"top": block.getName(), "chains": chains, "flops": flop_count, "ports": ports}, handle)


if args.export:
    export()
    sys.exit(0)

# Export the netlist from the database
start = time.time()
os.makedirs(args.work, exist_ok=True)
print(f"scan_shift_sim: writing the netlist of {args.database}", flush=True)
if not os.path.exists(args.database):
    sys.exit(f"scan_shift_sim: FAIL, no database {args.database}")
command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), args.database,
           "--work", args.work, "--chains", str(args.chains), "--export"]
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if result.returncode != 0 or not os.path.exists(os.path.join(args.work, "design.json")):
    print(result.stdout[-3000:])
    sys.exit("scan_shift_sim: FAIL, the export did not finish")
with open(os.path.join(args.work, "design.json")) as handle:
    design = json.load(handle)
expected = design["chains"]
print(f"scan_shift_sim: {design['flops']} flops, chains traced in the database: "
      + " ".join(f"{port}:{length}" for port, length in enumerate(expected)), flush=True)
if any(length is None for length in expected):
    print("scan_shift_sim: FAIL, a chain does not reach its scan_out in the database")
    sys.exit(1)

# Write the testbench
# Both clock pins take the test clock, as in shift, and scan_in changes on the falling edge.
longest = max(expected)
cycles = 2 * longest + 256
rng = random.Random(args.seed)
pattern = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(args.chains)]
with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
    for cycle in range(cycles):
        value = sum(pattern[port][cycle] << port for port in range(args.chains))
        handle.write(f"{value:02x}\n")
fixed = {"rst_n": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1", "clk": "test_clock", "aclk": "test_clock"}

# Connect the ports. Bus bits are separate ports in the netlist only where the database escaped their names.
connections = []
buses = set()
for name, direction, escaped in sorted(design["ports"]):
    match = BIT.match(name)
    base = match.group(1) if match else name
    if match and not escaped:
        if base in buses:
            continue
        buses.add(base)
        pin, signal = base, base
    else:
        pin, signal = (f"\\{name} " if match else name), name
    if base in ("scan_in", "scan_out"):
        connections.append(f".{pin}({signal})")
    elif direction == "INPUT":
        connections.append(f".{pin}({fixed.get(name, chr(39) + '0')})")
    else:
        connections.append(f".{pin}()")
bench = f"""// Written by scripts/scan_shift_sim.py: scan shift testbench
`timescale 1ns / 1ps
module scan_tb;
  logic test_clock = 1'b0;
  logic [{args.chains - 1}:0] scan_in = '0;
  wire [{args.chains - 1}:0] scan_out;
  logic [{args.chains - 1}:0] pattern [0:{cycles - 1}];
  integer handle;
  integer cycle;

  always #25 test_clock = ~test_clock;

  {design['top']} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  initial begin
    $readmemh("pattern.mem", pattern);
    handle = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge test_clock);
      $fwrite(handle, "%b\\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(handle);
    $finish;
  end
endmodule
"""
with open(os.path.join(args.work, "scan_tb.sv"), "w") as handle:
    handle.write(bench)

# Build with the kit's cell models
# Flops get a unit delay on Q and every other cell none, so data never races a clock behind a gate or tree.
verilator = shutil.which("verilator")
if verilator is None:
    sys.exit("scan_shift_sim: FAIL, verilator not found")
print(f"scan_shift_sim: building {cycles} shift cycles in Verilator", flush=True)
command = [verilator, "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_tb",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
           "--x-initial", "unique", "--x-assign", "unique", "--Mdir", "obj", "-o", "scan_tb",
           "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
           os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v"),
           "macros.v", "netlist.v", "scan_tb.sv"]
result = subprocess.run(command, cwd=args.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(args.work, "build.log"), "w") as handle:
    handle.write(result.stdout)
if result.returncode != 0:
    print(result.stdout[-3000:])
    sys.exit("scan_shift_sim: FAIL, the Verilator build failed")

# Shift
print(f"scan_shift_sim: shifting (build took {time.time() - start:.0f} s)", flush=True)
response_file = os.path.join(args.work, "response.txt")
if os.path.exists(response_file):
    os.remove(response_file)
result = subprocess.run([os.path.join(args.work, "obj", "scan_tb"), "+verilator+rand+reset+2",
                         f"+verilator+seed+{args.seed}"], cwd=args.work,
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if result.returncode != 0 or not os.path.exists(response_file):
    print(result.stdout[-3000:])
    sys.exit("scan_shift_sim: FAIL, the simulation did not finish")
with open(response_file) as handle:
    lines = [line.strip() for line in handle if line.strip()]
if len(lines) != cycles or any(not re.fullmatch(r"[01]+", line) or len(line) != args.chains for line in lines):
    sys.exit(f"scan_shift_sim: FAIL, {len(lines)} response lines for {cycles} cycles, or unknown values")
response = [[int(lines[cycle][args.chains - 1 - port]) for cycle in range(cycles)] for port in range(args.chains)]


def delay_of(port):
    """Shortest delay at which the output repeats the input to the end."""
    for delay in range(1, cycles - 64):
        if all(response[port][cycle] == pattern[port][cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


# Compare each chain after its length
failed = 0
for port in range(args.chains):
    length = expected[port]
    mismatches = sum(1 for cycle in range(length, cycles) if response[port][cycle] != pattern[port][cycle - length])
    measured = delay_of(port)
    passed = mismatches == 0 and measured == length
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} chain {port}: {length} flops in the database, "
          f"shifted length {measured if measured is not None else 'none'}, "
          f"{mismatches} mismatches in {cycles - length} compared cycles", flush=True)
total = sum(expected)
passed = total == design["flops"]
failed += not passed
print(f"{'PASS' if passed else 'FAIL'} coverage: {total} of {design['flops']} flops in the chains")
print(f"scan_shift_sim: {args.chains + 1 - failed} passed, {failed} failed ({time.time() - start:.0f} s)")
sys.exit(1 if failed else 0)
