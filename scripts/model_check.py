#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="A timing model of the block against flat timing of its netlist, under the chip SDC of its mode")
parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
parser.add_argument("--model", required=True, help="Liberty model to check")
parser.add_argument("--corner", required=True, choices=("ss_100C_1v60", "ff_n40C_1v95"), help="corner of the model")
parser.add_argument("--netlist", required=True, help="final netlist of the block")
parser.add_argument("--spef", required=True, help="parasitics of the corner")
parser.add_argument("--sdc", required=True, help="chip SDC of the model's mode")
parser.add_argument("--work", required=True, help="folder for the sessions' logs and tables")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a slack or an arrival, ns")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
model = os.path.basename(args.model)
side_of_corner = {"ss_100C_1v60": "slow", "ff_n40C_1v95": "fast"}


def fail(message):
    print(f"FAIL  {model}: {message}")
    print(f"model check {model}: FAIL")
    sys.exit(1)


def session(side, sdc):
    table = os.path.join(args.work, f"{side}.tsv")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=side_of_corner[args.corner], CHECK_WORK=args.work, CHECK_SDC=sdc,
               CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef, CHECK_MODEL=args.model)
    run = subprocess.run(shlex.split(args.router) + ["scripts/model_check.tcl"], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, f"{side}.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(table):
        tail = "\n".join(run.stdout.splitlines()[-15:])
        fail(f"the {side} timing session ended with {run.returncode}\n{tail}")
    return table


def rows(table, width):
    found = []
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"unread line in {table}: {line.strip()}")
            found.append(fields)
    return found


# port delays against a register
# The wrapper has no registers, so a delay given from a reference register becomes a delay
# from the clock port with the register's clock arrival added, late for input max and output
# min and early for the others, as the timer launches and captures them.
reference = re.compile(r" -reference_pin \[get_pins (\{[^}]*\}|\S+)\]")
delays = []
with open(args.sdc) as stream:
    lines = stream.read().split("\n")
for number, line in enumerate(lines):
    if "-reference_pin" not in line:
        continue
    found = reference.search(line)
    clock = re.search(r" -clock (\S+)", line)
    limit = re.findall(r" -(max|min) (-?[\d.]+) ", line)
    if not line.startswith(("set_input_delay ", "set_output_delay ")) or not found or not clock \
            or len(limit) != 1 or "-clock_fall" in line:
        fail(f"{args.sdc} line {number + 1} is no delay that the check can move to the clock port: {line}")
    delays.append((number, found.group(1).strip("{}"), clock.group(1), limit[0]))

with open(os.path.join(args.work, "references.tsv"), "w") as stream:
    for pair in sorted({(clock, pin) for _, pin, clock, _ in delays}):
        stream.write("\t".join(pair) + "\n")

flat = session("flat", args.sdc)
arrivals = {(clock, pin): (float(early), float(late))
            for clock, pin, early, late in rows(os.path.join(args.work, "reference_arrivals.tsv"), 4)}
for number, pin, clock, (bound, value) in delays:
    early, late = arrivals[(clock, pin)]
    if lines[number].startswith("set_input_delay "):
        added = late if bound == "max" else early
    else:
        added = -early if bound == "max" else -late
    line = reference.sub("", lines[number])
    lines[number] = line.replace(f" -{bound} {value} ", f" -{bound} {float(value) + added:.6f} ")
wrapper_sdc = os.path.join(args.work, "model_wrapper.sdc")
with open(wrapper_sdc, "w") as stream:
    stream.write("\n".join(lines))
wrapped = session("model", wrapper_sdc)

# port by port
flat_rows = {tuple(row[:4]): row[4] for row in rows(flat, 5)}
model_rows = {tuple(row[:4]): row[4] for row in rows(wrapped, 5)}
flat_ports = {key[0] for key in flat_rows}
model_ports = {key[0] for key in model_rows}
failures = 0
counts = {"compared": 0, "untimed": 0, "bounds": 0, "clocks": 0}
largest = (0.0, "")
for port in sorted(flat_ports - model_ports):
    print(f"FAIL  {port} is a port of the netlist and no pin of the model")
    failures += 1
for port in sorted(model_ports - flat_ports):
    print(f"FAIL  {port} is a pin of the model and no port of the netlist")
    failures += 1
for key in sorted(set(flat_rows) | set(model_rows)):
    port, direction, check, edge = key
    if port not in flat_ports & model_ports:
        continue
    if key not in flat_rows or key not in model_rows:
        print(f"FAIL  {port} {check} {edge}: {direction} on one side only")
        failures += 1
        continue
    expected = flat_rows[key]
    found = model_rows[key]
    if check == "clock":
        print(f"CLOCK {port}: source of a clock in this mode, its pin arcs not compared")
        counts["clocks"] += 1
        continue
    if check.endswith("_bound"):
        # A set_max_delay or set_min_delay of the chip SDC bounds these paths, and a bound
        # given with -ignore_clock_latency cannot leave out the clock insertion that a model
        # holds inside its arcs.
        if (expected, found) != ("none", "none"):
            print(f"BOUND {port} {check} {edge}: flat {expected}, model {found}, path delay bound, not compared")
            counts["bounds"] += 1
        continue
    if expected == "none" and found == "none":
        print(f"NONE  {port} {check} {edge}: untimed in both")
        counts["untimed"] += 1
        continue
    if "none" in (expected, found):
        print(f"FAIL  {port} {check} {edge}: flat {expected}, model {found}")
        failures += 1
        continue
    try:
        difference = float(found) - float(expected)
    except ValueError:
        fail(f"unread value for {port} {check} {edge}: flat {expected}, model {found}")
    counts["compared"] += 1
    if abs(difference) > abs(largest[0]):
        largest = (difference, f"{port} {check} {edge}")
    status = "FAIL" if abs(difference) > args.tolerance else "PASS"
    failures += status == "FAIL"
    print(f"{status}  {port} {check} {edge}: flat {expected}, model {found}, difference {difference:+.4f}")

print(f"model {model}: {len(flat_ports)} ports, {counts['compared']} checks compared, {counts['untimed']} untimed in both, "
      f"{counts['bounds']} path delay bounds and {counts['clocks']} clock ports not compared, "
      f"largest difference {largest[0]:+.4f} ns ({largest[1] or 'none'}), tolerance {args.tolerance} ns")
print(f"model check {model}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
