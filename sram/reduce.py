#!/usr/bin/env python3
"""Reduced transistor netlist of a sky130 SRAM macro for characterization."""

import argparse
import os
import re
import sys
from pathlib import Path

BITCELL = "sky130_fd_bd_sram__openram_dp_cell"
NFET = "sky130_fd_pr__special_nfet_latch"
PFET = "sky130_fd_pr__special_pfet_latch"
CELL_NAME = re.compile(r"^xbit_r(\d+)_c(\d+)$", re.IGNORECASE)


def kit_netlist(macro):
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    return root / "sky130A/libs.ref/sky130_sram_macros/spice" / f"{macro}.spice"


def read_cards(path):
    cards = []
    for line in path.read_text().splitlines():
        if line.startswith("+") and cards:
            cards[-1] += " " + line[1:].strip()
        else:
            cards.append(line.rstrip())
    return cards


def split_subckts(cards):
    header, subckts, current = [], {}, None
    order = []
    for card in cards:
        words = card.split()
        if words and words[0].lower() == ".subckt":
            current = words[1]
            order.append(current)
            subckts[current] = [card]
        elif current is not None:
            subckts[current].append(card)
            if words and words[0].lower() == ".ends":
                current = None
        elif card.startswith("*") and not order:
            header.append(card)
    return header, order, subckts


def instance_parts(card):
    words = card.split()
    positional = [w for w in words[1:] if "=" not in w]
    return words[0], positional[:-1], positional[-1]


def reduce_array(body, keep_rows):
    kept, removed_rows, columns = [], {}, {}
    cards = []
    for card in body[1:-1]:
        words = card.split()
        if not words or not words[0][0] in "Xx":
            continue
        name, nodes, model = instance_parts(card)
        match = CELL_NAME.match(name)
        if model != BITCELL or not match:
            cards.append(card)
            continue
        row, column = int(match.group(1)), int(match.group(2))
        bl0, br0, bl1, br1, wl0, wl1, vdd, gnd = nodes
        columns[column] = (bl0, br0, bl1, br1)
        if row in keep_rows:
            kept.append(card)
        else:
            removed_rows.setdefault(row, [wl0, wl1, 0])[2] += 1
    return cards, kept, removed_rows, columns, vdd, gnd


def loads(removed_rows, columns, vdd, gnd):
    out = []
    removed = len(removed_rows)
    if removed == 0:
        return out
    nl = "W=0.21 L=0.15"
    pl = "W=0.14 L=0.15"

    out.append("* bit lines of the removed rows")
    count = removed
    for column, (bl0, br0, bl1, br1) in sorted(columns.items()):
        out.append(f"Xload_bl0_c{column} {bl0} {gnd} {gnd} {gnd} {NFET} {nl} m={count}")
        out.append(f"Xload_br0_c{column} {br0} {gnd} {vdd} {gnd} {NFET} {nl} m={count}")
        out.append(f"Xload_bl1_c{column} {gnd} {gnd} {bl1} {gnd} {NFET} {nl} m={count}")
        out.append(f"Xload_br1_c{column} {vdd} {gnd} {br1} {gnd} {NFET} {nl} m={count}")
        out.append(f"Xtap_bl1_c{column} {gnd} {gnd} {bl1} {gnd} {NFET} w=0.21 l=0.08 m={2 * count}")
        out.append(f"Xtap_br1_c{column} {gnd} {gnd} {br1} {gnd} {NFET} w=0.21 l=0.08 m={2 * count}")

    out.append("* word lines of the removed rows")
    for row, (wl0, wl1, cells) in sorted(removed_rows.items()):
        out.append(f"Xload_wl0_n0_r{row} {gnd} {wl0} {gnd} {gnd} {NFET} {nl} m={cells}")
        out.append(f"Xload_wl0_n1_r{row} {vdd} {wl0} {vdd} {gnd} {NFET} {nl} m={cells}")
        out.append(f"Xload_wl0_p_r{row} {gnd} {wl0} {gnd} {vdd} {PFET} w=0.14 l=0.08 m={cells}")
        out.append(f"Xload_wl1_n0_r{row} {gnd} {wl1} {gnd} {gnd} {NFET} {nl} m={cells}")
        out.append(f"Xload_wl1_n1_r{row} {vdd} {wl1} {vdd} {gnd} {NFET} {nl} m={cells}")
        out.append(f"Xload_wl1_p_r{row} {vdd} {wl1} {vdd} {vdd} {PFET} w=0.14 l=0.08 m={cells}")

    cells = sum(cells for _, _, cells in removed_rows.values())
    out.append("* latch cores of the removed cells")
    out.append(f"Xcore_pu_off {gnd} {vdd} {vdd} {vdd} {PFET} {pl} m={cells}")
    out.append(f"Xcore_pu_on {vdd} {gnd} {vdd} {vdd} {PFET} {pl} m={cells}")
    out.append(f"Xcore_pd_off {gnd} {gnd} {vdd} {gnd} {NFET} {nl} m={2 * cells}")
    out.append(f"Xcore_pd_on {gnd} {vdd} {gnd} {gnd} {NFET} {nl} m={2 * cells}")
    return out


