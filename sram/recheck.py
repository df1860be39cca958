#!/usr/bin/env python3
"""Simulates the committed SRAM timing views again in ngspice, at one corner."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "sram_views.limits.toml"
MODELS = "sky130A/libs.tech/combined/sky130.lib.spice"

ARC_PCT = 5.0
ARC_PS = 2.0


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attrs.get(name, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return TOKEN.findall(text)


def parse_liberty(path):
    tokens = tokenize(Path(path).read_text())
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            words = []
            while position < len(tokens) and tokens[position] not in (";", "}"):
                words.append(unquote(tokens[position]))
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attrs[name] = " ".join(words)
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
        position += 1
        args = [""]
        while tokens[position] != ")":
            if tokens[position] == ",":
                args.append("")
            else:
                args[-1] += unquote(tokens[position])
            position += 1
        position += 1
        args = [arg for arg in args if arg]
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attrs.setdefault(name, args)

    top = Group("file", [])
    while position < len(tokens):
        statement(top)
    return top.find("library")[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_values(group):
    values = group.get("values")
    rows = values if isinstance(values, list) else [values]
    return [numbers(row) for row in rows]


def unit_scale(text, base):
    match = re.match(r"\s*([0-9.]+)\s*([a-zA-Z]+)", text)
    prefixes = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    number, unit = float(match.group(1)), match.group(2)
    return number * prefixes[unit[: -len(base)].lower()]


class Library:
    def __init__(self, path):
        self.path = Path(path)
        self.root = parse_liberty(path)
        self.time = unit_scale(self.root.get("time_unit", "1ns"), "s")
        load = self.root.get("capacitive_load_unit", ["1", "pf"])
        self.cap = float(load[0]) * {"ff": 1e-15, "pf": 1e-12}[load[1].lower()]
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for group in self.root.find(kind):
                self.templates[group.args[0]] = group
        self.thresholds = {
            key: float(self.root.get(key, default)) for key, default in (
                ("input_threshold_pct_rise", 50), ("input_threshold_pct_fall", 50),
                ("output_threshold_pct_rise", 50), ("output_threshold_pct_fall", 50),
                ("slew_lower_threshold_pct_rise", 20), ("slew_upper_threshold_pct_rise", 80),
                ("slew_lower_threshold_pct_fall", 20), ("slew_upper_threshold_pct_fall", 80))}
        self.derate = float(self.root.get("slew_derate_from_library", 1.0))

    def cells(self):
        return {cell.args[0]: cell for cell in self.root.find("cell")}

    def ramp(self, slew, edge):
        """Full 0 to 100% time of a straight ramp that has the given library slew."""
        lower = self.thresholds[f"slew_lower_threshold_pct_{edge}"]
        upper = self.thresholds[f"slew_upper_threshold_pct_{edge}"]
        return slew * self.time * self.derate / ((upper - lower) / 100.0)

    def axes(self, table):
        template = self.templates.get(table.args[0]) if table.args else None
        axes = []
        for number in (1, 2, 3):
            index = table.get(f"index_{number}") or (template and template.get(f"index_{number}"))
            variable = template and template.get(f"variable_{number}")
            if index is None or variable is None:
                break
            axes.append((variable, numbers(index if isinstance(index, str) else index[0])))
        return axes

    def point(self, table):
        """The middle grid point of a table, by variable name."""
        return {variable: index[len(index) // 2] for variable, index in self.axes(table)}

    def value(self, table, point):
        """The table's entry at a grid point, or None where the point is off its grid."""
        places = []
        for variable, index in self.axes(table):
            if variable not in point:
                return None
            near = [number for number, value in enumerate(index) if abs(value - point[variable]) <= 1e-9]
            if not near:
                return None
            places.append(near[0])
        values = table_values(table)
        if not places:
            return values[0][0]
        if len(places) == 1:
            return values[0][places[0]] if len(values) == 1 else values[places[0]][0]
        return values[places[0]][places[1]]


def bits_of(name, width_of):
    """din0[31:0] or din0[3] or din0 (a bus) into a list of (base, bit)."""
    match = re.match(r"(\w+)\[(\d+)(?::(\d+))?\]$", name)
    if match:
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
        step = -1 if high >= low else 1
        return [(match.group(1), bit) for bit in range(high, low + step, step)]
    if name in width_of:
        return [(name, bit) for bit in range(width_of[name])]
    return [(name, None)]


