#!/usr/bin/env python3
import argparse
import csv
import os
import shlex
import subprocess
import sys
import textwrap

parser = argparse.ArgumentParser(description="Per-lane timing of the DAC and feedback ports, at the slow and the fast corner")
parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
parser.add_argument("--stage", required=True, help="database name in BACKEND_DIR, without .odb")
parser.add_argument("--out", required=True, help="timing sheet to write")
parser.add_argument("--dac-lanes", type=int, default=28)
parser.add_argument("--feedback-lanes", type=int, default=24)
parser.add_argument("--dac-min", type=float, required=True, help="earliest data after dac_clk_o at ff, ns")
parser.add_argument("--dac-max", type=float, required=True, help="latest data after dac_clk_o at ss, ns")
parser.add_argument("--dac-spread", type=float, required=True, help="lane-to-lane spread at one corner, ns")
parser.add_argument("--feedback-window", type=float, required=True, help="pin-to-flop delay against insertion, ns")
parser.add_argument("--rst", help="per-lane timing sheet for the pad ring, in reStructuredText")
parser.add_argument("--pulse", action="store_true",
                    help="also dac_clk_o's high and low time at its pin, held to the constraints' minimum pulse width")
args = parser.parse_args()

corners = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
rows = []
pulses = []
for corner in corners:
    table = f"{args.out}.{corner}.tsv"
    pulse_table = f"{args.out}.{corner}.pulse.tsv"
    for path in (table, pulse_table):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, SHEET_STAGE=args.stage, SHEET_CORNER=corner, SHEET_OUT=table)
    if args.pulse:
        env["SHEET_PULSE"] = pulse_table
    run = subprocess.run(shlex.split(args.router) + ["scripts/port_sheet.tcl"], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{args.out}.{corner}.log", "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(table) or (args.pulse and not os.path.exists(pulse_table)):
        tail = "\n".join(run.stdout.splitlines()[-15:])
        sys.exit(f"FAIL  port sheet at {corner}: the timing session ended with {run.returncode}\n{tail}")
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if None in row or None in row.values():
                sys.exit(f"FAIL  port sheet at {corner}: unread line in {table}: {row}")
            rows.append(dict(row, early=float(row["early_ns"]), late=float(row["late_ns"])))
    if args.pulse:
        with open(pulse_table) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if None in row or None in row.values():
                    sys.exit(f"FAIL  port sheet at {corner}: unread line in {pulse_table}: {row}")
                pulses.append(dict(row, width=float(row["width_ns"]), minimum=float(row["minimum_ns"])))


def figure(value):
    return f"{float(value):.3f}".rstrip("0").rstrip(".")


def table(head, body):
    widths = [max(len(cell) for cell in column) for column in zip(head, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule, ""]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), width=96) + [""]


def section(title, mark):
    return [title, mark * len(title), ""]


def extreme(lanes, key, pick=min):
    lane = pick(lanes, key=lambda row: float(row[key]))
    return f"{float(lane[key]):.3f} ns (``{lane['port']}``)"


def values(lanes, key):
    return " and ".join(sorted({figure(row[key]) for row in lanes}, key=float))


