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


def session(step, corner, sdc, table):
    path = os.path.join(args.work, table)
    if os.path.exists(path):
        os.remove(path)
    env = dict(os.environ, SDC_STEP=step, SDC_CORNER=corner, SDC_FILE=sdc, SDC_STAGE=args.stage,
               SDC_WORK=args.work, SDC_OUT=args.out)
    run = subprocess.run(shlex.split(args.router) + ["scripts/chip_sdc.tcl"], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, f"{step}.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(path):
        tail = "\n".join(run.stdout.splitlines()[-15:])
        sys.exit(f"FAIL  chip SDC, {step} at {corner}: the timing session ended with {run.returncode}\n{tail}")


def slacks(table):
    found = {}
    with open(os.path.join(args.work, table)) as stream:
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


session("reference", "slow", args.sdc, "block_slack.tsv")
if not args.check:
    if os.path.exists(args.out):
        os.remove(args.out)
    session("write", "fast", args.sdc, "write_slack.tsv")
session("check", "slow", chip, "chip_slack.tsv")

# the chip's file must time every port and the design as the block's file does at ss
block = slacks("block_slack.tsv")
read_back = slacks("chip_slack.tsv")
failures = []
for name in sorted(set(block) | set(read_back)):
    if name not in block or name not in read_back:
        failures.append(f"{name} is timed under one file only")
        continue
    for check, first, second in zip(("setup", "hold"), block[name], read_back[name]):
        if differ(first, second):
            failures.append(f"{name} {check} slack {second} ns read back, {first} ns under {args.sdc}")

print(f"chip SDC {chip}: {len(block)} ports and the design read back at ss_100C_1v60 against {args.sdc}")
for line in failures[:20]:
    print(f"FAIL  {line}")
if len(failures) > 20:
    print(f"FAIL  {len(failures) - 20} more differences")
if failures and not args.check and os.path.exists(args.out):
    os.replace(args.out, args.out + ".bad")
print(f"chip SDC: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
