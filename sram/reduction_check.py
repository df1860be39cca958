#!/usr/bin/env python3
"""Clock-to-read-data delay and address setup of an SRAM netlist, and the bound
that a reduced netlist must keep against the kit's full netlist."""

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import string
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TEMPLATE = HERE / "reduction" / "bench.sp"

# the specification of the reduction
DELAY_BOUND = 0.02
SETUP_BOUND = 10e-12

CORNER = "ss"
SUPPLY = 1.60
TEMP = 100
CLOCK_SLEW = 0.2e-9
LOAD = 10e-15
PERIOD = 10e-9
TAIL = 5e-9
SETUP_STEP = 5e-12
SETUP_BRACKET = (-0.2e-9, 0.6e-9)
PRESET_END = 0.3e-9

MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": {"rows": 128, "words_per_row": 4, "address_bits": 9},
    "sky130_sram_1kbyte_1rw1r_32x256_8": {"rows": 128, "words_per_row": 2, "address_bits": 8},
}

WORD_BITS = 32
WORD_A = 0x55555555
WORD_B = 0xAAAAAAAA
BIT_CELL = "sky130_fd_bd_sram__openram_dp_cell"
FLOP = "sky130_fd_bd_sram__openram_dff"


class CheckError(Exception):
    pass


def kit_netlist(macro):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return Path(root) / "sky130A/libs.ref/sky130_sram_macros/spice" / f"{macro}.spice"


def model_library():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return Path(root) / "sky130A/libs.tech/combined/sky130.lib.spice"


# latch devices

LATCH_DEVICES = ("sky130_fd_pr__special_nfet_latch", "sky130_fd_pr__special_pfet_latch")
MISMATCH_TERM = "+MC_MM_SWITCH*AGAUSS(0,1.0,1)*("


def kit_device_file(device):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return Path(root) / "sky130A/libs.ref/sky130_fd_pr/spice" / f"{device}.pm3.spice"


def drop_mismatch(line):
    while MISMATCH_TERM in line:
        start = line.index(MISMATCH_TERM)
        depth, end = 0, start + len(MISMATCH_TERM) - 1
        for end in range(end, len(line)):
            depth += {"(": 1, ")": -1}.get(line[end], 0)
            if depth == 0:
                break
        line = line[:start] + line[end + 1:]
    return line


def latch_models(path):
    """The kit declares the bit cell's devices as subckts that hold their own model
    card, and the simulator copies that card for every instance, which made loading
    the full array take hours. Write the cards once, at top level, with the mismatch
    terms removed, since MC_MM_SWITCH is 0 outside Monte Carlo."""
    section = re.search(rf"^\.lib {CORNER}\n(.*?)^\.endl", model_library().read_text(), re.M | re.S)
    if not section or not re.search(r"MC_MM_SWITCH\s*=\s*0\b", section.group(1)):
        raise CheckError(f"corner {CORNER} of the model library does not set MC_MM_SWITCH to 0")
    cards = []
    for device in LATCH_DEVICES:
        inside = False
        for line in kit_device_file(device).read_text().splitlines():
            if line.lower().startswith(".model"):
                inside = True
                line = line.replace(f"{device}__model", f"{device}__shared")
            elif line.lower().startswith(".ends") or (inside and not line.startswith(("+", "*")) and line.strip()):
                inside = False
            if inside:
                line = drop_mismatch(line)
                if re.search(r"[{*/(]\s*(l|w|mult)\b", line.split("*")[0] if line.startswith("*") else line):
                    raise CheckError(f"{device}: model card still uses an instance parameter: {line}")
                cards.append(line)
    if sum(1 for line in cards if line.lower().startswith(".model")) < len(LATCH_DEVICES):
        raise CheckError("no model card found for the latch devices")
    Path(path).write_text("\n".join(cards) + "\n")
    return Path(path)


def latch_device(words):
    if len(words) >= 6 and words[0][0] in "xX" and words[5] in LATCH_DEVICES:
        params = {w.split("=")[0].lower() for w in words[6:]}
        extra = [f"{k}=0" for k in ("ad", "as", "pd", "ps", "nrd", "nrs") if k not in params]
        return " ".join([f"m{words[0]}"] + words[1:5] + [f"{words[5]}__shared"] + words[6:] + extra)
    return None


# netlist reading