def write_sheet(path, rows, failures):
    text = [f".. written by make handoff from scripts/port_sheet.py, reading {args.stage}", ""]
    text += section("DAC and feedback port timing", "=")
    dac = [row for row in rows if row["lane"] == "dac"]
    feedback = [row for row in rows if row["lane"] == "feedback"]
    text += paragraph(
        f"The figures are read from the routed database {args.stage}.odb with parasitics extracted at each",
        "corner, one corner in a timing session of its own, under the functional constraints.",
        "Times are in ns and coordinates in µm, at the centre of each pin from the die's lower left corner.",
        "A DAC lane's times count from the dac_clk_o edge at its pin, and its slack is that of the output",
        f"delays of {values(dac, 'delay_max_ns')} ns (setup) and {values(dac, 'delay_min_ns')} ns (hold) against dac_clk_o.",
        "A feedback lane's offset is its pin-to-flop delay less the fb_clk_i insertion at its capture flop,",
        "the early delay against the late clock and the late delay against the early clock, and its slack",
        f"is that of the input delays of {values(feedback, 'delay_max_ns')} ns (setup) and {values(feedback, 'delay_min_ns')} ns (hold)",
        "against fb_clk_i at its pin. Every slack counts the clock uncertainty and the derates of the constraints.")

    text += section("Clock insertion", "-")
    text += paragraph(
        "dac_clk_o is measured at its pin, from the core_clk edge at the core_clk pin, and fb_clk_i at the",
        "capture flops of the feedback lanes, from the edge at the fb_clk_i pin. Early figures are those of",
        "the setup checks and late figures those of the hold checks.")
    body = []
    for clock, lanes in (("dac_clk_o", dac), ("fb_clk_i", feedback)):
        line = [f"``{clock}``"]
        for corner in corners:
            here = [row for row in lanes if row["corner"] == corner]
            line += [min((row["clock_early_ns"] for row in here), key=float, default="none"),
                     max((row["clock_late_ns"] for row in here), key=float, default="none")]
        body.append(line)
    text += table(["Clock"] + [f"{name} {side}" for name in corners.values() for side in ("early", "late")], body)

    if pulses:
        text += section("Forwarded clock pulse width", "-")
        text += paragraph(
            "dac_clk_o is high and low at its pin for the times below, from the timer's pulse-width checks there,",
            "which credit the clock path that both edges share. The minimum is the one that the constraints set",
            "for dac_clk_o.")
        body = []
        for corner, name in corners.items():
            width = {row["level"]: row for row in pulses if row["corner"] == corner}
            body.append([name] + [width[level][key] for key in ("width_ns", "minimum_ns") for level in ("high", "low")])
        text += table(["Corner", "High", "Low", "High minimum", "Low minimum"], body)

    for corner, name in corners.items():
        text += section(name, "-")
        lanes = [row for row in dac if row["corner"] == corner]
        text += table(["DAC lane", "Side", "x", "y", "Launching register", "Earliest", "Latest", "Setup slack", "Hold slack"],
                      [[f"``{row['port']}``", row["side"], row["x_um"], row["y_um"], f"``{row['register']}``",
                        row["early_ns"], row["late_ns"], row["setup_slack_ns"], row["hold_slack_ns"]] for row in lanes])
        if lanes:
            spread = max(max(row[side] for row in lanes) - min(row[side] for row in lanes) for side in ("early", "late"))
            text += paragraph(
                f"The DAC lanes leave from {extreme(lanes, 'early')} to {extreme(lanes, 'late', max)} after dac_clk_o,",
                f"with a lane-to-lane spread of {spread:.3f} ns. The worst setup slack is {extreme(lanes, 'setup_slack_ns')}",
                f"and the worst hold slack {extreme(lanes, 'hold_slack_ns')}.")
        lanes = [row for row in feedback if row["corner"] == corner]
        text += table(["Feedback lane", "Side", "x", "y", "Capturing register", "Early offset", "Late offset",
                       "Setup slack", "Hold slack"],
                      [[f"``{row['port']}``", row["side"], row["x_um"], row["y_um"], f"``{row['register']}``",
                        row["early_ns"], row["late_ns"], row["setup_slack_ns"], row["hold_slack_ns"]] for row in lanes])
        if lanes:
            spread = max(row["late"] for row in lanes) - min(row["early"] for row in lanes)
            farthest = max(lanes, key=lambda row: max(abs(row["early"]), abs(row["late"])))
            offset = max(abs(farthest["early"]), abs(farthest["late"]))
            text += paragraph(
                f"The feedback lanes' offsets lie from {extreme(lanes, 'early')} to {extreme(lanes, 'late', max)},",
                f"a lane-to-lane spread of {spread:.3f} ns, and the lane farthest from the insertion is",
                f"``{farthest['port']}`` at {offset:.3f} ns. The worst setup slack is {extreme(lanes, 'setup_slack_ns')}",
                f"and the worst hold slack {extreme(lanes, 'hold_slack_ns')}.")

    text += section("Budgets", "-")
    text += paragraph(
        f"The block holds the DAC lanes to leave no earlier than {figure(args.dac_min)} ns at ff and no later",
        f"than {figure(args.dac_max)} ns at ss after dac_clk_o, with a spread of at most {figure(args.dac_spread)} ns at each",
        f"corner, and each feedback lane to within {figure(args.feedback_window)} ns of the fb_clk_i insertion at ss and at ff.",
        *([f"dac_clk_o must stay high for at least {values([row for row in pulses if row['level'] == 'high'], 'minimum_ns')} ns",
           f"and low for at least {values([row for row in pulses if row['level'] == 'low'], 'minimum_ns')} ns at its pin at ss and at ff."]
          if pulses else []))
    if failures:
        text += ["These budgets are missed:", ""] + [f"- {line}" for line in failures] + [""]
    else:
        text += ["Every lane and dac_clk_o meet these budgets." if pulses else "Every lane meets these budgets.", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(text).rstrip("\n") + "\n")


