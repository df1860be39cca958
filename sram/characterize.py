#!/usr/bin/env python3
"""Simulated timing, capacitance and leakage of a sky130 SRAM macro at one corner."""

import argparse
import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import devices
import reduce
import spice
from benches import PATTERN, Bench, word
from spice import BITS, CORNERS, MACROS

# Pin ranges of the signed-off release 1.1 layout, read by sram/pin_ranges.tcl from the
# sign-off output of its last run (dpd_eco_release: layout/final.v, parasitics/<corner>.spef)
# under constraints/func.sdc with propagated clocks. Slews 10-90% in ns over the nine macros,
# loads in pF of the dout0 nets that drive something.
#   corner        clk0         addr0        din0         csb0         web0         dout0 load
#   ss_100C_1v60  0.104-0.165  0.181-0.525  0.152-0.608  0.205-0.454  0.236-0.485  0.0025-0.0232
#   tt_025C_1v80  0.064-0.099  0.094-0.312  0.090-0.345  0.108-0.272  0.128-0.282  0.0025-0.0230
#   ff_n40C_1v95  0.047-0.074  0.067-0.218  0.062-0.240  0.072-0.189  0.090-0.197  0.0024-0.0228
# The read grid spans these with a point outside each end and points between.
CLOCK_SLEWS = [0.03, 0.08, 0.13, 0.20]
DOUT_LOADS = [0.002, 0.006, 0.012, 0.025]
INPUT_SLEW = {"ss_100C_1v60": 0.35, "tt_025C_1v80": 0.20, "ff_n40C_1v95": 0.14}
BENCH_PERIOD = {"ss_100C_1v60": 7.0, "tt_025C_1v80": 5.0, "ff_n40C_1v95": 4.0}
BENCH_CLOCK_SLEW = {"ss_100C_1v60": 0.13, "tt_025C_1v80": 0.08, "ff_n40C_1v95": 0.06}
PERIOD = 11.111
# A trial's last read is judged this long after the last falling edge of the clock, or half
# a bench period if that is longer. At tt and ff the read data of the slowest bits are not
# yet past 80% of the supply half a bench period (2.5 and 2.0 ns) after the edge, and a
# bench judged then fails at both ends of a read search; the clock stays low after the last
# cycle, so the word does not change before it is judged.
JUDGED_AFTER = {"ss_100C_1v60": 3.5, "tt_025C_1v80": 4.0, "ff_n40C_1v95": 4.0}
MARGIN = 0.010
RESOLUTION = 0.010


class Setup:
    def __init__(self, macro, corner, work, netlist=None, full=False):
        """netlist: a transistor netlist of the macro to use in place of the reduced one;
        full: it holds every bit cell, which then start at a stored 0 outside the kept rows."""
        self.macro = macro
        self.corner = corner
        self.work = work
        self.full = full
        self.vdd = CORNERS[corner][1]
        work.mkdir(parents=True, exist_ok=True)
        if netlist is None:
            netlist = work / f"{macro}.reduced.sp"
            if not netlist.exists():
                subprocess_reduce(macro, netlist)
        flat = work / f"{macro}.flat.sp"
        text = devices.flatten(Path(netlist).read_text(), CORNERS[corner][0])
        if not flat.exists() or flat.read_text() != text:
            flat.write_text(text)
        models = work / "models.sp"
        models.write_text(devices.model_file(CORNERS[corner][0]))
        self.files = {"lib": devices.combined_lib(), "models": models.resolve(), "netlist": flat.resolve()}
        self.ports = spice.ports(flat, macro)
        self.runs = 0
        self.seconds = 0.0

    def simulate(self, name, bench, saves, stop, loads=None, step_ps=100):
        path = self.work / name / "deck.sp"
        if loads is None:
            loads = {f"dout0[{bit}]": 0.005e-12 for bit in range(BITS)}
        fresh = spice.deck(path, self.corner, self.macro, self.files, self.ports, bench.waves(), bench.statics(),
                           loads, bench.initial(self.full), stop, saves, step_ps)
        if fresh:
            self.seconds += spice.run(path)
            self.runs += 1
        return spice.read_raw(path.with_suffix(".raw"))


