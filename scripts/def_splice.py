#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Takes the wiring of the named nets from one DEF into another")
parser.add_argument("--into", required=True, help="DEF of the whole layout")
parser.add_argument("--wires", required=True, help="DEF whose nets carry the new wiring")
parser.add_argument("--nets", required=True, help="file with the names of the nets to take")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL  splice: {message}")


def net_entries(path):
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"{path}: text before the first net: {line}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return lines, start, end, entries, order


wanted = open(args.nets).read().split()
lines, start, end, entries, order = net_entries(args.into)
_, _, _, wired, _ = net_entries(args.wires)
for name in wanted:
    if name not in entries:
        fail(f"net {name} is not in {args.into}")
    if name not in wired:
        fail(f"net {name} is not in {args.wires}")
    if not any("ROUTED" in line for line in wired[name]):
        fail(f"net {name} has no wiring in {args.wires}")
    if any("ROUTED" in line for line in entries[name]):
        fail(f"net {name} is routed already in {args.into}")
    entries[name] = wired[name]
body = [line for name in order for line in entries[name]]
with open(args.out, "w") as out:
    out.write("\n".join(lines[:start + 1] + body + lines[end:]))
print(f"splice: wiring of {len(wanted)} nets taken from {args.wires}")
