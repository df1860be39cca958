#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

parser = argparse.ArgumentParser(description="Simulates the RTL or a gate netlist through its resets in four states "
                                             "and fails on any unknown bit of a control output")
parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
parser.add_argument("--work", required=True)
parser.add_argument("--lib-dir", required=True, help="the cell library's folder, which holds verilog/")
parser.add_argument("--sram-kit", required=True, help="the SRAM macros' folder, which holds verilog/")
parser.add_argument("--macros", nargs="+", required=True, help="SRAM macro names")
parser.add_argument("--bench", default="tb/reset_x_tb.sv")
parser.add_argument("--cases", nargs="+", default=["idle", "x_data", "staggered"])
parser.add_argument("--timeout", type=int, default=300, help="seconds for one case")
design = parser.add_mutually_exclusive_group(required=True)
design.add_argument("--rtl", nargs="+", help="RTL files, packages first")
design.add_argument("--netlist", help="gate netlist of dpd_top, with its scan chains stitched")
args = parser.parse_args()

OUTPUTS = ["dac_data_o", "dac_clk_o", "apb_pready", "apb_pslverr", "irq", "scan_out", "apb_prdata"]
REGISTER_READS = 19

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)

# file list
# the SRAM models carry no time unit, so one is set ahead of every file
with open(f"{work}/timescale.v", "w") as stream:
    stream.write("`timescale 1ns/1ps\n")
cells = os.path.join(args.lib_dir, "verilog")
files = [f"{work}/timescale.v", f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v"]
files += [os.path.join(args.sram_kit, "verilog", f"{macro}.v") for macro in args.macros]
files += [os.path.abspath(path) for path in (args.rtl or [args.netlist])]
files.append(os.path.abspath(args.bench))
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("FAIL  missing input: " + " ".join(missing))
with open(f"{work}/files.f", "w") as stream:
    stream.write("-DFUNCTIONAL\n-DUNIT_DELAY=\n")
    if args.netlist:
        stream.write("-nospecify\n")
    stream.write("\n".join(files) + "\n")

output_line = re.compile(r"^OUTPUT (\w+) samples (\d+) unknown (\d+) first (\S+) value (\S+)$")
reads_line = re.compile(r"^READS done (\d+) lost (\d+)$")
end_line = re.compile(r"^END case (\w+) outputs (\d+) failed (\d+)$")

passed = 0
failed = 0


def fail(case, text):
    global failed
    failed += 1
    print(f"FAIL  case {case}: {text}")


for case in args.cases:
    log_path = f"{work}/{case}.log"
    command = shlex.split(args.simulator) + [f"{work}/files.f", "reset_x_tb",
                                              f"+case={case}"]
    # a run past its time is ended with its whole process group
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        text, _ = process.communicate(timeout=args.timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        code = None
    with open(log_path, "w") as log:
        log.write(text)
    lines = text.splitlines()

    if code is None:
        fail(case, f"no end after {args.timeout} s, log in {log_path}")
        continue
    if code != 0:
        tail = "\n".join(lines[-15:])
        fail(case, f"the simulation ended with {code}, log in {log_path}\n{tail}")
        continue

    # every report line must parse, and the run must reach its end line
    results = {}
    reads = None
    end = None
    for line in lines:
        if not re.match(r"^(OUTPUT|READS|END|CASE) ", line):
            continue
        if match := output_line.match(line):
            if match.group(1) in results:
                fail(case, f"{match.group(1)} reported twice")
            results[match.group(1)] = match.groups()[1:]
        elif match := reads_line.match(line):
            reads = tuple(int(value) for value in match.groups())
        elif match := end_line.match(line):
            end = match.groups()
        else:
            fail(case, f"line not understood: {line}")
    if end is None:
        fail(case, f"the bench did not reach its end line, log in {log_path}")
        continue
    if end[0] != case or int(end[1]) != len(OUTPUTS):
        fail(case, f"end line names case {end[0]} with {end[1]} outputs")
        continue

    for name in OUTPUTS:
        if name not in results:
            fail(case, f"{name} not reported")
            continue
        samples, unknown, first, value = results[name]
        samples, unknown = int(samples), int(unknown)
        if samples == 0:
            fail(case, f"{name} never sampled")
        elif unknown:
            fail(case, f"{name} unknown in {unknown} of {samples} samples, first at {first} ns ({value})")
        else:
            passed += 1
            print(f"PASS  case {case}: {name} known in all {samples} samples")
    extra = sorted(set(results) - set(OUTPUTS))
    if extra:
        fail(case, "outputs not expected: " + " ".join(extra))
    if reads is None:
        fail(case, "no count of register reads")
    elif reads != (REGISTER_READS, 0):
        fail(case, f"{reads[0]} of {REGISTER_READS} register reads returned, {reads[1]} without pready")

print(f"reset x: {passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
