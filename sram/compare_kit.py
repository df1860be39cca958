#!/usr/bin/env python3
"""Arcs of simulated tt views beside the kit's typical view: value, kit value and ratio."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from liberty import kit_view


def groups(text):
    """(pin, timing_type, table) -> list of numbers, and pin -> capacitance."""
    tables, caps = {}, {}
    pin = None
    kind = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"(?:bus|pin)\s*\(\s*([\w\[\]:]+)\s*\)", stripped)
        if match:
            name = match.group(1)
            pin = name.split("[")[0]
            continue
        match = re.match(r"capacitance\s*:\s*([\d.eE-]+)", stripped)
        if match and pin and pin not in caps:
            caps[pin] = float(match.group(1))
        match = re.match(r'timing_type\s*:\s*"?(\w+)"?', stripped)
        if match:
            kind = match.group(1)
        match = re.match(r"(\w+)\s*\(\s*[\w]+\s*\)\s*\{", stripped)
        if match and kind:
            current = (pin, kind, match.group(1))
        match = re.match(r"values\s*\((.*)", stripped)
        if match and kind:
            numbers = [float(v) for v in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", match.group(1))]
            tables.setdefault(current, []).extend(numbers)
        elif kind and tables.get(current) is not None and stripped.startswith('"'):
            tables[current].extend(float(v) for v in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", stripped))
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE-]+)", text)
    return tables, caps, float(leakage.group(1)) if leakage else None


def middle(values):
    return values[len(values) // 2] if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", type=Path)
    args = parser.parse_args()
    for view in args.views:
        text = view.read_text()
        macro = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
        ours, our_caps, our_leak = groups(text)
        kits, kit_caps, kit_leak = groups(kit_view(macro).read_text())
        print(f"{view.name} against {kit_view(macro).name}")
        print(f"{'pin':8} {'arc':16} {'table':16} {'value':>9} {'kit':>9} {'ratio':>7}")
        for key in sorted(set(ours) | set(kits), key=str):
            pin, kind, table = key
            if pin.endswith("1"):
                continue
            value, kit = middle(ours.get(key, [])), middle(kits.get(key, []))
            ratio = f"{value / kit:7.2f}" if value is not None and kit else "      -"
            print(f"{pin:8} {kind:16} {table:16} {value if value is not None else '-':>9} "
                  f"{kit if kit is not None else '-':>9} {ratio}")
        for pin in sorted(set(our_caps) | set(kit_caps)):
            value, kit = our_caps.get(pin), kit_caps.get(pin)
            ratio = f"{value / kit:7.2f}" if value is not None and kit else "      -"
            print(f"{pin:8} {'capacitance':16} {'pF':16} {value if value is not None else '-':>9} "
                  f"{kit if kit is not None else '-':>9} {ratio}")
        ratio = f"{our_leak / kit_leak:7.2f}" if our_leak and kit_leak else "      -"
        print(f"{'cell':8} {'leakage':16} {'mW':16} {our_leak:>9} {kit_leak:>9} {ratio}")
        print("values are the middle entry of each table")
        print()


if __name__ == "__main__":
    main()