# arcs of one cell

Row = collections.namedtuple("Row", "arc liberty point simulated verdict note")


class Arc:
    def __init__(self, cell, name, pins, related, kind, table, edge, timing_type, library, group):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.related = related
        self.kind = kind
        self.edge = edge
        self.timing_type = timing_type
        self.library = library
        self.point = library.point(group)
        self.value = library.value(group, self.point)
        self.table = table

    def label(self):
        return self.name

    def at(self, point):
        """The arc's entry at another arc's point, where both lie on the same grid."""
        return self.library.value(self.table, {**self.point, **point})


def collect_arcs(library, cell_name, cell):
    widths = {}
    for kind in ("type",):
        for group in library.root.find(kind) + cell.find(kind):
            widths[group.args[0]] = int(group.get("bit_width"))
    arcs = []

    def visit(holder, name, bus_type):
        pins = bits_of(name, {name: widths[bus_type]} if bus_type else {})
        for timing in holder.find("timing"):
            related = timing.get("related_pin")
            timing_type = timing.get("timing_type", "combinational")
            for table in timing.groups:
                kind = table.kind
                edge = "rise" if kind in ("cell_rise", "rise_transition", "rise_constraint") else "fall"
                arcs.append(Arc(cell_name, name, pins, related, kind, table, edge, timing_type, library, table))

    for bus in cell.find("bus"):
        bus_type = bus.get("bus_type")
        visit(bus, bus.args[0], bus_type)
        for pin in bus.find("pin"):
            visit(pin, pin.args[0], None)
    for pin in cell.find("pin"):
        visit(pin, pin.args[0], None)
    return arcs


# stimulus

class Wave:
    """A piecewise-linear source: start level and ramps centred on their threshold crossing."""

    def __init__(self, level):
        self.level = level
        self.events = []

    def move(self, time, level, ramp, threshold=0.5):
        if level != self.current():
            self.events.append((time, level, ramp, threshold))

    def current(self):
        return self.events[-1][1] if self.events else self.level

    def pwl(self, vdd):
        points = [(0.0, self.level * vdd)]
        previous = self.level
        for time, level, ramp, threshold in sorted(self.events):
            share = threshold if level > previous else 1.0 - threshold
            start = max(time - share * ramp, points[-1][0] + 1e-13)
            points.append((start, previous * vdd))
            points.append((start + ramp, level * vdd))
            previous = level
        return " ".join(f"{time:.6e} {value:.4f}" for time, value in points)


