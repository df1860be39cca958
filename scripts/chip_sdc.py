#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="Plain SDC of one mode for the chip, from the block's constraints, read back against them")
parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
parser.add_argument("--stage", required=True, help="database name in BACKEND_DIR, without .odb")
parser.add_argument("--sdc", required=True, help="the block's constraints of the mode")
parser.add_argument("--out", required=True, help="chip SDC to write")
parser.add_argument("--work", required=True, help="folder for the sessions' logs and tables")
parser.add_argument("--check", help="read back this chip SDC instead of writing one")
parser.add_argument("--tolerance", type=float, default=0.001, help="largest slack difference read back, ns")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
chip = args.check or args.out
corners = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}


def session(step, corner, sdc):
    table = os.path.join(args.work, f"{step}_slack.{corners[corner]}.tsv")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, SDC_STEP=step, SDC_CORNER=corner, SDC_FILE=sdc, SDC_STAGE=args.stage,
               SDC_WORK=args.work, SDC_OUT=args.out, SDC_TABLE=table)
    run = subprocess.run(shlex.split(args.router) + ["scripts/chip_sdc.tcl"], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, f"{step}.{corners[corner]}.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(table):
        tail = "\n".join(run.stdout.splitlines()[-15:])
        sys.exit(f"FAIL  chip SDC, {step} at {corner}: the timing session ended with {run.returncode}\n{tail}")
    return table


def slacks(table):
    found = {}
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL  chip SDC: unread line in {table}: {line.strip()}")
            found[fields[0]] = fields[1:]
    return found


def differ(first, second):
    if "none" in (first, second):
        return first != second
    return abs(float(first) - float(second)) > args.tolerance


# The ss session picks the reference registers, which the ff session of the block's file
# then counts from as the chip's file does.
block = {corner: session("reference", corner, args.sdc) for corner in corners}
if not args.check:
    if os.path.exists(args.out):
        os.remove(args.out)
    session("write", "fast", args.sdc)
read_back = {corner: session("check", corner, chip) for corner in corners}

# the chip's file must time every port and the design as the block's file does
failures = []
largest = {}
for corner, name in corners.items():
    expected = slacks(block[corner])
    found = slacks(read_back[corner])
    largest[name] = 0.0
    for port in sorted(set(expected) | set(found)):
        if port not in expected or port not in found:
            failures.append((port, f"{port} is timed under one file only at {name}"))
            continue
        for check, first, second in zip(("setup", "hold"), expected[port], found[port]):
            if "none" not in (first, second):
                largest[name] = max(largest[name], abs(float(first) - float(second)))
            if differ(first, second):
                failures.append((port, f"{port} {check} slack {second} ns read back, {first} ns under {args.sdc} at {name}"))
    print(f"chip SDC {chip}: {len(expected)} ports and the design read back at {name} against {args.sdc}, "
          f"largest difference {largest[name]:.4f} ns")

failures.sort(key=lambda failure: failure[0])
for _, line in failures[:20]:
    print(f"FAIL  {line}")
if len(failures) > 20:
    print(f"FAIL  {len(failures) - 20} more differences")
if failures and not args.check and os.path.exists(args.out):
    os.replace(args.out, args.out + ".bad")
print(f"chip SDC: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
