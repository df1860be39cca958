#!/usr/bin/env python3
"""Error of the reduced SRAM netlist against the kit's full netlist at ss.

The bound is fixed before any figure is taken: clk0 to dout0 delay (rise after the
falling edge and fall after the rising edge, at each dout0 load of the read bench)
within 2% of the full netlist, and addr0 setup within 10 ps. Both sides run the very
benches that make the views (sram/characterize.py): the read bench at one clock slew,
and the addr0 setup trial, searched here to 2.5 ps.

    measure MACRO --netlist FILE [--full] --work DIR --out JSON
    compare FULL.json OTHER.json      exit 1 where OTHER is outside the bound
"""

import argparse
import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import characterize
import spice
from spice import MACROS

CORNER = "ss_100C_1v60"
CLOCK_SLEW = 0.13
DELAY_BOUND = 0.02        # relative
SETUP_BOUND = 0.010       # ns
SETUP_RESOLUTION = 0.0025  # ns


def search(func, fail, good, points, resolution):
    """Boundary between a failing and a passing offset, `points` trials side by side per
    round. Returns the bracket [fail, good] once it is no wider than `resolution`."""
    with ThreadPoolExecutor(max_workers=points) as pool:
        ends = list(pool.map(func, [fail, good]))
        if ends[0] or not ends[1]:
            raise RuntimeError(f"setup bracket {fail} .. {good} does not hold a boundary: "
                               f"{'passes' if ends[0] else 'fails'}, {'passes' if ends[1] else 'fails'}")
        while abs(good - fail) > resolution:
            step = (good - fail) / (points + 1)
            trials = [round(fail + step * (i + 1), 5) for i in range(points)]
            outcome = list(pool.map(func, trials))
            for x, passed in zip(trials, outcome):
                if not passed:
                    fail = x
            good = min([x for x, passed in zip(trials, outcome) if passed and x > fail] + [good])
    return fail, good


def measure(args):
    spice.TIMEOUT = args.timeout_minutes * 60
    setup = characterize.Setup(args.macro, CORNER, args.work, netlist=args.netlist, full=args.full)
    started = time.time()
    result = {"macro": args.macro, "corner": CORNER, "netlist": str(args.netlist), "full": args.full,
              "clock_slew_ns": CLOCK_SLEW, "loads_pf": characterize.DOUT_LOADS}
    previous = json.loads(args.out.read_text()) if args.out.exists() else {}
    if args.keep_read and previous.get("netlist") == str(args.netlist) and "read" in previous:
        # the read bench of this netlist has run before (72 minutes on the full netlist)
        result["read"], result["read_minutes"] = previous["read"], previous.get("read_minutes")
    else:
        with ThreadPoolExecutor(max_workers=1) as pool:
            read = characterize.read_grid(setup, pool, [CLOCK_SLEW])
        result["read"] = {edge: read[edge]["delay"][0] for edge in ("rise", "fall")}
        result["read_minutes"] = round((time.time() - started) / 60, 1)
    args.out.write_text(json.dumps(result, indent=1) + "\n")
    if args.setup_at:
        # pass or fail of the setup trial at given offsets, side by side: a check of the bound
        # around another netlist's edge, where a search would take too long
        begun = time.time()
        with ThreadPoolExecutor(max_workers=len(args.setup_at)) as pool:
            outcome = list(pool.map(lambda x: characterize.trial(setup, "addr0", "setup", x), args.setup_at))
        trials = dict(previous.get("addr0_setup_trials", {})) if args.keep_read else {}
        trials.update({f"{x:.4f}": passed for x, passed in zip(args.setup_at, outcome)})
        result["addr0_setup_trials"] = dict(sorted(trials.items(), key=lambda item: float(item[0])))
        result["setup_minutes"] = round((time.time() - begun) / 60, 1)
    elif not args.no_setup:
        begun = time.time()
        low, high = args.setup_bracket

        def trial(x):
            return characterize.trial(setup, "addr0", "setup", x)
        fail, good = search(trial, low, high, args.jobs, SETUP_RESOLUTION)
        result["addr0_setup_ns"] = {"fail": fail, "pass": good}
        result["setup_minutes"] = round((time.time() - begun) / 60, 1)
    result["runs"] = setup.runs
    args.out.write_text(json.dumps(result, indent=1) + "\n")
    print(json.dumps(result))