def spice_lines(path):
    joined = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and joined:
                joined[-1] += " " + line[1:]
            elif line.strip() and not line.startswith("*"):
                joined.append(line)
    return joined


def read_subckts(lines):
    subckts = {}
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"ports": [w for w in words[2:] if "=" not in w], "instances": [], "start": index}
            subckts[words[1]] = current
        elif keyword == ".ends" and current is not None:
            current["end"] = index
            current = None
        elif current is not None and keyword.startswith("x"):
            nets = [w for w in words[1:] if "=" not in w]
            current["instances"].append((index, words[0], nets[:-1], nets[-1]))
    return subckts


def walk(subckts, name):
    for index, instance, nets, cell in subckts[name]["instances"]:
        yield name, index, instance, nets, cell
        if cell in subckts:
            yield from walk(subckts, cell)


def stored_value(macro, row, column):
    spec = MACROS[macro]
    per_row = spec["words_per_row"]
    bit, offset = divmod(column, per_row)
    row_a, offset_a = divmod((1 << spec["address_bits"]) - 1, per_row)
    if (row, offset) == (row_a, offset_a):
        return WORD_A >> bit & 1
    if (row, offset) == (0, 0):
        return WORD_B >> bit & 1
    return 0


def preset_line(pull, node):
    """A current that pulls a latch node to a rail while the preset node is high,
    and is exactly zero once it has fallen."""
    rail = "VDD" if pull == "up" else "GND"
    return f"bpreset_{node} {rail} {node} i=v(preset)*1m*(v({rail})-v({node}))"


def kit_subckt(subckts, name, source):
    """The kit's cell, under its own name or with a prefix such as the macro's."""
    found = [n for n in subckts if n == name or n.endswith("__" + name)]
    if len(found) != 1:
        raise CheckError(f"{source}: {len(found)} subckts named like {name}")
    return found[0]


def prepare_netlist(source, target, macro):
    """Copy a netlist for the bench: latch devices use the shared model cards, every
    bit cell and flop is pulled to a known state while the operating point is found,
    and rows a and b hold their words. Setting the same state with .ic made the
    operating point take hours, because the simulator walks every node for each .ic
    node in every iteration."""
    lines = []
    latches = 0
    for line in spice_lines(source):
        device = latch_device(line.split())
        if device:
            latches += 1
            line = device
        lines.append(line)

    subckts = read_subckts(lines)
    if macro not in subckts:
        raise CheckError(f"{source} has no subckt {macro}")
    bit_cell = kit_subckt(subckts, BIT_CELL, source)
    flop = kit_subckt(subckts, FLOP, source)
    cell_ports = subckts[bit_cell]["ports"]
    uses = {}
    ones = []
    cells = flops = 0
    for parent, index, instance, nets, cell in walk(subckts, macro):
        uses[cell] = uses.get(cell, 0) + 1
        if cell == flop:
            flops += 1
        if cell != bit_cell:
            continue
        ports = dict(zip(cell_ports, nets))
        row = re.fullmatch(r"wl_0_(\d+)", ports["WL0"])
        column = re.fullmatch(r"bl_0_(\d+)", ports["BL0"])
        if not row or not column:
            raise CheckError(f"bit cell {instance} in {parent} has no row or column net")
        row, column = int(row.group(1)), int(column.group(1))
        if row >= MACROS[macro]["rows"]:
            raise CheckError(f"bit cell {instance} sits on row {row}")
        cells += 1
        if stored_value(macro, row, column):
            ones.append((parent, index))
    for parent, _ in ones:
        if uses.get(parent, 0) > 1:
            raise CheckError(f"{parent} holds preset bit cells and is placed {uses[parent]} times")
    if cells == 0 or flops == 0:
        raise CheckError(f"{source}: {cells} bit cells and {flops} flops")

    for parent, index in ones:
        words = lines[index].split()
        words[-1] = f"{bit_cell}_one"
        lines[index] = " ".join(words)
    cell = subckts[bit_cell]
    one = lines[cell["start"]:cell["end"] + 1]
    one[0] = one[0].replace(bit_cell, f"{bit_cell}_one", 1)
    one.insert(-1, preset_line("up", "Q"))
    edits = [(cell["end"], preset_line("up", "Q_bar")), (subckts[flop]["end"], preset_line("down", "ON"))]
    for index, line in sorted(edits, reverse=True):
        lines.insert(index, line)
    lines += one
    Path(target).write_text("\n".join(lines) + "\n")
    return {"latches": latches, "cells": cells, "ones": len(ones), "flops": flops,
            "ports": subckts[macro]["ports"]}


