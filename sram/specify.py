#!/usr/bin/env python3
"""Specify block of an SRAM macro's Verilog model, taken from its Liberty views.

Delays and limits are min:typ:max triplets, in the order ff:tt:ss of the views. The
read delay is the table entry at the second clock slew and the second load, rise from
the falling_edge arc and fall from the rising_edge arc of dout0. Setup, hold, pulse
widths and the period are the views' own values.

    specify.py MACRO --views sram/lib < kit.v > model.v
"""

import argparse
import re
import sys
from pathlib import Path

ORDER = ("ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60")


def groups(text, kind):
    """(name, body) of every `kind (name) { ... }` group, braces matched."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def table(body, name):
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{\s*values\s*\(([^;]*)\)\s*;", body)
    if not match:
        raise SystemExit(f"no {name} table")
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(v) for v in row.split(",")] for row in rows]


def facts(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    out = {}
    pins = dict(groups(text, "pin"))
    dout = pins["dout0[31:0]"]
    for _, timing in groups(dout, "timing"):
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
        if kind == "falling_edge":
            out["rise"] = table(timing, "cell_rise")[1][1]
        elif kind == "rising_edge":
            out["fall"] = table(timing, "cell_fall")[1][1]
    for pin, key in (("csb0", "csb0"), ("web0", "web0"), ("addr0[8:0]", "addr0"), ("addr0[7:0]", "addr0"),
                     ("din0[31:0]", "din0"), ("wmask0[3:0]", "wmask0")):
        if pin not in pins:
            continue
        for _, timing in groups(pins[pin], "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            value = float(re.search(r'values\s*\(\s*"([^"]+)"', timing).group(1))
            out[(key, kind)] = value
    clock = pins["clk0"]
    for _, timing in groups(clock, "timing"):
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', timing).group(1)
        rise = float(re.search(r'rise_constraint[^{]*\{\s*values\s*\(\s*"([^"]+)"', timing).group(1))
        fall = float(re.search(r'fall_constraint[^{]*\{\s*values\s*\(\s*"([^"]+)"', timing).group(1))
        if kind == "min_pulse_width":
            out["high"], out["low"] = rise, fall
        elif kind == "minimum_period":
            out["period"] = max(rise, fall)
    return out


def triplet(views, key):
    return "(" + ":".join(f"{view[key]:.4f}" for view in views) + ")"


def block(views):
    lines = ["  // delays and limits from the Liberty views (ff:tt:ss), written by sram/specify.py",
             "  specify",
             f"    (clk0 *> dout0) = ({triplet(views, 'rise')}, {triplet(views, 'fall')});"]
    for pin in ("csb0", "web0", "addr0", "din0", "wmask0"):
        lines.append(f"    $setuphold(posedge clk0, {pin}, {triplet(views, (pin, 'setup_rising'))}, "
                     f"{triplet(views, (pin, 'hold_rising'))});")
    lines += [f"    $width(posedge clk0, {triplet(views, 'high')});",
              f"    $width(negedge clk0, {triplet(views, 'low')});",
              f"    $period(posedge clk0, {triplet(views, 'period')});",
              "  endspecify"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("macro")
    parser.add_argument("--views", type=Path, default=Path("sram/lib"))
    args = parser.parse_args()
    views = [facts(args.views / f"{args.macro}_{corner}.lib") for corner in ORDER]
    model = sys.stdin.read()
    if model.count("\nendmodule") != 1:
        raise SystemExit("the model must hold one module")
    sys.stdout.write(model.replace("\nendmodule", "\n" + block(views) + "\nendmodule", 1))


if __name__ == "__main__":
    main()