def subprocess_reduce(macro, out):
    sys.argv = ["reduce.py", macro, "--out", str(out)]
    reduce.main()


DOUT = [f"v(dout0[{bit}])" for bit in range(BITS)]


def read_word(setup, wave, at):
    """Word on dout0 at a time, or None where a bit is between 20% and 80% of the supply."""
    time_s = wave["time"]
    value = 0
    for bit in range(BITS):
        level = spice.value_at(time_s, wave[f"dout0[{bit}]"], at) / setup.vdd
        if 0.2 < level < 0.8:
            return None
        value |= (level > 0.5) << bit
    return value


# read delay and output transition

def read_grid(setup, pool, slews=None):
    """dout0 rises after the falling clock edge where a read gives 1, and every bit that
    holds 1 falls back to 0 after the next rising edge, when the sense amplifiers are
    released and the bit lines precharge. Both are measured in one bench per clock slew:
    read row 0 twice, read the last row, then start a fourth read."""
    loads = {f"dout0[{bit}]": DOUT_LOADS[bit % len(DOUT_LOADS)] * 1e-12 for bit in range(BITS)}
    complement = ~PATTERN & 0xFFFFFFFF

    def one(slew):
        bench = Bench(setup.macro, setup.corner, PERIOD, slew, INPUT_SLEW[setup.corner])
        # the first read after the start settles the periphery and is not measured
        settle, first, second, third = bench.cycle(), bench.cycle(), bench.cycle(), bench.cycle()
        bench.operation(settle, address=0)
        bench.operation(first, address=0)
        bench.operation(second, address=bench.top_address)
        bench.operation(third, address=0)
        stop = bench.rises[third] + PERIOD - 0.1
        wave = setup.simulate(f"read_{slew:g}", bench, ["v(clk0)"] + DOUT, stop, loads, step_ps=50)
        time_s = wave["time"]
        clock = wave["clk0"]
        falling = spice.crossing(time_s, clock, setup.vdd / 2, (bench.falls[second] - 1.0) * 1e-9, rising=False)
        rising = spice.crossing(time_s, clock, setup.vdd / 2, (bench.rises[third] - 1.0) * 1e-9, rising=True)
        checked = read_word(setup, wave, (bench.rises[third] - 0.05) * 1e-9)
        if checked != complement:
            raise RuntimeError(f"read at clock slew {slew} gave {checked} in place of {complement:#010x}")
        entries = {}
        for bit in range(BITS):
            if not word(complement, bit):
                continue
            trace = wave[f"dout0[{bit}]"]
            for edge, key, up in ((falling, "rise", True), (rising, "fall", False)):
                mid = spice.crossing(time_s, trace, setup.vdd / 2, edge, up)
                low = spice.crossing(time_s, trace, 0.1 * setup.vdd, edge, up)
                high = spice.crossing(time_s, trace, 0.9 * setup.vdd, edge, up)
                if None in (mid, low, high):
                    raise RuntimeError(f"dout0[{bit}] made no {key} after the clock edge at slew {slew}")
                entries.setdefault((key, bit % len(DOUT_LOADS)), []).append(
                    ((mid - edge) * 1e9, abs(high - low) * 1e9))
        return slew, entries

    table = {key: {"delay": [], "transition": []} for key in ("rise", "fall")}
    for slew, entries in sorted(pool.map(one, slews or CLOCK_SLEWS)):
        for key in ("rise", "fall"):
            table[key]["delay"].append([round(max(d for d, _ in entries[(key, load)]), 4)
                                        for load in range(len(DOUT_LOADS))])
            table[key]["transition"].append([round(max(t for _, t in entries[(key, load)]), 4)
                                             for load in range(len(DOUT_LOADS))])
    return table


# pass or fail trials of one operation