# bench

def port_node(port):
    return re.sub(r"\[(\d+)\]", r"_\1", port).lower()


def pwl(points):
    return " ".join(f"{t:.6g} {v:.6g}" for t, v in points)


def word(values):
    return sum(1 << bit for bit, value in enumerate(values) if value > SUPPLY / 2)


class Bench:
    def __init__(self, macro, netlist, side, run_dir, time_limit):
        self.macro = macro
        self.side = side
        self.run_dir = Path(run_dir)
        self.time_limit = time_limit
        self.ramp = CLOCK_SLEW / 0.8
        self.first_edge = 1e-9
        self.measured_edge = self.first_edge + PERIOD
        self.measured_fall = self.measured_edge + PERIOD / 2
        self.stop = self.measured_fall + TAIL
        self.run_dir.mkdir(parents=True, exist_ok=True)
        self.copy = self.run_dir / f"{macro}.sp"
        self.models = latch_models(self.run_dir / "latch_models.sp")
        self.summary = prepare_netlist(netlist, self.copy, macro)
        self.ports = self.summary["ports"]
        # one thread a run, so that parallel runs repeat and stay within their cores
        (self.run_dir / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")

    def clock(self):
        half = self.ramp / 2
        points = [(0, 0)]
        for rise in (self.first_edge, self.measured_edge):
            fall = rise + PERIOD / 2
            points += [(rise - half, 0), (rise + half, SUPPLY), (fall - half, SUPPLY), (fall + half, 0)]
        return points

    def address(self, change):
        bits = MACROS[self.macro]["address_bits"]
        half = self.ramp / 2
        sources = []
        for bit in range(bits):
            points = [(0, 0), (change - half, 0), (change + half, SUPPLY)]
            sources.append(f"vaddr0_{bit} addr0_{bit} 0 pwl({pwl(points)})")
        return "\n".join(sources)

    def deck(self, name, setup):
        ties0, ties1, loads = [], [], []
        for port in self.ports:
            net = port_node(port)
            if net.startswith(("din0_", "wmask0_")):
                ties0.append(f"v{net} {net} 0 0")
            elif net.startswith("addr1_"):
                ties1.append(f"v{net} {net} 0 0")
            elif net.startswith("dout0_"):
                loads.append(f"c{net} {net} 0 {LOAD:g}")
        threshold = SUPPLY / 2
        before = self.measured_edge - self.ramp
        measures = [
            f".meas tran rise_delay trig v(clk0) val={threshold:g} fall=2 "
            f"targ v(dout0_0) val={threshold:g} rise=1 td={self.measured_edge:.6g}",
            f".meas tran fall_delay trig v(clk0) val={threshold:g} rise=2 "
            f"targ v(dout0_1) val={threshold:g} fall=1 td={self.measured_edge:.6g}",
        ]
        for bit in range(WORD_BITS):
            measures.append(f".meas tran first_{bit} find v(dout0_{bit}) at={before:.6g}")
            measures.append(f".meas tran second_{bit} find v(dout0_{bit}) at={self.stop:.6g}")
        fields = {
            "macro": self.macro,
            "side": self.side,
            "corner": CORNER,
            "supply": f"{SUPPLY:.2f}",
            "temp": TEMP,
            "models": model_library(),
            "latch_models": self.models.name,
            "netlist": self.copy.name,
            "clk0": pwl(self.clock()),
            "addr0": self.address(self.measured_edge - setup),
            "port0_ties": "\n".join(ties0),
            "port1_ties": "\n".join(ties1),
            "loads": "\n".join(loads),
            "ports": " ".join(port_node(p) for p in self.ports),
            "preset": pwl([(0, 1), (PRESET_END - self.ramp / 2, 1), (PRESET_END, 0)]),
            "saves": " ".join(["v(clk0)", "v(addr0_0)"] + [f"v(dout0_{bit})" for bit in range(WORD_BITS)]),
            "step": "10p",
            "stop": f"{self.stop:.6g}",
            "measures": "\n".join(measures),
        }
        path = self.run_dir / f"{name}.sp"
        path.write_text(string.Template(TEMPLATE.read_text()).substitute(fields))
        return path

    def run(self, name, setup):
        """One read of row b then row a, with addr0 changing setup seconds before
        the second rising edge of clk0."""
        deck = self.deck(name, setup)
        log = deck.with_suffix(".log")
        started = time.monotonic()
        try:
            subprocess.run(["ngspice", "-b", deck.name, "-o", log.name], cwd=self.run_dir,
                           capture_output=True, text=True, timeout=self.time_limit)
        except subprocess.TimeoutExpired:
            return {"name": name, "setup": setup, "seconds": time.monotonic() - started,
                    "error": f"no result within {self.time_limit:.0f} s"}
        seconds = time.monotonic() - started
        text = log.read_text() if log.exists() else ""
        values = {m.group(1).lower(): float(m.group(2))
                  for m in re.finditer(r"^(\w+)\s*=\s*([-+0-9.eE]+)", text, re.M)}
        result = {"name": name, "setup": setup, "seconds": seconds}
        missing = [f"{k}_{b}" for k in ("first", "second") for b in range(WORD_BITS) if f"{k}_{b}" not in values]
        if missing:
            result["error"] = f"{log}: {len(missing)} read data values missing"
            return result
        first = word(values[f"first_{b}"] for b in range(WORD_BITS))
        second = word(values[f"second_{b}"] for b in range(WORD_BITS))
        if first != WORD_B:
            result["error"] = f"{log}: the first read gave {first:08x}, not row b's {WORD_B:08x}"
            return result
        result["second"] = second
        result["new_word"] = second == WORD_A
        for key in ("rise_delay", "fall_delay"):
            if key in values:
                result[key] = values[key]
        return result


# measurement

def measure(bench, jobs, with_setup):
    """Delays from a read with half a period of setup, then the address setup by
    bisection, jobs runs at a time."""
    record = {"netlist_summary": {k: v for k, v in bench.summary.items() if k != "ports"}, "runs": []}
    started = time.monotonic()
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)

    def batch(points):
        names = [f"setup_{point * 1e12:+.0f}ps" for point in points]
        results = list(pool.map(bench.run, names, points))
        record["runs"] += [{k: v for k, v in r.items() if k != "second"} for r in results]
        for result in results:
            if "error" in result:
                raise CheckError(result["error"])
        return results

    low, high = SETUP_BRACKET
    first = [PERIOD / 2] + ([low, high] if with_setup else [])
    results = batch(first)
    delay = results[0]
    if not delay["new_word"] or "rise_delay" not in delay or "fall_delay" not in delay:
        raise CheckError(f"{bench.macro}: the read with {PERIOD / 2 * 1e9:g} ns of setup gave "
                         f"{delay['second']:08x} and no delay")
    record["rise_delay"] = delay["rise_delay"]
    record["fall_delay"] = delay["fall_delay"]
    if with_setup:
        if results[1]["new_word"] or not results[2]["new_word"]:
            raise CheckError(f"{bench.macro}: setup not bracketed by {low * 1e12:.0f} and {high * 1e12:.0f} ps")
        while high - low > SETUP_STEP:
            points = [low + (high - low) * k / (jobs + 1) for k in range(1, jobs + 1)]
            for point, result in zip(points, batch(points)):
                if result["new_word"]:
                    high = point
                    break
                low = point
        record["setup"] = high
        record["setup_fail"] = low
    pool.shutdown()
    record["wall_seconds"] = time.monotonic() - started
    return record


