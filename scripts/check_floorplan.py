#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import flow_area  # noqa: E402

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}
PLAN = {
    "u": ["MY", "R180", "MY", "R180"],
    "y": ["R0", "MX", "R0", "MX"],
}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
TREE_CELLS = re.compile(r"__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_")
TOLERANCE = 0.01


class Design:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in found.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", self.section(text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", found.group(3))
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", found.group(3))
            self.components[found.group(1)] = {
                "master": found.group(2),
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "orient": ORIENT.get(place.group(4)) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else [0, 0, 0, 0],
            }
        self.pins = {}
        for found in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", self.section(text, "PINS"), re.M | re.S):
            body = found.group(3)
            layer = re.search(r"\+ LAYER (\w+)", body)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            self.pins[found.group(1)] = {
                "special": "+ SPECIAL" in body,
                "layers": set(re.findall(r"\+ LAYER (\w+)", body)),
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "layer": layer.group(1) if layer else None,
            }
        self.nets = {}
        self.net_layers = collections.defaultdict(set)
        for found in re.finditer(r"^\s*- (\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            body = found.group(2)
            self.nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body):
                self.net_layers[found.group(1)].add(layer)
        # supply wires only: via stacks and their fill show on every layer between
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) [1-9]\d* \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) \( \S+ \S+ \) \(",
                                             self.section(text, "SPECIALNETS")))
        self.blockages = []
        for found in re.finditer(r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", self.section(text, "BLOCKAGES")):
            self.blockages.append([int(value) / self.units for value in found.groups()])

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""


class Library:
    def __init__(self, paths):
        self.sizes = flow_area.lef_sizes(paths)
        self.directions = {}
        for path in paths:
            text = pathlib.Path(path).read_text()
            for found in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
                for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", found.group(2), re.S):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                    self.directions[(found.group(1), pin.group(1))] = direction.group(1) if direction else "INPUT"

    def box(self, component):
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["at"]
        return [x, y, x + width, y + height]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        self.failures += not passed


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bank(design, column, index):
    names = [name for name in design.components if re.fullmatch(rf"u_capture\.u_{column}bank{index}\.u_macro", name)]
    return names[0] if len(names) == 1 else None


def check_utilization(design, library, settings, netlist, floorplan_report, report):
    cells, macros = flow_area.counted_area(flow_area.netlist_masters(netlist), library.sizes)
    xs = [row[0] for row in design.rows] + [row[2] for row in design.rows]
    ys = [row[1] for row in design.rows]
    core = (max(xs) - min(xs)) * (max(ys) + float(settings["ROW_HEIGHT"]) - min(ys))
    counted = 100 * (cells + macros) / core
    target = float(settings["CORE_UTILIZATION"])
    report.item("utilization", abs(counted - target) <= 0.5,
                f"{counted:.2f}% of a {core / 1e6:.3f} mm2 core, flops at scan area, against {target:.0f}%")
    figures = dict(line.split()[:2] for line in pathlib.Path(floorplan_report).read_text().splitlines() if line.strip())
    stated = float(figures["utilization_pct"])
    report.item("utilization_report", abs(stated - counted) <= 0.05, f"the floorplan reported {stated:.2f}%")
    placed = sum(library.sizes[part["master"]][0] * library.sizes[part["master"]][1]
                 for part in design.components.values() if part["master"] in library.sizes)
    print(f"note  placed cells, taps and macros fill {100 * placed / core:.1f}% of the core")


def check_macros(design, library, settings, report):
    core_left = min(row[0] for row in design.rows)
    core_right = max(row[2] for row in design.rows)
    core_top = max(row[1] for row in design.rows) + float(settings["ROW_HEIGHT"])
    channel = float(settings["SRAM_DATA_CHANNEL"])
    port1 = float(settings["SRAM_PORT1_CHANNEL"])
    gaps = [channel, port1, channel]
    for column in ("u", "y"):
        names = [bank(design, column, index) for index in range(4)]
        if None in names or any(design.components[name]["at"] is None for name in names):
            report.item(f"macros_{column}", False, "a bank is missing or unplaced")
            continue
        boxes = [library.box(design.components[name]) for name in names]
        orients = [design.components[name]["orient"] for name in names]
        edge = core_left if column == "u" else core_right
        flush = all(abs((box[0] if column == "u" else box[2]) - edge) <= TOLERANCE for box in boxes)
        stacked = abs(boxes[0][3] - core_top) <= TOLERANCE and all(
            abs(boxes[index][1] - boxes[index + 1][3] - gaps[index]) <= TOLERANCE for index in range(3))
        report.item(f"macros_{column}", orients == PLAN[column] and flush and stacked,
                    f"orientations {' '.join(orients)}, flush {'yes' if flush else 'no'}, "
                    f"channels {' '.join(f'{boxes[index][1] - boxes[index + 1][3]:.2f}' for index in range(3))} um")
    weights = [name for name in design.components if re.fullmatch(r"u_weights\.u_wsram\.u_macro", name)]
    if len(weights) != 1 or design.components[weights[0]]["at"] is None:
        report.item("macro_weights", False, "the weight SRAM is missing or unplaced")
        return
    box = library.box(design.components[weights[0]])
    u0 = bank(design, "u", 0)
    gap = box[0] - library.box(design.components[u0])[2] if u0 and design.components[u0]["at"] else -1
    modem = [design.pins[name]["at"][0] for name in design.pins if name.startswith("modem_") and design.pins[name]["at"]]
    west_of_modem = bool(modem) and box[2] < min(modem)
    orient = design.components[weights[0]]["orient"]
    report.item("macro_weights", orient == "MY" and abs(box[3] - core_top) <= TOLERANCE and
                gap >= float(settings["WEIGHT_SRAM_GAP"]) - TOLERANCE and west_of_modem,
                f"{orient}, {gap:.2f} um from u0, {'west' if west_of_modem else 'not west'} of the modem pins")


def check_keepouts(design, library, settings, report):
    macros = [(name, library.box(part)) for name, part in design.components.items()
              if part["master"].startswith("sky130_sram_") and part["at"]]
    cells = [(name, library.box(part)) for name, part in design.components.items()
             if not part["master"].startswith("sky130_sram_") and part["at"] and part["master"] in library.sizes
             and part["master"] != settings["TAP_CELL"]]
    halo = float(settings["MACRO_HALO"])
    inside = [name for name, box in cells for _, macro in macros
              if overlaps(box, [macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo])]
    report.item("halos", not inside, f"{len(inside)} cells inside a macro or its {halo:.0f} um halo")
    report.item("blockages", len(design.blockages) >= 6, f"{len(design.blockages)} soft placement blockages in the channels")
    in_blockages = [name for name, box in cells if any(overlaps(box, blockage) for blockage in design.blockages)]
    share = len(in_blockages) / max(len(cells), 1)
    report.item("blocked_channels", share <= 0.005, f"{len(in_blockages)} cells ({100 * share:.2f}%) inside soft blockages")

    # read registers at their dout0 pins
    distances = []
    for name, part in design.components.items():
        if not re.fullmatch(r"u_capture\.u_[uy]bank\d\.u_macro", name):
            continue
        for net, members in design.nets.items():
            if (name, "dout0") not in [(member[0], member[1].split("[")[0]) for member in members]:
                continue
            registers = [member[0] for member in members if member[0] != name]
            for register in registers:
                if register in design.components and design.components[register]["at"]:
                    here = centre(library.box(design.components[register]))
                    macro = library.box(part)
                    edge_y = min(abs(here[1] - macro[1]), abs(here[1] - macro[3]))
                    distances.append(edge_y)
    worst = max(distances, default=-1)
    report.item("read_registers", bool(distances) and worst <= 150,
                f"{len(distances)} dout0 registers, the farthest {worst:.1f} um from its macro's face")


def check_pins(design, library, settings, report):
    width = design.die[2]
    height = design.die[3]
    signals = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    unplaced = [name for name, pin in signals.items() if pin["at"] is None]
    report.item("pins_placed", not unplaced, f"{len(unplaced)} of {len(signals)} ports without a pin")

    def side(name):
        x, y = signals[name]["at"]
        return min((("west", x), ("east", width - x), ("south", y), ("north", height - y)), key=lambda item: item[1])[0]

    def lowest(column):
        name = bank(design, column, 3)
        return library.box(design.components[name])[1] if name and design.components[name]["at"] else 0

    groups = {
        "modem": ("north", lambda name: name.startswith("modem_") or name in ("core_clk", "core_rst_n"),
                  lambda x, y: width / 3 <= x <= 2 * width / 3),
        "dac": ("south", lambda name: name.startswith("dac_"), lambda x, y: x < width / 2),
        "feedback": ("south", lambda name: name.startswith("fb_"), lambda x, y: x > width / 2),
        "apb": ("west", lambda name: name.startswith("apb_") or name == "irq", lambda x, y: y < lowest("u")),
        "test": ("east", lambda name: name.startswith("scan_") or name == "test_mode", lambda x, y: y < lowest("y")),
    }
    for group, (edge, member, where) in groups.items():
        names = [name for name in signals if member(name) and signals[name]["at"]]
        wrong = [name for name in names if side(name) != edge or not where(*signals[name]["at"])]
        report.item(f"pins_{group}", bool(names) and not wrong, f"{len(names)} pins, {len(wrong)} off the {edge} edge or out of place")
    for clock, bus, middle in (("dac_clk_o", "dac_data_o", 13), ("fb_clk_i", "fb_data_i", 11)):
        try:
            xs = [signals[f"{bus}[{middle}]"]["at"][0], signals[clock]["at"][0], signals[f"{bus}[{middle + 1}]"]["at"][0]]
            report.item(f"pins_{clock}", xs[0] < xs[1] < xs[2], f"between {bus}[{middle}] and {bus}[{middle + 1}]")
        except (KeyError, TypeError):
            report.item(f"pins_{clock}", False, "pins missing")


def check_layers(design, settings, report):
    top = settings["SIGNAL_LAYERS"].split("-")[1]
    allowed = set(LAYERS[:LAYERS.index(top) + 1])
    pins = [name for name, pin in design.pins.items() if not pin["special"] and not pin["layers"] <= allowed]
    wires = [name for name, layers in design.net_layers.items() if not layers <= allowed]
    report.item("signal_layers", top == "met4" and not pins and not wires,
                f"signals on {settings['SIGNAL_LAYERS']}; {len(pins)} pins and {len(wires)} nets above {top}")
    supply = design.special_layers | {layer for pin in design.pins.values() if pin["special"] for layer in pin["layers"]}
    report.item("supply_layers", supply <= {"met1", "met4", "met5"} and "met5" in supply, f"supply on {' '.join(sorted(supply))}")


def check_chains(design, library, settings, report):
    by_net = {}
    pins_of = collections.defaultdict(dict)
    drivers = {}
    for net, members in design.nets.items():
        for component, pin in members:
            if component == "PIN":
                continue
            pins_of[component][pin] = net
            master = design.components.get(component, {}).get("master")
            if library.directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (component, pin)
        by_net[net] = members

    roots = {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        found = "port"
        if net in drivers and depth < 64:
            component, _ = drivers[net]
            master = design.components[component]["master"]
            tree = re.match(r"u_(\w+)_clk_mux\.", component)
            kind = TREE_CELLS.search(master)
            if tree:
                found = tree.group(1)
            elif kind:
                found = root(pins_of[component].get("CLK" if "clkp" in kind.group(1) else "A"), depth + 1)
            else:
                found = f"unknown {master}"
        roots[net] = found
        return found

    flops = {name for name, part in design.components.items() if part["master"].startswith("sky130_fd_sc_hd__sdf")}

    # the scan inputs that a net reaches, through the buffers and inverters of repair and
    # the gate at each scan output
    def reached(net, depth=0):
        found = []
        for component, pin in by_net.get(net, []):
            if component == "PIN":
                found.append((component, pin))
                continue
            master = design.components[component]["master"]
            if component in flops and pin == "SCD" or master.startswith("sky130_fd_sc_hd__dl") and pin == "D":
                found.append((component, pin))
            elif re.search(r"__(buf|clkbuf|inv|clkinv|and2)_", master) and pin == "A" and depth < 16:
                out = pins_of[component].get("X", pins_of[component].get("Y"))
                found += reached(out, depth + 1)
        return found

    seen = set()
    count = int(settings["SCAN_CHAINS"])
    lengths = []
    faults = []
    for chain in range(count):
        net = f"scan_in[{chain}]"
        members = []
        previous = None
        for _ in range(len(design.components)):
            sinks = reached(net)
            step = [sink for sink in sinks if sink[0] != "PIN"]
            if len(step) > 1:
                faults.append(f"chain {chain} forks after {previous[0] if previous else net}")
            if not step:
                if ("PIN", f"scan_out[{chain}]") not in sinks:
                    faults.append(f"chain {chain} does not reach scan_out[{chain}]")
                break
            component = step[0][0]
            if component in flops:
                tree = root(pins_of[component].get("CLK"))
                if previous and previous[1] != tree and not previous[2]:
                    faults.append(f"chain {chain} passes from {previous[1]} to {tree} at {component} without a lockup latch")
                if component in seen:
                    faults.append(f"{component} sits in two chains")
                    break
                seen.add(component)
                members.append(component)
                previous = (component, tree, False)
            else:
                previous = (component, previous[1] if previous else None, True)
            net = pins_of[component].get("Q")
        sync = re.match(r"(.*u_sync_[^.]*)\.", members[-1]) if members else None
        if sync and any(component.startswith(sync.group(1) + ".") and pin == "D"
                        for component, pin in by_net.get(pins_of[members[-1]].get("Q"), [])):
            faults.append(f"chain {chain} ends on the first stage of a synchronizer, {members[-1]}")
        lengths.append(len(members))
    missing = len(flops - seen)
    report.item("scan_chains", not faults and not missing and len(lengths) == count and max(lengths) - min(lengths) <= max(lengths) * 0.02,
                f"{count} chains of {min(lengths)} to {max(lengths)} flops, {missing} of {len(flops)} flops left out"
                + (f"; {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else "") if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the floorplan was sized from")
    parser.add_argument("--floorplan-report", required=True)
    args = parser.parse_args()

    settings = flow_area.read_config(args.config)
    design = Design(args.def_file)
    library = Library(args.lef)
    report = Report()
    check_utilization(design, library, settings, args.netlist, args.floorplan_report, report)
    check_macros(design, library, settings, report)
    check_keepouts(design, library, settings, report)
    check_pins(design, library, settings, report)
    check_layers(design, settings, report)
    check_chains(design, library, settings, report)
    print(f"floorplan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
