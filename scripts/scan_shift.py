#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="Shifts a pseudo-random pattern through every scan chain of a netlist in the simulator")
parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib-dir", required=True, help="the cell library's folder, which holds verilog/")
parser.add_argument("--macros", nargs="+", required=True, help="LEF files of the macros, which get empty models")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--top", default="dpd_top")
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
netlist = open(args.netlist).read()

# ports of the top
head = re.search(rf"module\s+{args.top}\s*\((.*?)\);(.*?)(?=^\s*(?:wire|sky130|assign))", netlist, re.S | re.M)
if not head:
    sys.exit(f"FAIL  {args.netlist} has no module {args.top}")
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", head.group(2), re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, width or "")
for needed in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
    if needed not in ports:
        sys.exit(f"FAIL  {args.top} has no port {needed}")
flops = len(re.findall(r"^\s*sky130_fd_sc_hd__s?df\w+\s", netlist, re.M))
cycles = 2 * (flops // args.chains + 1) + 256

# empty macro models: outputs low, which the shift never reads
macro_models = []
for path in args.macros:
    text = open(path).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    buses = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\S+", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        base, bit = (re.match(r"(\w+)\[(\d+)\]", pin).groups() if "[" in pin else (pin, None))
        entry = buses.setdefault(base, [direction, -1])
        if bit is not None:
            entry[1] = max(entry[1], int(bit))
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {'output' if d == 'output' else 'input'} wire {f'[{w}:0] ' if w >= 0 else ''}{b}"
                            for b, (d, w) in buses.items()))
    lines.append(");")
    lines.extend(f"  assign {b} = '0;" for b, (d, w) in buses.items() if d == "output")
    lines.append("endmodule")
    macro_models.append("\n".join(lines))
with open(f"{work}/macros.v", "w") as stream:
    stream.write("\n\n".join(macro_models) + "\n")

# testbench
# test_mode puts every clock mux on scan_clk and holds the reset synchronizers off; each
# chain gets its own LFSR, and scan_out is sampled at the end of every 40 ns cycle.
declarations = []
drives = []
for name, (direction, width) in ports.items():
    declarations.append(f"  {'wire' if direction == 'output' else 'logic'} {width} {name};")
    if direction == "input" and name not in ("scan_clk", "scan_in", "scan_en", "test_mode"):
        drives.append(f"    {name} = {'1' if name.endswith('_rst_n') else '0'};")
testbench = f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}
  {args.top} dut (.*);

  logic [15:0] lfsr [{args.chains}];
  integer stream;
  initial begin
{chr(10).join(drives)}
    scan_clk = 0;
    scan_en = 1;
    test_mode = 1;
    for (int chain = 0; chain < {args.chains}; chain++) lfsr[chain] = 16'hace1 + 16'h1111 * chain;
    stream = $fopen("{work}/shift.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {args.chains}; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {{lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]}};
      end
      #10 scan_clk = 1;
      #20 scan_clk = 0;
      #9 $fwrite(stream, "%b %b\\n", scan_in, scan_out);
      #1;
    end
    $fclose(stream);
    $finish;
  end
endmodule
"""
with open(f"{work}/scan_shift_tb.sv", "w") as stream:
    stream.write(testbench)

cells = os.path.join(args.lib_dir, "verilog")
with open(f"{work}/files.f", "w") as stream:
    stream.write("-DFUNCTIONAL\n-DUNIT_DELAY=#1\n-nospecify\n")
    stream.write(f"{cells}/primitives.v\n{cells}/sky130_fd_sc_hd.v\n")
    stream.write(f"{work}/macros.v\n{os.path.abspath(args.netlist)}\n{work}/scan_shift_tb.sv\n")

if os.path.exists(f"{work}/shift.txt"):
    os.remove(f"{work}/shift.txt")
run = subprocess.run(shlex.split(args.simulator) + [f"{work}/files.f", "scan_shift_tb"],
                     cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(f"{work}/simulation.log", "w") as log:
    log.write(run.stdout)
if run.returncode != 0 or not os.path.exists(f"{work}/shift.txt"):
    tail = "\n".join(run.stdout.splitlines()[-15:])
    sys.exit(f"FAIL  the simulation ended with {run.returncode}\n{tail}")

# Each chain must return its own input after some fixed number of cycles, unbroken to the end.
records = [line.split() for line in open(f"{work}/shift.txt")]
if len(records) != cycles:
    sys.exit(f"FAIL  {len(records)} cycles recorded, {cycles} expected")
failures = 0
for chain in range(args.chains):
    bit = args.chains - 1 - chain
    sent = [record[0][bit] for record in records]
    seen = [record[1][bit] for record in records]
    found = None
    for delay in range(cycles - 128):
        if all(seen[cycle + delay] == sent[cycle] for cycle in range(cycles - delay)):
            found = delay
            break
    if found is None:
        failures += 1
        print(f"FAIL  chain {chain}: scan_out[{chain}] never returns the pattern of scan_in[{chain}]")
    else:
        print(f"chain {chain}: shifts through, {found + 1} cycles from scan_in to scan_out")
print(f"scan shift: {args.chains - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