def bench_settings():
    return {"corner": CORNER, "supply_v": SUPPLY, "temp_c": TEMP, "clk0_slew_ns": CLOCK_SLEW * 1e9,
            "dout0_load_ff": LOAD * 1e15, "period_ns": PERIOD * 1e9, "setup_step_ps": SETUP_STEP * 1e12}


def command_measure(args):
    netlist = args.netlist or kit_netlist(args.macro)
    record = {"macro": args.macro, "side": args.side, "netlist": str(netlist),
              "started": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")}
    try:
        bench = Bench(args.macro, netlist, args.side, args.run_dir, args.time_limit)
        record.update(measure(bench, args.jobs, not args.no_setup))
        record["complete"] = True
    except CheckError as error:
        record["complete"] = False
        record["failure"] = str(error)
    record["bench"] = bench_settings()
    Path(args.out).write_text(json.dumps(record, indent=1) + "\n")
    print(describe(record))
    return 0 if record["complete"] else 1


def describe(record):
    if not record.get("complete"):
        return f"{record['macro']} ({record['side']}): no figures, {record.get('failure')}"
    text = (f"{record['macro']} ({record['side']}): rise delay {record['rise_delay'] * 1e9:.4f} ns, "
            f"fall delay {record['fall_delay'] * 1e9:.4f} ns")
    if "setup" in record:
        text += f", setup {record['setup'] * 1e12:.1f} ps"
    return text + f", {len(record['runs'])} runs in {record['wall_seconds']:.0f} s"


# comparison against the full netlist

def command_collect(args):
    records = [json.loads(Path(path).read_text()) for path in args.records]
    document = {"generated": args.generated,
                "macros": {r["macro"]: r for r in records}}
    Path(args.out).write_text(json.dumps(document, indent=1) + "\n")
    incomplete = [r["macro"] for r in records if not r.get("complete")]
    for macro in incomplete:
        print(f"{macro}: no figures, {document['macros'][macro].get('failure')}")
    return 1 if incomplete else 0


def compare(full, reduced, bound_name):
    lines, failed = [], False
    for macro in MACROS:
        if macro not in reduced:
            continue
        low, high = full.get(macro, {}), reduced[macro]
        for key, label in (("rise_delay", "rise delay"), ("fall_delay", "fall delay"), ("setup", "setup")):
            if key == "setup" and key not in high:
                continue
            bound = (f"{label} within {DELAY_BOUND:.0%} of the {bound_name}" if key != "setup"
                     else f"setup within {SETUP_BOUND * 1e12:.0f} ps of the {bound_name}")
            if not low.get("complete") or key not in low or not high.get("complete") or key not in high:
                reason = low.get("failure") or high.get("failure") or "figure missing"
                lines.append(f"UNDECIDED {macro} {bound}: {reason}")
                failed = True
                continue
            if key == "setup":
                error = high[key] - low[key]
                ok = abs(error) <= SETUP_BOUND
                shown = f"{low[key] * 1e12:.1f} ps, {high[key] * 1e12:.1f} ps, error {error * 1e12:+.1f} ps"
            else:
                error = (high[key] - low[key]) / low[key]
                ok = abs(error) <= DELAY_BOUND
                shown = f"{low[key] * 1e9:.4f} ns, {high[key] * 1e9:.4f} ns, error {error:+.2%}"
            failed |= not ok
            lines.append(f"{'PASS' if ok else 'FAIL'} {macro} {bound}: {shown}")
    if not lines:
        lines.append("UNDECIDED no macro measured")
        failed = True
    lines.append("REDUCTION FAIL" if failed else "REDUCTION PASS")
    return lines, failed


def command_compare(args):
    full = json.loads(Path(args.full).read_text())["macros"]
    reduced = {}
    for path in args.reduced:
        record = json.loads(Path(path).read_text())
        reduced[record["macro"]] = record
    lines, failed = compare(full, reduced, args.reference)
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("measure", help="delays and setup of one macro's netlist")
    run.add_argument("--macro", required=True, choices=sorted(MACROS))
    run.add_argument("--side", required=True, choices=("full", "reduced", "bad"))
    run.add_argument("--netlist", type=Path, help="the kit's netlist when not given")
    run.add_argument("--run-dir", type=Path, required=True)
    run.add_argument("--out", type=Path, required=True)
    run.add_argument("--jobs", type=int, default=3)
    run.add_argument("--time-limit", type=float, default=3600, help="seconds for one simulation")
    run.add_argument("--no-setup", action="store_true", help="delays only")
    run.set_defaults(handler=command_measure)

    collect = commands.add_parser("collect", help="full netlist records into one file")
    collect.add_argument("records", nargs="+")
    collect.add_argument("--generated", required=True)
    collect.add_argument("--out", type=Path, required=True)
    collect.set_defaults(handler=command_collect)

    check = commands.add_parser("compare", help="reduced figures against the full netlist's")
    check.add_argument("--full", type=Path, required=True)
    check.add_argument("reduced", nargs="+")
    check.add_argument("--reference", default="full netlist")
    check.set_defaults(handler=command_compare)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