class Program:
    """Clock cycles of the macro, with a model of the memory that gives each read its word."""

    def __init__(self, macro, library):
        self.macro = macro
        self.library = library
        self.time = 2e-9
        self.waves = {}
        self.memory = {}
        self.reads = []
        self.last = {}
        for base, width in macro.buses.items():
            if not base.startswith("dout"):
                for bit in range(width):
                    self.waves[f"{base}_{bit}"] = Wave(0)
        for name in macro.scalars:
            self.waves[name] = Wave(1 if name.startswith(("csb", "web")) else 0)

    def set(self, base, value, time, ramp):
        if base in self.macro.buses:
            for bit in range(self.macro.buses[base]):
                self.waves[f"{base}_{bit}"].move(time, (value >> bit) & 1, ramp)
        else:
            self.waves[base].move(time, value, ramp)

    def threshold(self, edge):
        return self.library.thresholds[f"input_threshold_pct_{edge}"] / 100.0

    def levels(self, port, op, address, data, mask):
        full = (1 << self.macro.mask_bits) - 1
        levels = {f"csb{port}": 0 if op in ("read", "write") else 1, f"addr{port}": address}
        if port == 0:
            levels.update({"web0": 0 if op == "write" else 1, "din0": data,
                           "wmask0": full if mask is None else mask})
        return levels

    def cycle(self, high, low, port=0, op="idle", address=0, data=0, mask=None, clock_ramp=None,
              levels=None, changes=(), intended=None):
        """One cycle of one port; changes move a pin at an offset from the rising edge."""
        ramp = self.library.ramp(0.01, "rise")
        clock_ramp = clock_ramp or ramp
        settle = self.time - 0.3 * min(high, low)
        for other in self.macro.ports:
            if other != port:
                self.set(f"csb{other}", 1, settle, ramp)
        for pin, value in (levels or self.levels(port, op, address, data, mask)).items():
            if pin in self.waves or pin in self.macro.buses:
                self.set(pin, value, settle, ramp)
        rise = self.time
        fall = rise + high
        for pin, offset, before, after, pin_ramp in changes:
            self.set(pin, after, rise + offset, pin_ramp)
        clock = self.waves[f"clk{port}"]
        clock.move(rise, 1, clock_ramp, self.threshold("rise"))
        clock.move(fall, 0, clock_ramp, self.threshold("fall"))
        self.time = fall + low
        effect = intended or {"op": op, "address": address, "data": data, "mask": mask}
        if effect["op"] == "write":
            self.store(effect["address"], effect["data"], effect.get("mask"))
        if effect["op"] == "read":
            self.last[port] = (effect["address"], self.memory.get(effect["address"]))
            self.reads.append((port, *self.last[port], rise, self.time))
        if effect["op"] == "hold":
            self.reads.append((port, *self.last.get(port, (0, None)), rise, self.time))
        return rise, fall, self.time

    def store(self, address, data, mask):
        full = (1 << self.macro.mask_bits) - 1
        mask = full if mask is None else mask
        old = self.memory.get(address)
        word = 0
        for byte in range(self.macro.mask_bits):
            lane = ((1 << self.macro.byte) - 1) << (byte * self.macro.byte)
            if (mask >> byte) & 1:
                word |= data & lane
            elif old is None:
                self.memory.pop(address, None)
                return
            else:
                word |= old & lane
        self.memory[address] = word

    def preset(self, high, low, words):
        for address, word in words.items():
            if self.memory.get(address) != word:
                self.cycle(high, low, op="write", address=address, data=word)


# macro ports and decks

class Macro:
    def __init__(self, name, netlist):
        self.name = name
        self.netlist = Path(netlist)
        self.order = self.subckt_ports()
        self.buses = {}
        self.scalars = []
        for port in self.order:
            match = re.match(r"(\w+)\[(\d+)\]$", port)
            if match:
                self.buses[match.group(1)] = max(self.buses.get(match.group(1), 0), int(match.group(2)) + 1)
            elif port.lower() not in ("vccd1", "vssd1"):
                self.scalars.append(port)
        self.ports = sorted({int(name[-1]) for name in self.scalars if name.startswith("clk")})
        self.words = 1 << self.buses["addr0"]
        self.mask_bits = self.buses.get("wmask0", 1)
        self.byte = self.buses["din0"] // self.mask_bits
        self.ones = (1 << self.buses["din0"]) - 1

    def subckt_ports(self):
        text = re.sub(r"\n\+", " ", self.netlist.read_text())
        for line in text.splitlines():
            fields = line.split()
            if len(fields) > 1 and fields[0].lower() == ".subckt" and fields[1] == self.name:
                return fields[2:]
        raise ValueError(f"{self.netlist} has no subckt {self.name}")

    def node(self, port):
        return re.sub(r"\[(\d+)\]$", r"_\1", port)