failures = []
summary = []
for corner, name in corners.items():
    dac = [row for row in rows if row["corner"] == corner and row["lane"] == "dac"]
    feedback = [row for row in rows if row["corner"] == corner and row["lane"] == "feedback"]
    if len({row["port"] for row in dac}) != args.dac_lanes:
        failures.append(f"{name}: {len(dac)} DAC lanes timed, {args.dac_lanes} expected")
    if len({row["port"] for row in feedback}) != args.feedback_lanes:
        failures.append(f"{name}: {len(feedback)} feedback lanes timed, {args.feedback_lanes} expected")
    if not dac or not feedback:
        continue

    earliest = min(dac, key=lambda row: row["early"])
    latest = max(dac, key=lambda row: row["late"])
    spread = max(max(row[side] for row in dac) - min(row[side] for row in dac) for side in ("early", "late"))
    summary.append(f"{name}  dac after clock {earliest['early']:.3f} ({earliest['port']}) to "
                   f"{latest['late']:.3f} ({latest['port']}), lane-to-lane spread {spread:.3f}")
    if corner == "fast" and earliest["early"] < args.dac_min:
        failures.append(f"{name}: {earliest['port']} leaves {earliest['early']:.3f} ns after dac_clk_o, under {args.dac_min}")
    if corner == "slow" and latest["late"] > args.dac_max:
        failures.append(f"{name}: {latest['port']} leaves {latest['late']:.3f} ns after dac_clk_o, over {args.dac_max}")
    if spread > args.dac_spread:
        failures.append(f"{name}: DAC lanes spread over {spread:.3f} ns, over {args.dac_spread}")

    worst = max(feedback, key=lambda row: max(abs(row["early"]), abs(row["late"])))
    offset = max(abs(worst["early"]), abs(worst["late"]))
    summary.append(f"{name}  feedback pin-to-flop less insertion {min(r['early'] for r in feedback):.3f} "
                   f"to {max(r['late'] for r in feedback):.3f}, worst {offset:.3f} ({worst['port']})")
    if offset > args.feedback_window:
        failures.append(f"{name}: {worst['port']} is {offset:.3f} ns off the fb_clk_i insertion, over {args.feedback_window}")

# forwarded clock pulse width
if args.pulse:
    for corner, name in corners.items():
        width = {row["level"]: row for row in pulses if row["corner"] == corner}
        if sorted(width) != ["high", "low"]:
            failures.append(f"{name}: no high and low time of dac_clk_o read")
            continue
        summary.append(f"{name}  dac_clk_o at its pin high {width['high']['width']:.3f} low {width['low']['width']:.3f}, "
                       f"at least {width['high']['minimum']:.3f} and {width['low']['minimum']:.3f}")
        for level, row in width.items():
            if row["width"] < row["minimum"]:
                failures.append(f"{name}: dac_clk_o {level} time {row['width']:.3f} ns at its pin, under {row['minimum']:.3f}")

with open(args.out, "w") as sheet:
    sheet.write(f"# {args.stage}: DAC data after the dac_clk_o edge at the pins, and feedback pin-to-flop\n")
    sheet.write("# delay less the fb_clk_i insertion at the capture flop, early and late, in ns. The spread\n")
    sheet.write("# compares lanes on the same side of the derates.\n")
    sheet.write("corner\tlane\tport\tearly_ns\tlate_ns\n")
    for row in rows:
        sheet.write(f"{corners[row['corner']]}\t{row['lane']}\t{row['port']}\t{row['early']:.3f}\t{row['late']:.3f}\n")
    for line in summary:
        sheet.write(f"# {line}\n")
    for line in failures:
        sheet.write(f"# FAIL {line}\n")

if args.rst:
    write_sheet(args.rst, rows, failures)

for line in summary:
    print(line)
for line in failures:
    print(f"FAIL  {line}")
print(f"port sheet: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
