#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Supply pins of a block's LEF abstract against the straps of its special nets in the DEF")
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--layer", required=True, help="layer of the straps that stand as supply pins")
parser.add_argument("--power", nargs="+", required=True, help="power nets, USE POWER")
parser.add_argument("--ground", nargs="+", required=True, help="ground nets, USE GROUND")
args = parser.parse_args()

uses = {net: "POWER" for net in args.power} | {net: "GROUND" for net in args.ground}
failures = []


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# pins of the abstract, in database units of the DEF
def lef_pins(path, units):
    pins = {}
    macro = pin = layer = None
    found = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                found = found or macro == args.macro
            elif macro != args.macro:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "shapes": set()}
                layer = None
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                values = [w for w in words[1:] if w != ";"]
                if len(values) != 4:
                    failures.append(f"{path}:{number}: unread RECT {line.strip()}")
                    continue
                if layer == args.layer:
                    pins[pin]["shapes"].add(rectangle(*(round(float(v) * units) for v in values)))
            elif pin and words[0] == "POLYGON" and layer == args.layer:
                failures.append(f"{path}:{number}: polygon on {layer} in pin {pin}, not compared")
    if not found:
        failures.append(f"{path}: no MACRO {args.macro}")
    return pins


# straps of the special nets, as flush-ended wires and rectangles on the layer
def def_straps(path):
    units = None
    straps = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                break
        else:
            failures.append(f"{path}: no SPECIALNETS section")
            return units, straps
        net = None
        for line in stream:
            words = line.split()
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            if words[:1] == ["-"]:
                net = words[1]
                straps.setdefault(net, set())
            if net is None or args.layer not in words:
                continue
            at = words.index(args.layer)
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if at > 0 and words[at - 1] == "RECT" and len(points) == 2:
                straps[net].add(rectangle(*points[0], *points[1]))
            elif at > 0 and words[at - 1] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and len(points) == 2 and "*" not in line:
                half = int(words[at + 1]) // 2
                (x1, y1), (x2, y2) = points
                if y1 == y2:
                    straps[net].add(rectangle(x1, y1 - half, x2, y2 + half))
                elif x1 == x2:
                    straps[net].add(rectangle(x1 - half, y1, x2 + half, y2))
                else:
                    failures.append(f"{path}: diagonal {args.layer} wire of {net}: {line.strip()}")
            else:
                failures.append(f"{path}: unread {args.layer} shape of {net}: {line.strip()}")
    if units is None:
        failures.append(f"{path}: no UNITS DISTANCE MICRONS")
    return units, straps


def microns(shape):
    x1, y1, x2, y2 = (value / units for value in shape)
    return f"({x1:g}, {y1:g}) to ({x2:g}, {y2:g})"


units, straps = def_straps(args.def_file)
units = units or 1000
pins = lef_pins(args.lef, units)
lines = []
for net, use in uses.items():
    pin = pins.get(net)
    wanted = straps.get(net, set())
    if not wanted:
        failures.append(f"{net}: the DEF has no {args.layer} strap on this net")
    if pin is None:
        failures.append(f"{net}: the abstract has no PIN {net}")
        continue
    if pin["use"] != use:
        failures.append(f"{net}: the abstract's pin is USE {pin['use']}, not {use}")
    missing = sorted(wanted - pin["shapes"])
    extra = sorted(pin["shapes"] - wanted)
    for shape in missing[:5]:
        failures.append(f"{net}: strap {microns(shape)} of the DEF is no pin shape")
    for shape in extra[:5]:
        failures.append(f"{net}: pin shape {microns(shape)} is no strap of the DEF")
    if len(missing) > 5 or len(extra) > 5:
        failures.append(f"{net}: {len(missing)} straps missing and {len(extra)} shapes extra in all")
    lines.append(f"{net}  {len(pin['shapes'])} {args.layer} pin shapes, {len(wanted)} straps in the DEF, USE {pin['use']}")

for line in lines:
    print(line)
for line in failures:
    print(f"FAIL  {line}")
print(f"supply pins: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