def compare(args):
    full = json.loads(args.full.read_text())
    other = json.loads(args.other.read_text())
    failed = []
    print(f"{'quantity':28} {'full':>9} {'other':>9} {'error':>9}  bound")
    for edge in ("rise", "fall"):
        for load, a, b in zip(full["loads_pf"], full["read"][edge], other["read"][edge]):
            error = (b - a) / a
            line = f"clk0->dout0 {edge} {load * 1000:g} fF"
            ok = abs(error) <= DELAY_BOUND
            print(f"{line:28} {a:9.4f} {b:9.4f} {error * 100:8.2f}%  {DELAY_BOUND * 100:g}%  {'ok' if ok else 'OUT'}")
            if not ok:
                failed.append(line)
    if "addr0_setup_trials" in full and "addr0_setup_ns" in other:
        trials = {float(x): passed for x, passed in full["addr0_setup_trials"].items()}
        failing = [x for x, passed in trials.items() if not passed]
        passing = [x for x, passed in trials.items() if passed]
        edge = other["addr0_setup_ns"]["pass"]
        ok = bool(failing) and bool(passing) and max(failing) < min(passing) \
            and min(passing) - edge <= SETUP_BOUND + 1e-9 and edge - max(failing) <= SETUP_BOUND + 1e-9
        print(f"{'addr0 setup':28} full passes at {sorted(passing)} and fails at {sorted(failing)}; "
              f"reduced edge {edge:.4f}: full edge in ({max(failing, default=float('nan')):.4f}, "
              f"{min(passing, default=float('nan')):.4f}]  {SETUP_BOUND * 1000:g}ps  {'ok' if ok else 'OUT'}")
        if not ok:
            failed.append("addr0 setup")
    elif "addr0_setup_ns" in full and "addr0_setup_ns" in other:
        a, b = full["addr0_setup_ns"]["pass"], other["addr0_setup_ns"]["pass"]
        ok = abs(b - a) <= SETUP_BOUND
        print(f"{'addr0 setup':28} {a:9.4f} {b:9.4f} {(b - a) * 1000:7.1f}ps  {SETUP_BOUND * 1000:g}ps  {'ok' if ok else 'OUT'}")
        if not ok:
            failed.append("addr0 setup")
    else:
        print("addr0 setup: not measured on both sides")
        failed.append("addr0 setup missing")
    if failed:
        print(f"FAIL {other['netlist']}: outside the bound: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS {other['netlist']}: within {DELAY_BOUND * 100:g}% and {SETUP_BOUND * 1000:g} ps of the full netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    m = sub.add_parser("measure")
    m.add_argument("macro", choices=sorted(MACROS))
    m.add_argument("--netlist", type=Path, required=True)
    m.add_argument("--full", action="store_true", help="the netlist holds every bit cell")
    m.add_argument("--work", type=Path, required=True)
    m.add_argument("--out", type=Path, required=True)
    m.add_argument("--jobs", type=int, default=6)
    m.add_argument("--no-setup", action="store_true")
    m.add_argument("--setup-at", type=float, nargs="+", help="setup trials at these offsets in place of a search")
    m.add_argument("--keep-read", action="store_true",
                   help="take the read figures and earlier setup trials of this netlist from --out")
    m.add_argument("--timeout-minutes", type=int, default=60, help="for one ngspice run")
    m.add_argument("--setup-bracket", type=float, nargs=2, default=(-1.0, 0.5), metavar=("FAIL", "PASS"))
    c = sub.add_parser("compare")
    c.add_argument("full", type=Path)
    c.add_argument("other", type=Path)
    args = parser.parse_args()
    if args.command == "measure":
        args.work.mkdir(parents=True, exist_ok=True)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        measure(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
