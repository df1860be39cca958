#!/usr/bin/env python3
import argparse
import csv
import os
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="Insertion and skew of the clock trees at the slow and the fast corner")
parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
parser.add_argument("--stage", required=True, help="database name in BACKEND_DIR, without .odb")
parser.add_argument("--out", required=True, help="report to write")
parser.add_argument("--tree", nargs=3, action="append", required=True, metavar=("CLOCK", "INSERTION", "SKEW"),
                    help="clock and its largest insertion and skew in ns")
parser.add_argument("--macro-pins", default="u_macro/clk", help="text that marks an SRAM clock pin")
args = parser.parse_args()

corners = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
limits = {clock: (float(insertion), float(skew)) for clock, insertion, skew in args.tree}
rows = []
for corner in corners:
    table = f"{args.out}.{corner}.tsv"
    for stale in (table, f"{table}.path"):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, CLOCK_STAGE=args.stage, CLOCK_CORNER=corner, CLOCK_OUT=table, CLOCK_TREES=" ".join(limits))
    run = subprocess.run(shlex.split(args.router) + ["scripts/clock_report.tcl"], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{args.out}.{corner}.log", "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(table):
        tail = "\n".join(run.stdout.splitlines()[-15:])
        sys.exit(f"FAIL  clock report at {corner}: the timing session ended with {run.returncode}\n{tail}")
    with open(table) as stream:
        rows.extend(csv.DictReader(stream, delimiter="\t"))

path_file = f"{args.out}.slow.tsv.path"
if not os.path.exists(path_file):
    sys.exit(f"FAIL  clock report: no stage report {path_file}")
with open(path_file) as stream:
    path_text = stream.read()
if len(path_text.splitlines()) < 3:
    sys.exit(f"FAIL  clock report: empty stage report {path_file}")

failures = []
notes = []
lines = ["corner\tclock\tsinks\tmacro_pins\tinsertion_ns\tskew_ns\tearly_to_late_ns\tworst_slew_ns\tlast_sink"]
for corner, name in corners.items():
    for clock, (insertion_limit, skew_limit) in limits.items():
        sinks = [row for row in rows if row["corner"] == corner and row["clock"] == clock and row["late_ns"] != "tied"]
        tied = [row["pin"] for row in rows if row["corner"] == corner and row["clock"] == clock and row["late_ns"] == "tied"]
        if tied:
            notes.append(f"{name} {clock}: {len(tied)} clock pins tied to a constant, not counted ({', '.join(sorted(tied)[:3])}{' ...' if len(tied) > 3 else ''})")
        if not sinks:
            failures.append(f"{name} {clock}: no sinks timed")
            continue
        late = [float(row["late_ns"]) for row in sinks]
        early = [float(row["early_ns"]) for row in sinks]
        macros = sum(args.macro_pins in row["pin"] for row in sinks)
        insertion = max(late)
        skew = max(late) - min(late)
        last = max(sinks, key=lambda row: float(row["late_ns"]))["pin"]
        slew = max(float(row["slew_ns"]) for row in sinks)
        lines.append(f"{name}\t{clock}\t{len(sinks)}\t{macros}\t{insertion:.3f}\t{skew:.3f}\t"
                     f"{max(late) - min(early):.3f}\t{slew:.3f}\t{last}")
        if insertion > insertion_limit:
            failures.append(f"{name} {clock}: insertion {insertion:.3f} ns over {insertion_limit} at {last}")
        if skew > skew_limit:
            failures.append(f"{name} {clock}: skew {skew:.3f} ns over {skew_limit}")

with open(args.out, "w") as report:
    report.write(f"# {args.stage}: late arrival at every register and SRAM clock pin, derates included.\n")
    report.write("# Skew is the spread of late arrivals, early_to_late the latest late less the earliest early.\n")
    report.write("\n".join(lines) + "\n")
    for line in notes:
        report.write(f"# note: {line}\n")
    for line in failures:
        report.write(f"# FAIL {line}\n")
    report.write("\n# latest sink of each tree at ss, stage by stage from its clock pin: arrival of the edge,\n")
    report.write("# wire delay into the pin and cell delay from the cell's clock input, derates included.\n")
    report.write(path_text)

print("\n".join(lines))
for line in notes:
    print(f"note: {line}")
for line in failures:
    print(f"FAIL  {line}")
print(f"clock report: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
