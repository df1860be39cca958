#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
CLASSES = (
    ("read", "dout0 to the read registers, setup"),
    ("input_setup", "setup at the macro inputs"),
    ("input_hold", "hold at the macro inputs"),
    ("high", "clk0 high time"),
    ("low", "clk0 low time"),
    ("period", "clk0 minimum period"),
)

parser = argparse.ArgumentParser(description="Worst slack and path of each class of SRAM path, one timing session a corner and mode")
parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
parser.add_argument("--netlist", required=True)
parser.add_argument("--parasitics", required=True, help="folder of the sign-off extraction, CORNER.spef")
parser.add_argument("--cell-libs", required=True, help="folder of the standard-cell Liberty")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--views", nargs=4, action="append", required=True, metavar=("LABEL", "FUNC_SDC", "SHIFT_SDC", "LIBERTY"),
                    help="a set of views: its label, the SDC of each mode, and the SRAM Liberty with {macro} and {corner} in its name")
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--rst", help="table for the run record")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def sessions():
    for label, func_sdc, shift_sdc, liberty in args.views:
        for mode in args.modes:
            for corner in args.corners:
                yield label, mode, corner, func_sdc if mode == "func" else shift_sdc, liberty


def run(label, mode, corner, sdc, liberty):
    work = os.path.join(args.work, label, mode, corner)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        os.remove(os.path.join(work, name))
    inputs = {
        "SRAM_PATHS_CELL_LIB": os.path.join(args.cell_libs, f"sky130_fd_sc_hd__{corner}.lib"),
        "SRAM_PATHS_SRAM_LIBS": " ".join(liberty.format(macro=macro, corner=corner) for macro in args.macros),
        "SRAM_PATHS_SPEF": os.path.join(args.parasitics, f"{corner}.spef"),
        "SRAM_PATHS_SDC": sdc,
        "SRAM_PATHS_NETLIST": args.netlist,
    }
    missing = [path for path in " ".join(inputs.values()).split() if not os.path.isfile(path)]
    if missing:
        return f"{label} {mode} {corner}: missing {', '.join(missing)}"
    env = dict(os.environ, SRAM_PATHS_OUT=work, **inputs)
    result = subprocess.run(shlex.split(args.timer) + ["scripts/sram_paths.tcl"], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "session.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or "sram paths done" not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        return f"{label} {mode} {corner}: the timing session ended with {result.returncode}\n{tail}"
    return None


def read_paths(report):
    """Slack, startpoint and endpoint of each path in a report_checks report."""
    with open(report) as stream:
        text = stream.read()
    if "No paths found." in text:
        return []
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        start = block.split()[0]
        # the endpoint line names a macro by its instance, so the pin is taken from the last stage
        end = re.search(r"[\^v] (\S+) \([^)]*\)\n\s+\S+\s+data arrival time", block)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise ValueError(f"unread path in {report}")
        paths.append((float(slack.group(1)), f"{start} to {end.group(1)}"))
    if not paths or len(paths) != text.count("slack ("):
        first = text.strip().splitlines()[0] if text.strip() else "empty"
        raise ValueError(f"unread report {report} ({first})")
    return paths


def read_clock(report, periods, macros):
    with open(report) as stream:
        text = stream.read()
    found = {"high": [], "low": [], "period": []}
    for line in text.splitlines():
        if line.startswith("width "):
            width = re.match(r"width (\S+) (high|low) (\S+) required (\S+) actual (\S+) slack (-?\d+\.\d+)$", line)
            if not width:
                raise ValueError(f"{report}: {line}")
            found[width.group(2)].append((float(width.group(6)), f"{width.group(1)} ({width.group(3)})"))
        elif line.strip():
            raise ValueError(f"{report}: {line}")
    with open(periods) as stream:
        text = stream.read()
    for block in text.split("Pin: ")[1:]:
        pin = block.split()[0]
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack or "min period" not in block:
            raise ValueError(f"unread period check of {pin} in {report}")
        found["period"].append((float(slack.group(1)), pin))
    for kind, rows in found.items():
        if len(rows) != len(macros):
            raise ValueError(f"{report}: {len(rows)} {kind} checks for {len(macros)} macros")
    return found


todo = list(sessions())
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for problem in pool.map(lambda session: run(*session), todo):
        if problem:
            fail(problem)

results = {}
for label, mode, corner, _, _ in todo:
    work = os.path.join(args.work, label, mode, corner)
    if not os.path.exists(os.path.join(work, "session.log")):
        continue
    try:
        with open(os.path.join(work, "macros.txt")) as stream:
            macros = stream.read().split()
        found = {name: read_paths(os.path.join(work, f"{name}.rpt")) for name in ("read", "input_setup", "input_hold")}
        found.update(read_clock(os.path.join(work, "clock.rpt"), os.path.join(work, "period.rpt"), macros))
    except (OSError, ValueError) as error:
        fail(f"{label} {mode} {corner}: {error}")
        continue
    for name, description in CLASSES:
        if not found[name]:
            fail(f"{name} {mode} {corner} {label}: no path of the class ({description})")
            continue
        slack, path = min(found[name])
        results[(name, mode, corner, label)] = (slack, path)
        status = "PASS" if slack >= 0 else "FAIL"
        print(f"{status}  {name} {mode} {corner} {label}: slack {slack:+.4f} ns, {path}")
        if slack < 0:
            failures.append(name)

if args.rst:
    labels = [view[0] for view in args.views]
    lines = [".. written by make sram-paths from scripts/sram_paths.py", "", ".. list-table::", "   :header-rows: 1", "", "   * - Class", "     - Mode", "     - Corner"]
    for label in labels:
        lines += [f"     - Slack, {label} (ns)", f"     - Worst path, {label}"]
    for name, description in CLASSES:
        for mode in args.modes:
            for corner in args.corners:
                lines += [f"   * - {description}", f"     - {mode}", f"     - {corner}"]
                first = None
                for label in labels:
                    slack, path = results.get((name, mode, corner, label), (None, "not timed"))
                    shown = f"as {labels[0]}" if first == path else f"``{path}``"
                    first = first or path
                    lines += [f"     - {'none' if slack is None else f'{slack:+.3f}'}", f"     - {shown}"]
    with open(args.rst, "w") as stream:
        stream.write("\n".join(lines) + "\n")

print(f"sram paths: {len(results)} classes timed in {len(todo)} sessions, {len(failures)} failed")
sys.exit(1 if failures else 0)
