"""Deck writing, running and waveform reading for the SRAM benches."""

import os
import subprocess
import time
from pathlib import Path

import numpy as np

CORNERS = {
    "ss_100C_1v60": ("ss", 1.60, 100.0),
    "tt_025C_1v80": ("tt", 1.80, 25.0),
    "ff_n40C_1v95": ("ff", 1.95, -40.0),
}
MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": {"words": 512, "mux": 4, "rows": 128},
    "sky130_sram_1kbyte_1rw1r_32x256_8": {"words": 256, "mux": 2, "rows": 128},
}
BITS = 32
CELL = "xsram.xbank0.xbitcell_array.xbitcell_array.xbit_r{row}_c{column}"


def node(name):
    return name.replace("[", "_").replace("]", "")


class Wave:
    """Piecewise linear source built from level changes with a 10-90% ramp time."""

    def __init__(self, level):
        self.points = [(0.0, level)]

    def to(self, time_ns, level, slew_ns):
        # the 50% point is at time_ns and the 10-90% time is slew_ns
        full = slew_ns / 0.8
        start = time_ns - full / 2
        last_time, last_level = self.points[-1]
        if start <= last_time:
            raise ValueError(f"edge at {time_ns} ns overlaps the edge before it")
        self.points.append((start, last_level))
        self.points.append((start + full, level))

    def pwl(self):
        return " ".join(f"{t:.6f}n {v:.6g}" for t, v in self.points)


def ports(netlist, macro):
    text = Path(netlist).read_text().replace("\n+", " ")
    for line in text.splitlines():
        words = line.split()
        if len(words) > 2 and words[0].lower() == ".subckt" and words[1] == macro:
            return words[2:]
    raise SystemExit(f"{netlist}: no subckt {macro}")


def deck(path, corner, macro, files, port_list, waves, statics, loads, initial, stop_ns, saves, step_ps=50):
    process, vdd, temp = CORNERS[corner]
    lines = [
        f"* {path.stem}",
        f".lib {files['lib']} {process}",
        f".include {files['models']}",
        f".include {files['netlist']}",
        f".temp {temp:g}",
        ".options klu",
        "",
        f"Vvdd vccd1 0 {vdd:g}",
        "Vvss vssd1 0 0",
    ]
    for name, wave in waves.items():
        lines.append(f"V{node(name)} {name} 0 PWL({wave.pwl()})")
    for name, level in statics.items():
        lines.append(f"V{node(name)} {name} 0 {level:g}")
    lines.append("Xsram " + " ".join(port_list) + f" {macro}")
    for name, farad in loads.items():
        lines.append(f"C{node(name)} {name} 0 {farad:g}")
    if initial:
        lines.append(".ic " + " ".join(f"v({n})={v:g}" for n, v in initial.items()))
    lines.append(".save " + " ".join(saves))
    lines.append(f".tran {step_ps}p {stop_ns:g}n uic")
    lines.append(".end")
    text = "\n".join(lines) + "\n"
    path.parent.mkdir(parents=True, exist_ok=True)
    log = path.with_suffix(".log")
    finished = log.exists() and "Total analysis time" in log.read_text(errors="replace")
    if path.exists() and path.read_text() == text and path.with_suffix(".raw").exists() and finished:
        return False
    path.write_text(text)
    path.with_suffix(".raw").unlink(missing_ok=True)
    (path.parent / ".spiceinit").write_text("set num_threads=1\n")
    return True


# seconds for one ngspice run; the kit's full netlist needs more than the reduced one
TIMEOUT = 3600


def run(path, timeout=None):
    timeout = timeout or TIMEOUT
    started = time.time()
    raw = path.with_suffix(".raw")
    log = path.with_suffix(".log")
    with open(log, "w") as stream:
        result = subprocess.run(["ngspice", "-b", path.name, "-r", raw.name], cwd=path.parent,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not raw.exists():
        raise RuntimeError(f"ngspice failed on {path} (exit {result.returncode}), see {log}")
    return time.time() - started


def read_raw(path):
    data = Path(path).read_bytes()
    marker = data.index(b"Binary:\n")
    header = data[:marker].decode()
    count = int(header.split("No. Variables:")[1].split()[0])
    points = int(header.split("No. Points:")[1].split()[0])
    names = []
    section = header.split("Variables:\n")[1].splitlines()
    for line in section[:count]:
        name = line.split()[1].lower()
        if name.startswith("v(") and name.endswith(")"):
            name = name[2:-1]
        names.append(name)
    values = np.frombuffer(data[marker + 8:marker + 8 + 8 * count * points], dtype=np.float64)
    values = values.reshape(points, count)
    return {name: values[:, index] for index, name in enumerate(names)}


def crossing(time_s, wave, level, after, rising=None):
    """First time after `after` at which wave crosses level, linearly interpolated."""
    above = wave > level
    for index in np.nonzero(above[1:] != above[:-1])[0]:
        if time_s[index + 1] <= after:
            continue
        if rising is not None and above[index + 1] != rising:
            continue
        t0, t1 = time_s[index], time_s[index + 1]
        v0, v1 = wave[index], wave[index + 1]
        return t0 + (level - v0) * (t1 - t0) / (v1 - v0)
    return None


def value_at(time_s, wave, at):
    return float(np.interp(at, time_s, wave))