def trial(setup, pin, check, offset, period=None, high=None, low=None, name=None, last_row=False):
    """Runs a bench and says whether the macro did what it should.

    pin and check name an input and setup or hold, and offset is its edge before (setup)
    or after (hold) the rising clock edge of the cycle under test, in ns. pin "period",
    "high" and "low" run a write and a read at a short period or clock phase instead.
    A write (web0, din0, wmask0 and the clock limits) goes to row 0, or with last_row to
    the last row, which starts with the complement of row 0's word and gets that word.
    """
    corner = setup.corner
    bench = Bench(setup.macro, corner, period or BENCH_PERIOD[corner], BENCH_CLOCK_SLEW[corner], INPUT_SLEW[corner])
    top = bench.top_address
    complement = ~PATTERN & 0xFFFFFFFF
    reads = pin in ("addr0", "csb0")
    if pin in ("high", "low"):
        first = bench.cycle()
        tested = bench.cycle(high=high, low=low)
        last = bench.cycle(high=high, low=low)
    else:
        first, tested = bench.cycle(), bench.cycle()
        last = tested if reads else bench.cycle()

    bench.operation(first, address=0)
    if pin == "addr0":
        bench.operation(tested, address=top, skip=("addr0",))
        before, after = (0, top) if check == "setup" else (top, 0)
        for bit in range(bench.address_bits):
            if check == "setup":
                bench.set(f"addr0[{bit}]", 0.0, tested)
                bench.set(f"addr0[{bit}]", setup.vdd * word(top, bit), tested, offset)
            else:
                bench.set(f"addr0[{bit}]", setup.vdd * word(top, bit), tested)
                bench.set(f"addr0[{bit}]", 0.0, tested, -offset)
        expected = complement
    elif pin == "csb0":
        bench.operation(tested, address=top, skip=("csb0",))
        if check == "setup":
            bench.set("csb0", setup.vdd, tested)
            bench.set("csb0", 0.0, tested, offset)
        else:
            bench.set("csb0", 0.0, tested)
            bench.set("csb0", setup.vdd, tested, -offset)
        expected = complement
    else:
        address = top if last_row else 0
        new_word, old_word = (PATTERN, complement) if last_row else (complement, PATTERN)
        skip = (pin,) if pin in ("web0", "din0", "wmask0") else ()
        bench.operation(tested, write=True, address=address, data=new_word, skip=skip)
        if pin == "web0":
            bench.set("web0", setup.vdd if check == "setup" else 0.0, tested)
            bench.set("web0", 0.0 if check == "setup" else setup.vdd, tested, offset if check == "setup" else -offset)
        elif pin == "din0":
            for bit in range(BITS):
                new, old = setup.vdd * word(new_word, bit), setup.vdd * word(old_word, bit)
                if check == "setup":
                    bench.set(f"din0[{bit}]", old, tested)
                    bench.set(f"din0[{bit}]", new, tested, offset)
                else:
                    bench.set(f"din0[{bit}]", new, tested)
                    bench.set(f"din0[{bit}]", old, tested, -offset)
        elif pin == "wmask0":
            for bit in range(4):
                if check == "setup":
                    bench.set(f"wmask0[{bit}]", 0.0, tested)
                    bench.set(f"wmask0[{bit}]", setup.vdd, tested, offset)
                else:
                    bench.set(f"wmask0[{bit}]", setup.vdd, tested)
                    bench.set(f"wmask0[{bit}]", 0.0, tested, -offset)
        bench.operation(last, address=address)
        expected = new_word

    stop = bench.falls[last] + max((bench.rises[1] - bench.rises[0]) / 2, JUDGED_AFTER[corner])
    label = name or f"{pin}_{check}_{offset:+.4f}"
    wave = setup.simulate(label, bench, DOUT, stop, step_ps=200)
    return read_word(setup, wave, stop * 1e-9) == expected


