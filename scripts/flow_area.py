#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

KIT_PREFIX = "sky130_fd_sc_hd__"


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found and "$" not in found.group(2):
            settings[found.group(1)] = found.group(2)
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for found in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_masters(path):
    masters = []
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*(\w+)\s+(\S+)\s*\($", line)
        if found and found.group(1) not in ("module",):
            masters.append(found.group(1))
    return masters


def scan_twin(master):
    if master.startswith(KIT_PREFIX + "df"):
        return KIT_PREFIX + "s" + master[len(KIT_PREFIX):]
    return master


# cells and macros count by their LEF outline, as the floorplan of OpenROAD counts them,
# but each flip-flop counts at its scan twin's area, since the scan swap follows the floorplan.
def counted_area(masters, sizes):
    cells = macros = 0.0
    missing = set()
    for master in masters:
        counted = scan_twin(master)
        if counted not in sizes:
            missing.add(counted)
            continue
        width, height = sizes[counted]
        if master.startswith(KIT_PREFIX):
            cells += width * height
        else:
            macros += width * height
    if missing:
        sys.exit(f"no LEF size for {', '.join(sorted(missing))}")
    return cells, macros


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tcl", required=True, help="floorplan sizes for the flow")
    args = parser.parse_args()

    settings = read_config(args.config)
    utilization = float(settings["CORE_UTILIZATION"]) / 100
    aspect = float(settings["CORE_ASPECT"])
    margin = float(settings["CORE_MARGIN"])
    margin_x = snap(margin, float(settings["SITE_WIDTH"]))
    margin_y = snap(margin, float(settings["ROW_HEIGHT"]))
    row = float(settings["ROW_HEIGHT"])
    site = float(settings["SITE_WIDTH"])

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    cells, macros = counted_area(masters, sizes)
    if settings.get("CORE_SIZE"):
        # the die that RTL freeze fixed as the die area goal
        width, height = (float(value) for value in settings["CORE_SIZE"].split())
    else:
        core = (cells + macros) / utilization
        height = snap(math.sqrt(core / aspect), row)
        width = snap(height * aspect, site)

    # the two macro columns must fit the core height
    bank = sizes["sky130_sram_2kbyte_1rw1r_32x512_8"][1]
    column = 4 * bank + 2 * float(settings["SRAM_DATA_CHANNEL"]) + float(settings["SRAM_PORT1_CHANNEL"])
    if column > height:
        sys.exit(f"core height {height:.2f} um is short of the {column:.2f} um that the SRAM columns need")

    flops = sum(1 for master in masters if master.startswith(KIT_PREFIX + "df"))
    reached = (cells + macros) / (width * height) * 100
    lines = [
        f"set core_width {width}",
        f"set core_height {height}",
        f"set core_margin_x {margin_x}",
        f"set core_margin_y {margin_y}",
        f"set cell_area {cells:.1f}",
        f"set macro_area {macros:.1f}",
        f"set counted_utilization {reached:.2f}",
    ]
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"instances {len(masters)}, flip-flops {flops} counted at scan area")
    print(f"cell area {cells:.0f} um2, macro area {macros:.0f} um2")
    print(f"core {width} x {height} um ({width * height / 1e6:.3f} mm2), utilization {reached:.2f}%")
    print(f"die {width + 2 * margin_x:.2f} x {height + 2 * margin_y:.2f} um")


if __name__ == "__main__":
    main()