def write_deck(folder, macro, program, corner, loads, passes, probes):
    """passes: (end time, largest step, waveform file) of each transient run of the deck."""
    folder.mkdir(parents=True, exist_ok=True)
    vdd = corner["vdd"]
    lines = [f"* {macro.name} recheck at {corner['name']}",
             f'.lib "{os.environ["PDK_ROOT"]}/{MODELS}" {corner["process"]}',
             f'.include "{macro.netlist.resolve()}"',
             f".temp {corner['temp']}",
             ".options klu method=gear reltol=1e-3 noinit",
             "xdut " + " ".join(macro.node(port) for port in macro.order) + f" {macro.name}",
             f"vvccd1 vccd1 0 {vdd}",
             "vvssd1 vssd1 0 0"]
    for node, wave in program.waves.items():
        lines.append(f"v{node} {node} 0 pwl({wave.pwl(vdd)})")
    for node, farad in loads.items():
        lines.append(f"c{node} {node} 0 {farad:.6e}")
    lines += [".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=8"]
    for end, tmax, name in passes:
        lines += [f"tran {tmax / 4:.3e} {end:.6e} 0 {tmax:.3e}",
                  f"wrdata {name} " + " ".join(f"v({probe})" for probe in probes),
                  "destroy all"]
    lines += ["quit", ".endc", ".end"]
    (folder / "deck.sp").write_text("\n".join(lines) + "\n")
    # sky130's models need ngspice's hsa compatibility mode; one thread keeps runs repeatable
    (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")


def run_deck(folder, timeout, files):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    for name in files:
        (folder / name).unlink(missing_ok=True)
    try:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True,
                                text=True, errors="replace", timeout=timeout, env=environment)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = str(expired.stdout or ""), None
    # ngspice's batch progress lines carry nothing worth keeping
    output = re.sub(r"Reference value : +\S+\s*", "", output)
    (folder / "ngspice.log").write_text(output)
    if code is None:
        return f"ngspice timed out after {timeout} s"
    if code != 0:
        return f"ngspice exited with {code}"
    for line in output.splitlines():
        if re.search(r"^error|error:|timestep too small|singular matrix|simulation\(s\) aborted", line, re.I):
            return f"ngspice: {line.strip()[:80]}"
    for name in files:
        if not (folder / name).exists() or (folder / name).stat().st_size == 0:
            return f"ngspice wrote no {name}"
    return None


def read_waves(path):
    lines = path.read_text().splitlines()
    header = lines[0].split()
    columns = [[] for _ in header]
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == len(header):
            for column, value in zip(columns, fields):
                column.append(float(value))
    names = [re.sub(r"^v\((.*)\)$", r"\1", name) for name in header]
    return columns[0], dict(zip(names[1:], columns[1:]))


def value_at(time, values, at):
    low, high = 0, len(time) - 1
    while high - low > 1:
        middle = (low + high) // 2
        if time[middle] <= at:
            low = middle
        else:
            high = middle
    span = time[high] - time[low]
    share = (at - time[low]) / span if span > 0 else 0.0
    return values[low] + share * (values[high] - values[low])


def crossing(time, values, level, rising, start, stop):
    for index in range(1, len(time)):
        if time[index] < start:
            continue
        if time[index - 1] > stop:
            break
        before, after = values[index - 1], values[index]
        if (rising and before < level <= after) or (not rising and before > level >= after):
            return time[index - 1] + (level - before) / (after - before) * (time[index] - time[index - 1])
    return None


def word_at(time, waves, macro, port, at, vdd):
    """The word on dout at a time; a bit between 10% and 90% of the supply is undecided."""
    word = 0
    for bit in range(macro.buses[f"dout{port}"]):
        level = value_at(time, waves[f"dout{port}_{bit}"], at)
        if level > 0.9 * vdd:
            word |= 1 << bit
        elif level >= 0.1 * vdd:
            return None, f"dout{port}[{bit}] at {level:.2f} V"
    return word, None


def check_reads(time, waves, macro, program, vdd, numbers):
    problems = []
    for number in sorted(numbers):
        port, address, expected, start, end = program.reads[number]
        word, undecided = word_at(time, waves, macro, port, end - 0.02 * (end - start), vdd)
        if expected is None:
            problems.append(f"read of {address:#x} has no known word")
        elif word is None:
            problems.append(f"read of {address:#x}: {undecided}")
        elif word != expected:
            problems.append(f"read of {address:#x} gave {word:#x}, not {expected:#x}")
    return problems


# benches

def addresses(macro):
    """Word 0 and the last word, which lie in the first and last row that the reduced array keeps."""
    return 0, macro.words - 1


