#!/usr/bin/env python3
"""Arcs of simulated tt views beside the kit's typical view: value, kit value and ratio."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from liberty import kit_view


TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse(text):
    """Liberty text as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            head = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                attributes[head] = value
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(head, ",".join(args)))
                else:
                    attributes[head] = args
                    if tokens[position] == ";":
                        position += 1
        return (kind, name, attributes, children)

    return group("root", "")


def numbers(args):
    return [float(v) for arg in args for v in arg.split(",") if v.strip()]


def groups(text):
    """(pin, timing_type, table) -> numbers, pin -> capacitance, and the cell's leakage."""
    root = parse(text)
    library = root[3][0]
    cell = next(child for child in library[3] if child[0] == "cell")
    tables, caps = {}, {}

    def visit(node, pin):
        kind, name, attributes, children = node
        if kind in ("pin", "bus"):
            pin = name.split("[")[0]
            if "capacitance" in attributes and pin not in caps:
                caps[pin] = float(attributes["capacitance"])
        if kind == "timing":
            role = attributes.get("timing_type", "combinational")
            for table in children:
                if "values" in table[2]:
                    tables[(pin, role, table[0])] = numbers(table[2]["values"])
        for child in children:
            visit(child, pin)

    visit(cell, None)
    leakage = cell[2].get("cell_leakage_power")
    return tables, caps, float(leakage) if leakage else None


def show(value):
    return f"{value:9.4g}" if value is not None else f"{'-':>9}"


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
            print(f"{pin:8} {kind:16} {table:16} {show(value)} {show(kit)} {ratio}")
        for pin in sorted(set(our_caps) | set(kit_caps)):
            value, kit = our_caps.get(pin), kit_caps.get(pin)
            ratio = f"{value / kit:7.2f}" if value is not None and kit else "      -"
            print(f"{pin:8} {'capacitance':16} {'pF':16} {show(value)} {show(kit)} {ratio}")
        ratio = f"{our_leak / kit_leak:7.2f}" if our_leak and kit_leak else "      -"
        print(f"{'cell':8} {'leakage':16} {'mW':16} {show(our_leak)} {show(kit_leak)} {ratio}")
        print("values are the middle entry of each table")
        print()


if __name__ == "__main__":
    main()