# The trials above move each address, mask, select and write-enable bit one way only (din0
# moves half of its bits each way). These move them the other way, so that each pin's rise
# and fall constraints are both found.
FORWARD_EDGE = {  # the data edge that the trial above moves, for setup and for hold
    "addr0": ("rise", "fall"), "wmask0": ("rise", "fall"),
    "csb0": ("fall", "rise"), "web0": ("fall", "rise"),
}


def reverse_trial(setup, pin, check, offset, name=None):
    """addr0 moves from the last row to row 0; csb0, web0 and wmask0 move so as to stop a
    write of the complement into row 0 (deselect, read, masked), which must then not
    happen. Offsets as in trial()."""
    corner = setup.corner
    bench = Bench(setup.macro, corner, BENCH_PERIOD[corner], BENCH_CLOCK_SLEW[corner], INPUT_SLEW[corner])
    top = bench.top_address
    complement = ~PATTERN & 0xFFFFFFFF
    vdd = setup.vdd
    if pin == "addr0":
        first, tested = bench.cycle(), bench.cycle()
        last = tested
        bench.operation(first, address=top)
        bench.operation(tested, address=0, skip=("addr0",))
        for bit in range(bench.address_bits):
            if check == "setup":
                bench.set(f"addr0[{bit}]", vdd * word(top, bit), tested)
                bench.set(f"addr0[{bit}]", 0.0, tested, offset)
            else:
                bench.set(f"addr0[{bit}]", 0.0, tested)
                bench.set(f"addr0[{bit}]", vdd * word(top, bit), tested, -offset)
        expected = PATTERN
    else:
        first, tested, last = bench.cycle(), bench.cycle(), bench.cycle()
        bench.operation(first, address=0)
        bench.operation(tested, write=True, address=0, data=complement, skip=(pin,))
        # the level that lets the write happen, and the one that stops it
        going, stopped = {"csb0": (0.0, vdd), "web0": (0.0, vdd), "wmask0": (vdd, 0.0)}[pin]
        bits = [f"wmask0[{bit}]" for bit in range(4)] if pin == "wmask0" else [pin]
        for bit in bits:
            if check == "setup":
                bench.set(bit, going, tested)
                bench.set(bit, stopped, tested, offset)
            else:
                bench.set(bit, stopped, tested)
                bench.set(bit, going, tested, -offset)
        bench.operation(last, address=0)
        expected = PATTERN
    stop = bench.falls[last] + max((bench.rises[1] - bench.rises[0]) / 2, JUDGED_AFTER[corner])
    label = name or f"{pin}_{check}_reverse_{offset:+.4f}"
    wave = setup.simulate(label, bench, DOUT, stop, step_ps=200)
    return read_word(setup, wave, stop * 1e-9) == expected


def reverse_searches(setup, pool, forward, span=0.3):
    """The other edge of each pin, searched within span of the edge found by trial()."""
    runs = []
    for pin in FORWARD_EDGE:
        for check in ("setup", "hold"):
            edge = forward[pin][check]["edge"]
            if edge is None:
                continue
            runs.append(((pin, check), lambda x, p=pin, c=check: reverse_trial(setup, p, c, x),
                         round(edge - span, 4), round(edge + span, 4)))
    found = bisect(setup, pool, runs)
    result = {}
    for (pin, check), (edge, note) in found.items():
        result.setdefault(pin, {})[check] = {
            "edge": None if edge is None else round(edge, 4),
            "value": None if edge is None else round(edge + MARGIN, 4), "note": note}
    return result