def delay_bench(program, macro, library, arcs, high, low):
    """Write zeros and ones, then read them in turn at each port that has delay arcs."""
    point = arcs[0].point
    clock_ramp = library.ramp(point.get("input_net_transition", 0.01), "rise")
    low_address, high_address = addresses(macro)
    program.cycle(high, low, op="write", address=low_address, data=0)
    program.cycle(high, low, op="write", address=high_address, data=macro.ones)
    marks = {}
    for port in macro.ports:
        if any(arc.related == f"clk{port}" for arc in arcs):
            program.cycle(high, low, port=port, op="read", address=low_address, clock_ramp=clock_ramp)
            marks[(port, "rise")] = program.cycle(high, low, port=port, op="read", address=high_address,
                                                  clock_ramp=clock_ramp)
            marks[(port, "fall")] = program.cycle(high, low, port=port, op="read", address=low_address,
                                                  clock_ramp=clock_ramp)
    return marks


def judge_delays(time, waves, macro, library, arcs, marks, vdd):
    rows = []
    point = arcs[0].point
    for arc in arcs:
        expected = arc.at(point)
        if expected is None:
            rows.append(Row(arc, None, point, None, "FAIL", "its table has another grid than the bench's point"))
            continue
        port = int(arc.related[-1])
        rise, fall, end = marks[(port, arc.edge)]
        rising_clock = arc.timing_type != "falling_edge"
        edge = "rise" if rising_clock else "fall"
        clock = crossing(time, waves[f"clk{port}"], library.thresholds[f"input_threshold_pct_{edge}"] / 100 * vdd,
                         rising_clock, rise - 0.2e-9, end)
        rising = arc.edge == "rise"
        middle_level = library.thresholds[f"output_threshold_pct_{arc.edge}"] / 100 * vdd
        lower = library.thresholds[f"slew_lower_threshold_pct_{arc.edge}"] / 100 * vdd
        upper = library.thresholds[f"slew_upper_threshold_pct_{arc.edge}"] / 100 * vdd
        first, second = (lower, upper) if rising else (upper, lower)
        worst, where, problem = None, None, None
        for base, bit in arc.pins:
            trace = waves[f"{base}_{bit}"]
            middle = crossing(time, trace, middle_level, rising, rise, end)
            if clock is None or middle is None:
                problem = f"{base}[{bit}] does not {arc.edge} in its read cycle"
                break
            if arc.kind.startswith("cell_"):
                value = (middle - clock) / library.time
            else:
                start = crossing(time, trace, first, rising, rise, middle)
                stop = crossing(time, trace, second, rising, middle, end)
                if start is None or stop is None:
                    problem = f"{base}[{bit}] has no whole {arc.edge} in its read cycle"
                    break
                value = (stop - start) / library.derate / library.time
            if worst is None or abs(value - expected) > abs(worst - expected):
                worst, where = value, f"{base}[{bit}]"
        if problem:
            rows.append(Row(arc, expected, point, None, "FAIL", problem))
            continue
        allowed = max(ARC_PCT / 100 * abs(worst), ARC_PS * 1e-12 / library.time)
        verdict = "MISS" if abs(worst - expected) > allowed else "PASS"
        rows.append(Row(arc, expected, point, f"{worst:.4f}", verdict, f"worst {where}, allowed {allowed:.4f}"))
    return rows


def lanes(macro, *values):
    """A word with byte lane n set to all ones where values[n] is true."""
    byte = (1 << macro.byte) - 1
    return sum(byte << (lane * macro.byte) for lane, value in enumerate(values) if value)


