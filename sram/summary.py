#!/usr/bin/env python3
"""Tables of the characterization results (sram/results/*.json) for the run record."""

import json
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
FORWARD_EDGE = {"addr0": ("rise", "fall"), "wmask0": ("rise", "fall"),
                "csb0": ("fall", "rise"), "web0": ("fall", "rise")}


def span(table):
    values = [v for row in table for v in row]
    return f"{min(values):.3f}-{max(values):.3f}"


def edges(result, pin, kind):
    forward = result["constraints"][pin][kind]["value"]
    if pin not in FORWARD_EDGE:
        return f"{forward:+.3f}"
    other = result.get("reverse", {}).get(pin, {}).get(kind, {}).get("value")
    first = FORWARD_EDGE[pin][0 if kind == "setup" else 1]
    values = {first: forward, ("fall" if first == "rise" else "rise"): other}
    return "/".join("n/a" if values[e] is None else f"{values[e]:+.3f}" for e in ("rise", "fall"))


def main(folder):
    rows = []
    for macro in MACROS:
        for corner in CORNERS:
            path = Path(folder) / f"{macro}_{corner}.json"
            if not path.exists():
                rows.append([macro.split("_")[2], corner] + ["missing"] * 9)
                continue
            r = json.loads(path.read_text())
            if not all(key in r for key in ("read", "constraints", "clock", "capacitance_pf")):
                rows.append([macro.split("_")[2], corner] + ["incomplete"] * 9)
                continue
            read = r["read"]
            rows.append([macro.split("_")[2], corner,
                         span(read["rise"]["delay"]), span(read["rise"]["transition"]),
                         span(read["fall"]["delay"]), span(read["fall"]["transition"]),
                         " ".join(f"{p}:{edges(r, p, 'setup')}" for p in ("addr0", "din0", "csb0", "web0", "wmask0")),
                         " ".join(f"{p}:{edges(r, p, 'hold')}" for p in ("addr0", "din0", "csb0", "web0", "wmask0")),
                         f"{r['clock']['high']['value']:.3f}/{r['clock']['low']['value']:.3f}",
                         f"{r['clock']['period']['value']:.3f}",
                         f"{r['capacitance_pf']['clk0'] * 1000:.2f}/{r['capacitance_pf']['addr0[0]'] * 1000:.2f}"])
    head = ["macro", "corner", "read rise delay", "rise transition", "fall delay (from rise)", "fall transition",
            "setup rise/fall", "hold rise/fall", "high/low min", "min period", "clk0/addr0 cap fF"]
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [head] + rows:
        print("   * - " + "\n     - ".join(str(c) for c in row))
    print()


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "sram/results")