def bisect(setup, pool, searches, resolution=RESOLUTION):
    """Boundary of each search, run side by side.

    Each search is (key, function of x giving pass, x that fails, x that passes). The
    first round runs both ends and the middle. The result is the passing end of the last
    bracket, or None with a note where the ends do not bracket a boundary.
    """
    funcs = {key: func for key, func, _, _ in searches}
    tasks = []
    for key, _, fail, good in searches:
        tasks += [(key, fail), (key, good), (key, (fail + good) / 2)]
    outcome = dict(zip(tasks, pool.map(lambda task: funcs[task[0]](task[1]), tasks)))
    brackets, notes = {}, {}
    for key, _, fail, good in searches:
        if outcome[(key, fail)] or not outcome[(key, good)]:
            notes[key] = (f"ends do not bracket: {fail} {'passes' if outcome[(key, fail)] else 'fails'}, "
                          f"{good} {'passes' if outcome[(key, good)] else 'fails'}")
            continue
        mid = (fail + good) / 2
        brackets[key] = [mid, good] if not outcome[(key, mid)] else [fail, mid]
    while True:
        open_keys = [key for key, (fail, good) in brackets.items() if abs(good - fail) > resolution]
        if not open_keys:
            break
        mids = [(key, sum(brackets[key]) / 2) for key in open_keys]
        for (key, mid), passed in zip(mids, pool.map(lambda task: funcs[task[0]](task[1]), mids)):
            brackets[key][1 if passed else 0] = mid
    return {key: (brackets[key][1], "") if key in brackets else (None, notes[key]) for key, *_ in searches}


# Span of a search started near another corner's edge (--near): setup, hold and pulse widths,
# and the period, which moves most between corners.
NEAR_SPAN = {"constraint": 0.25, "period": 1.0}


def searches(setup, pool, near=None):
    """Setup and hold of every port 0 input, clock period and pulse widths, side by side.

    With near (another corner's results of the same macro), each search starts from a
    bracket of NEAR_SPAN round that corner's edge, inside the full range; a search whose
    bracket holds no boundary there is run again over the full range."""
    bench_period = BENCH_PERIOD[setup.corner]
    half = bench_period / 2
    runs = []
    for pin in ("csb0", "web0", "addr0", "din0", "wmask0"):
        # setup passes with the input early, hold passes with the input held long
        for check in ("setup", "hold"):
            # the passing end stays clear of the input changes at the falling edges around the cycle
            runs.append(((pin, check), lambda x, p=pin, c=check: trial(setup, p, c, x), -1.0, min(2.0, half - 0.4)))
    runs += [
        (("clock", "period"), lambda x: trial(setup, "period", "", 0.0, period=x, name=f"period_{x:.4f}"),
         1.0, bench_period),
        (("clock", "high"), lambda x: trial(setup, "high", "", 0.0, high=x, low=half, name=f"high_{x:.4f}"),
         0.3, half),
        (("clock", "low"), lambda x: trial(setup, "low", "", 0.0, high=half, low=x, name=f"low_{x:.4f}"),
         0.3, half),
    ]
    if near is None:
        found = bisect(setup, pool, runs)
    else:
        narrow = []
        for key, func, fail, good in runs:
            group, check = key
            entry = (near["clock"] if group == "clock" else near["constraints"][group])[check]
            span = NEAR_SPAN["period" if check == "period" else "constraint"]
            if entry["edge"] is None:
                narrow.append((key, func, fail, good))
                continue
            # fail and good are the ends of the full range, fail the lower one
            narrow.append((key, func, round(max(fail, entry["edge"] - span), 4), round(min(good, entry["edge"] + span), 4)))
        found = bisect(setup, pool, narrow)
        again = [run for run in runs if found[run[0]][0] is None]
        if again:
            found.update(bisect(setup, pool, again))
    result = {"constraints": {}, "clock": {}}
    for (group, key), (edge, note) in found.items():
        value = None if edge is None else round(edge + MARGIN, 4)
        entry = {"edge": None if edge is None else round(edge, 4), "value": value, "note": note}
        if group == "clock":
            result["clock"][key] = entry
        else:
            result["constraints"].setdefault(group, {})[key] = entry
    return result


# pin capacitance and leakage

CAP_PINS = ["clk0", "csb0", "web0", "addr0[0]", "din0[0]", "wmask0[0]"]


