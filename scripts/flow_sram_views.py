#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# the 0.04 ns max_transition of the address and mask buses is met by no cell and stops
# repair at the slow corner, so the copy drops it and the constraints set the limit. port 1
# is disabled and its address is tied off, where the limit would only string buffers onto
# the tie nets.
RELAXED_BUSES = ["addr0", "wmask0", "addr1"]

# the kit's abstract has no antenna data, so each input pin gets a gate area and the
# router repairs long nets into the macro.
GATE_AREA = "0.06"


def relax_liberty(text, macro):
    out = []
    bus = None
    removed = {}
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*bus\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        if bus in RELAXED_BUSES and re.match(r"\s*max_transition\s*:", line):
            removed[bus] = removed.get(bus, 0) + 1
            continue
        out.append(line)
    missing = [name for name in RELAXED_BUSES if removed.get(name) != 1]
    if missing:
        sys.exit(f"{macro}: expected one max_transition on bus {', '.join(missing)}")
    return "".join(out)


def add_antenna(text, macro):
    out = []
    pin = None
    count = 0
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            pin = opened.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            count += 1
            pin = None
    if "ANTENNAGATEAREA" in text or count == 0:
        sys.exit(f"{macro}: unexpected antenna data in the kit's LEF or no input pins")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the sky130_sram_macros folder of the PDK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        lib = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        lef = kit / "lef" / f"{macro}.lef"
        (out / lib.name).write_text(relax_liberty(lib.read_text(), macro))
        (out / lef.name).write_text(add_antenna(lef.read_text(), macro))
        print(f"{macro}: {lib.name} and {lef.name} written to {out}")


if __name__ == "__main__":
    main()