def constraint_cases(macro):
    """Setup and hold cases: the pins that move, the cycle meant, and the words around it.

    In the write cases each byte lane tests another din or wmask edge. Every failure of a pin
    changes a word that is read back, so that one cycle can serve several arcs.
    """
    low, high = addresses(macro)
    full = (1 << macro.mask_bits) - 1
    pattern = int("01" * (macro.buses["din0"] // 2), 2)
    inverse = pattern ^ macro.ones
    cases = []
    for kind in ("setup", "hold"):
        def taken(pair):
            return pair[1] if kind == "setup" else pair[0]

        def case(moves, preset, meant, reads, port=0, primes=()):
            cases.append({"kind": kind, "port": port, "moves": moves, "preset": preset, "meant": meant,
                          "reads": reads, "primes": primes})

        # lanes 0 to 3: din rises, din falls, wmask rises, wmask falls
        din = (lanes(macro, 0, 1, 1, 1), lanes(macro, 1, 0, 1, 1))
        mask = (0b1011, 0b0111)
        select = (1, 0) if kind == "setup" else (0, 1)
        address = (low, high)
        target = taken(address)
        old = lanes(macro, 0, 1, 0, 0) if kind == "setup" else lanes(macro, 1, 0, 0, 0)
        case({"csb0": select, "web0": select, "addr0": address, "din0": din, "wmask0": mask}, {target: old},
             {"op": "write", "address": target, "data": taken(din), "mask": taken(mask)}, [(0, target)])
        flip = (0, 1) if kind == "setup" else (1, 0)
        case({"csb0": flip}, {low: inverse},
             {"op": "write" if taken(flip) == 0 else "idle", "address": low, "data": pattern, "mask": full},
             [(0, low)])
        case({"web0": flip}, {low: inverse},
             {"op": "write" if taken(flip) == 0 else "read", "address": low, "data": pattern, "mask": full},
             [(0, low)])
        back = (high, low)
        case({"addr0": back}, {low: inverse, high: inverse},
             {"op": "write", "address": taken(back), "data": pattern, "mask": full}, [(0, taken(back))])
        if 1 not in macro.ports:
            continue
        # port 1 reads: a primed dout1 shows a read that did not happen, and an idle cycle holds dout1
        words = {low: pattern, high: inverse}
        target = taken(address)
        case({"csb1": select, "addr1": address}, words, {"op": "read", "address": target}, [],
             port=1, primes=[low + high - target])
        case({"addr1": back}, words, {"op": "read", "address": taken(back)}, [], port=1)
        case({"csb1": flip}, words, {"op": "hold" if taken(flip) else "read", "address": high}, [],
             port=1, primes=[low])
    return cases


def constraint_bench(program, macro, library, arcs, high, low):
    lookup = {}
    for arc in arcs:
        kind = "setup" if arc.timing_type.startswith("setup") else "hold"
        for base, bit in arc.pins:
            lookup.setdefault((kind, base, bit, arc.edge), arc)
    related = arcs[0].point.get("related_pin_transition", 0.01)
    tests = []
    covered = set()
    for case in constraint_cases(macro):
        kind, port, meant = case["kind"], case["port"], case["meant"]
        levels = program.levels(port, "write" if port == 0 else "read", meant["address"], meant.get("data", 0),
                                meant.get("mask"))
        changes = []
        used = {}
        for pin, (before, after) in case["moves"].items():
            levels[pin] = before
            bus = pin in macro.buses
            for bit in range(macro.buses.get(pin, 1)):
                was, will = (before >> bit) & 1, (after >> bit) & 1
                edge = "rise" if will else "fall"
                arc = lookup.get((kind, pin, bit if bus else None, edge))
                if was == will or arc is None:
                    continue
                point = {**arc.point, "related_pin_transition": related}
                value = arc.at(point)
                used[id(arc)] = (arc, value, point)
                if value is None:
                    continue
                offset = (-value if kind == "setup" else value) * library.time
                ramp = library.ramp(point.get("constrained_pin_transition", 0.01), edge)
                changes.append((f"{pin}_{bit}" if bus else pin, offset, was, will, ramp))
        if not used:
            continue
        covered.update(used)
        program.preset(high, low, case["preset"])
        for address in case["primes"]:
            program.cycle(high, low, port=port, op="read", address=address)
        first = len(program.reads)
        program.cycle(high, low, port=port, clock_ramp=library.ramp(related, "rise"), levels=levels,
                      changes=changes, intended=meant)
        for read_port, address in case["reads"]:
            program.cycle(high, low, port=read_port, op="read", address=address)
        tests.append((list(used.values()), range(first, len(program.reads))))
    missing = [arc for arc in arcs if id(arc) not in covered]
    return tests, missing


def clock_bench(program, macro, library, arcs, high, low):
    """Pulse widths and minimum periods: a write and a read at the stated value, each storing the
    complement of the word before, so that a write or read that fails shows."""
    address = addresses(macro)[1]
    pattern = int("01" * (macro.buses["din0"] // 2), 2)
    tests = []
    missing = []
    done = {}
    for arc in arcs:
        value = arc.value * library.time
        port = int(arc.related[-1]) if arc.related else 0
        # the clock's edges as the view states them (a table's point), else nearly a step
        ramp = library.ramp(arc.point.get("related_pin_transition", 0.01), "rise")
        if arc.timing_type == "min_pulse_width":
            timing = (value, low) if arc.edge == "rise" else (high, value)
        elif arc.timing_type == "minimum_period":
            timing = (value / 2, value / 2)
        else:
            missing.append(arc)
            continue
        if (port, timing, ramp) in done:
            done[(port, timing, ramp)].append((arc, arc.value, {}))
            continue
        done[(port, timing, ramp)] = [(arc, arc.value, {})]
        word = program.memory.get(address)
        word = pattern if word is None or word != pattern else pattern ^ macro.ones
        first = len(program.reads)
        program.cycle(*(timing if port == 0 else (high, low)), op="write", address=address, data=word,
                      clock_ramp=ramp)
        program.cycle(*timing, port=port, op="read", address=address, clock_ramp=ramp)
        tests.append((done[(port, timing, ramp)], range(first, len(program.reads))))
    return tests, missing


def relaxed_cycle(library, arcs):
    """High and low time of the cycles around the tested ones, a quarter above what the view asks."""
    def largest(test):
        return max([arc.value for arc in arcs if test(arc)], default=0.0) * library.time
    period = largest(lambda arc: arc.timing_type == "minimum_period")
    high = largest(lambda arc: arc.timing_type == "min_pulse_width" and arc.edge == "rise")
    low = largest(lambda arc: arc.timing_type == "min_pulse_width" and arc.edge == "fall")
    read = largest(lambda arc: arc.kind.startswith("cell_")) + largest(lambda arc: arc.kind.endswith("_transition"))
    return 1.25 * max(high, period / 2, 1e-9), 1.25 * max(low, period / 2, read, 1e-9)


# one corner

def load_corner(name):
    limits = tomllib.loads(LIMITS.read_text())
    for corner in limits["corner"]:
        if corner["name"] == name:
            return corner
    raise SystemExit(f"corner {name} is not in {LIMITS.relative_to(ROOT)}")


def simulate(macro, library, groups, corner, arguments):
    """One deck for a macro: the delay bench, then the constraint cases, then the clock cases."""
    folder = Path(arguments.out) / corner["name"] / macro.name
    vdd = corner["vdd"]
    every = [arc for arcs in groups.values() for arc in arcs]
    high, low = relaxed_cycle(library, every)
    if arguments.period:
        high = low = arguments.period / 2
    program = Program(macro, library)
    marks = delay_bench(program, macro, library, groups["delays"], high, low) if groups["delays"] else {}
    delay_reads = range(len(program.reads))
    delay_end = program.time
    tests, missing = [], []
    for group, bench in (("constraints", constraint_bench), ("clock", clock_bench)):
        if groups[group]:
            found, left = bench(program, macro, library, groups[group], high, low)
            tests += found
            missing += left
    program.cycle(high, low)
    point = groups["delays"][0].point if groups["delays"] else {}
    load = point.get("total_output_net_capacitance", 0.0) * library.cap
    loads = {f"dout{port}_{bit}": load for port in macro.ports for bit in range(macro.buses[f"dout{port}"])}
    probes = [f"clk{port}" for port in macro.ports] + list(loads) + (arguments.probe or [])
    # the delay bench runs again alone with a finer step, since slews of a few hundred ps need it
    passes = [(program.time, arguments.tmax, "waves.txt")] if tests else []
    if groups["delays"]:
        passes.insert(0, (delay_end, arguments.tmax_delays, "delays.txt"))
    write_deck(folder, macro, program, corner, loads, passes, probes)

    rows = [Row(arc, arc.value, arc.point, None, "FAIL", f"no bench for {arc.timing_type} of {arc.label()}")
            for arc in missing]
    judged = [arc for arc in every if arc not in missing]
    error = run_deck(folder, arguments.timeout, [name for _, _, name in passes])
    if error:
        return rows + [Row(arc, arc.value, arc.point, None, "FAIL", f"{error}, see {folder}/ngspice.log")
                       for arc in judged]
    if groups["delays"]:
        time, waves = read_waves(folder / "delays.txt")
        faults = check_reads(time, waves, macro, program, vdd, delay_reads)
        if faults:
            rows += [Row(arc, arc.value, arc.point, None, "FAIL", "; ".join(faults[:2])) for arc in groups["delays"]]
        else:
            rows += judge_delays(time, waves, macro, library, groups["delays"], marks, vdd)
    if tests:
        time, waves = read_waves(folder / "waves.txt")
    for case, reads in tests:
        faults = check_reads(time, waves, macro, program, vdd, reads)
        together = ", ".join(sorted({f"{arc.label()} {arc.edge}" for arc, _, _ in case}))
        note = "; ".join(faults[:2]) if faults else f"one cycle with {together}"
        for arc, value, point in case:
            if value is None:
                rows.append(Row(arc, None, point, None, "FAIL", "its table has no entry at the case's clock slew"))
            else:
                rows.append(Row(arc, value, point, "fails" if faults else "works", "MISS" if faults else "PASS", note))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, help="a corner of the locked limits")
    parser.add_argument("--views", default="sram/lib", help="folder of MACRO_CORNER.lib")
    parser.add_argument("--netlists", default="build/sram/reduced", help="folder of MACRO.sp")
    parser.add_argument("--out", default="build/sram/recheck")
    parser.add_argument("--cell", action="append", help="only this macro (repeatable)")
    parser.add_argument("--only", action="append", choices=("delays", "constraints", "clock"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one ngspice run")
    parser.add_argument("--tmax", type=float, default=50e-12, help="largest time step of the whole deck")
    parser.add_argument("--tmax-delays", type=float, default=10e-12, help="largest time step of the delay bench")
    parser.add_argument("--probe", action="append", help="another node to write out, for debugging")
    parser.add_argument("--period", type=float, help="clock period of the relaxed cycles, in seconds")
    arguments = parser.parse_args()

    corner = load_corner(arguments.corner)
    views = sorted(Path(arguments.views).glob(f"*_{corner['name']}.lib"))
    chosen = arguments.only or ["delays", "constraints", "clock"]
    jobs = []
    unknown = []
    for view in views:
        library = Library(view)
        for name, cell in library.cells().items():
            if arguments.cell and name not in arguments.cell:
                continue
            arcs = collect_arcs(library, name, cell)
            groups = {
                "delays": [arc for arc in arcs if arc.kind.startswith("cell_") or arc.kind.endswith("_transition")],
                "constraints": [arc for arc in arcs if arc.timing_type.startswith(("setup", "hold"))],
                "clock": [arc for arc in arcs if arc.timing_type in ("min_pulse_width", "minimum_period")],
            }
            known = {id(arc) for group in groups.values() for arc in group}
            unknown += [Row(arc, arc.value, arc.point, None, "FAIL", f"no bench for {arc.timing_type} {arc.kind}")
                        for arc in arcs if id(arc) not in known]
            groups = {group: arcs if group in chosen else [] for group, arcs in groups.items()}
            netlist = Path(arguments.netlists) / f"{name}.sp"
            if not netlist.exists():
                print(f"FAIL  {netlist} is missing (make sram-reduced)")
                return 1
            macro = Macro(name, netlist)
            jobs.append((macro, library, groups))
    if not jobs:
        print(f"FAIL  no cell of corner {corner['name']} found in {arguments.views}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = pool.map(lambda job: simulate(*job, corner, arguments), jobs)
        results = unknown + [row for rows in runs for row in rows]

    print(f"{'cell':34} {'pin':11} {'related':7} {'arc':32} {'point':30} {'liberty':>8} {'ngspice':>8}  verdict")
    for row in results:
        arc = row.arc
        point = " ".join(f"{key.split('_')[0]}={value:g}" for key, value in row.point.items()) or "-"
        liberty = "-" if row.liberty is None else f"{row.liberty:.4f}"
        print(f"{arc.cell:34} {arc.label():11} {arc.related or '-':7} {arc.timing_type + '/' + arc.kind:32} "
              f"{point:30} {liberty:>8} {row.simulated or '-':>8}  {row.verdict}  {row.note}".rstrip())
    missed = sum(row.verdict != "PASS" for row in results)
    print(f"recheck {corner['name']}: {len(results) - missed} of {len(results)} arcs passed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