def capacitance_and_leakage(setup):
    bench = Bench(setup.macro, setup.corner, PERIOD, 0.1, 0.1)
    ramp, start, spacing = 0.2, 4.0, 2.0
    waves = {}
    for index, pin in enumerate(CAP_PINS):
        # csb0 falls last, after the only clock edge, so that no operation starts
        before, after = (setup.vdd, 0.0) if pin == "csb0" else (0.0, setup.vdd)
        waves[pin] = spice.Wave(before)
        waves[pin].to(start + spacing * index, after, ramp)
    statics = bench.statics()
    for port in setup.ports:
        if port not in waves and port not in statics and not port.startswith("dout") and port not in ("vccd1", "vssd1"):
            statics[port] = 0.0
    end = start + spacing * len(CAP_PINS) + 2.0
    saves = ["i(vvdd)"] + [f"i(v{spice.node(p)})" for p in waves]
    path = setup.work / "caps" / "deck.sp"
    if spice.deck(path, setup.corner, setup.macro, setup.files, setup.ports, waves, statics,
                  {f"dout0[{b}]": 0.005e-12 for b in range(BITS)}, bench.initial(), end, saves, 20):
        setup.seconds += spice.run(path)
        setup.runs += 1
    wave = spice.read_raw(path.with_suffix(".raw"))
    time_s = wave["time"]
    caps = {}
    for index, pin in enumerate(CAP_PINS):
        at = (start + spacing * index) * 1e-9
        window = (time_s > at - 0.5e-9) & (time_s < at + 1.0e-9)
        current = wave[f"i(v{spice.node(pin)})"]
        charge = abs(np.trapezoid(current[window], time_s[window]))
        caps[pin] = charge / setup.vdd * 1e12
    quiet = (time_s > (end - 1.5) * 1e-9) & (time_s < (end - 0.1) * 1e-9)
    leakage = float(abs(np.mean(wave["i(vvdd)"][quiet])) * setup.vdd)
    return caps, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("macro", choices=sorted(MACROS))
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--steps", default="caps,read,search,reverse")
    parser.add_argument("--near", type=Path, help="results of another corner whose edges start the searches")
    args = parser.parse_args()

    setup = Setup(args.macro, args.corner, args.work)
    result = {"generated_by": "sram/characterize.py, do not edit by hand"}
    if args.out.exists():
        result.update(json.loads(args.out.read_text()))
    result.update({"macro": args.macro, "corner": args.corner, "period_ns": PERIOD,
                   "clock_slews_ns": CLOCK_SLEWS, "dout_loads_pf": DOUT_LOADS,
                   "input_slew_ns": INPUT_SLEW[args.corner], "bench_clock_slew_ns": BENCH_CLOCK_SLEW[args.corner],
                   "bench_period_ns": BENCH_PERIOD[args.corner],
                   "margin_ns": MARGIN, "resolution_ns": RESOLUTION})
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        steps = args.steps.split(",")
        caps = pool.submit(capacitance_and_leakage, setup) if "caps" in steps else None
        for step in steps:
            begun = time.time()
            if step == "caps":
                result["capacitance_pf"], result["leakage_w"] = caps.result()
            elif step == "read":
                result["read"] = read_grid(setup, pool)
            elif step == "search":
                near = json.loads(args.near.read_text()) if args.near else None
                result.update(searches(setup, pool, near))
                if args.near:
                    result["searched_near"] = str(args.near)
            elif step == "reverse":
                result["reverse"] = reverse_searches(setup, pool, result["constraints"])
            else:
                sys.exit(f"unknown step {step}")
            result.setdefault("minutes", {})[step] = round((time.time() - begun) / 60, 1)
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text(json.dumps(result, indent=1) + "\n")
            print(f"{args.macro} {args.corner} {step}: {result['minutes'][step]} min", flush=True)
    result["runs"] = result.get("runs", 0) + setup.runs
    args.out.write_text(json.dumps(result, indent=1) + "\n")
    print(f"{setup.runs} runs, {(time.time() - started) / 60:.1f} min")


if __name__ == "__main__":
    main()