def rename(card, names, prefix):
    words = card.split()
    if not words:
        return card
    head = words[0].lower()
    if head in (".subckt", ".ends") and len(words) > 1 and words[1] in names:
        words[1] = prefix + words[1]
        return " ".join(words)
    if head[0] == "x":
        for index in range(len(words) - 1, 0, -1):
            if "=" not in words[index]:
                if words[index] in names:
                    words[index] = prefix + words[index]
                break
        return " ".join(words)
    return card


def wrap(card, width=100):
    if len(card) <= width:
        return [card]
    lines, line = [], ""
    for word in card.split():
        if line and len(line) + len(word) + 1 > width:
            lines.append(line)
            line = "+ " + word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("macro")
    parser.add_argument("--rows", default="first,last",
                        help="kept rows of the bit cell array, numbers or first/last")
    parser.add_argument("--kit", type=Path, help="the kit's netlist of the macro")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    source = args.kit or kit_netlist(args.macro)
    header, order, subckts = split_subckts(read_cards(source))
    if args.macro not in subckts or "bitcell_array" not in subckts:
        sys.exit(f"{source}: no subckt {args.macro} or bitcell_array")

    array = subckts["bitcell_array"]
    rows_total = 1 + max(int(match.group(1)) for match in
                         (CELL_NAME.match(card.split()[0]) for card in array if card.split()) if match)
    named = {"first": 0, "last": rows_total - 1}
    keep = {named[word] if word in named else int(word) for word in args.rows.split(",")}
    if any(row < 0 or row >= rows_total for row in keep):
        sys.exit(f"kept rows {sorted(keep)} outside 0..{rows_total - 1}")

    other, kept, removed_rows, columns, vdd, gnd = reduce_array(array, keep)
    if len(kept) != len(keep) * len(columns):
        sys.exit(f"found {len(kept)} cells in rows {sorted(keep)}, expected {len(keep) * len(columns)}")
    array_cards = [array[0], "* kept rows"] + kept + other + loads(removed_rows, columns, vdd, gnd) + [array[-1]]
    subckts["bitcell_array"] = array_cards

    prefix = args.macro + "__"
    names = set(order) - {args.macro}
    rows_text = " ".join(str(row) for row in sorted(keep))
    cells_removed = sum(c for _, _, c in removed_rows.values())
    out = [
        f"* generated by sram/reduce.py from the kit's netlist of {args.macro}, do not edit",
        f"* Bit cell array: rows {rows_text} of {rows_total} are kept whole with {len(columns)} columns each.",
        f"* The {cells_removed} bit cells of the other rows are replaced by their loads, as if each held 0",
        "* (Q at vssd1, Q_bar at vccd1). Every bit line gets its removed access devices as one device with",
        "* the gate at the off word line level (0 V), and bl1/br1 also get the l=0.08 tap devices. Every",
        "* removed row keeps its word lines, loaded by one lumped gate per device kind with source and drain",
        "* at the stored level. The latch cores of all removed cells become four lumped devices across the",
        "* supply for leakage. Replica columns, dummy rows and all periphery are kept as in the kit.",
        "* Subcircuits other than the macro carry the macro's name as a prefix, so that both macros can",
        "* share one deck. Instance names are the kit's, so kept nodes have the full netlist's paths.",
    ]
    out += [line for line in header if "*" in line[:1]]
    for name in order:
        out.append("")
        for card in subckts[name]:
            if card.startswith("* ") and ("INPUT" in card or "OUTPUT" in card or "INOUT" in card
                                          or "POWER" in card or "GROUND" in card):
                continue
            if card.startswith("*.PININFO"):
                continue
            out.extend(wrap(rename(card, names, prefix)))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out) + "\n")
    print(f"{args.out}: kept rows {rows_text}, {len(kept)} cells kept, {cells_removed} replaced")


if __name__ == "__main__":
    main()
