"""Kit device wrappers turned into plain MOSFET cards for ngspice.

ngspice copies every model card of a device subcircuit into each of its instances,
which makes the parse time of a netlist grow with the square of its device count (a
16,000 device test took two minutes, the reduced 2 kbyte macro did not finish its
parse in 30 minutes). The wrappers' model cards are therefore written once at the top
level, and every device instance becomes an M card whose parameters are the wrapper's
own expressions with the instance values put in. Global corner parameters stay as
names, so the M cards hold for every corner and only the model file is per corner.
Some model cards use the instance size in their mismatch terms. Those terms are put at
the wrapper's default size, which is exact only because every corner section used here
sets MC_MM_SWITCH to 0.
"""

import math
import os
import re
from pathlib import Path

DEVICES = (
    "sky130_fd_pr__nfet_01v8",
    "sky130_fd_pr__pfet_01v8",
    "sky130_fd_pr__special_nfet_01v8",
    "sky130_fd_pr__special_nfet_latch",
    "sky130_fd_pr__special_pfet_latch",
)
PARAM = re.compile(r"([A-Za-z_][\w]*)\s*=\s*(\{[^}]*\}|\S+)")
NAME = re.compile(r"(?<![\w.])([A-Za-z_]\w*)(?![\w(])")
SUFFIX = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def combined_lib():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    return root / "sky130A/libs.tech/combined/sky130.lib.spice"


def number(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:e[-+]?\d+)?)(meg|[tgkmunpf])?[a-z]*", text.lower())
    if not match:
        return None
    return float(match.group(1)) * SUFFIX.get(match.group(2), 1.0)


def cards(path):
    joined = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.strip() or line.lstrip().startswith("*"):
            continue
        line = line.split(" $ ")[0]
        if line.startswith("+"):
            if joined:
                joined[-1] += " " + line[1:]
            continue
        joined.append(line)
    return [line.strip() for line in joined]


class Template:
    def __init__(self, name, ports, header):
        self.name = name
        self.ports = ports
        self.params = dict(header)
        self.device = None
        self.models = []


def collect(path, section, wanted, found, seen):
    key = (path.resolve(), section)
    if key in seen:
        return
    seen.add(key)
    body = cards(path)
    if section:
        start = next(i for i, c in enumerate(body) if c.split()[:2] == [".lib", section])
        end = next(i for i in range(start + 1, len(body)) if body[i].split()[0].lower() == ".endl")
        body = body[start + 1:end]
    current = None
    for card in body:
        words = card.split()
        head = words[0].lower()
        if head == ".include" and current is None:
            collect(path.parent / words[1].strip("\"'"), None, wanted, found, seen)
        elif head == ".lib" and current is None and len(words) == 3:
            collect(path.parent / words[1].strip("\"'"), words[2], wanted, found, seen)
        elif head == ".subckt":
            name = words[1]
            if name in wanted and name not in found:
                rest = " ".join(words[2:])
                current = Template(name, words[2:6], PARAM.findall(rest))
            else:
                current = False
        elif head == ".ends":
            if current:
                found[current.name] = current
            current = None
        elif current:
            if head == ".param":
                current.params.update(PARAM.findall(card[6:]))
            elif head == ".model":
                current.models.append(card)
            elif head[0] == "m":
                fields = card.split()
                current.device = (fields[1:5], fields[5], PARAM.findall(" ".join(fields[6:])))


def templates(corner):
    found = {}
    collect(combined_lib(), corner, set(DEVICES), found, set())
    missing = set(DEVICES) - set(found)
    if missing:
        raise SystemExit(f"devices not found in the kit's models for {corner}: {sorted(missing)}")
    return found


def resolve(expression, scope, depth=0):
    if depth > 20:
        raise ValueError(f"parameter loop in {expression}")

    def swap(match):
        word = match.group(1)
        if word.lower() in scope:
            return "(" + resolve(scope[word.lower()], scope, depth + 1) + ")"
        return word

    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    value = number(text)
    if value is not None:
        return repr(value)
    return NAME.sub(swap, text)


def evaluate(expression):
    if re.search(r"[A-Za-z_]", re.sub(r"\d[eE][-+]?\d", "0", expression)):
        return "{" + expression + "}"
    value = eval(expression, {"__builtins__": {}}, {"sqrt": math.sqrt})
    return f"{value:.6g}"


def model_file(corner):
    lines = [f"* model cards of the kit's device wrappers at {corner}, written at run time"]
    for name, template in templates(corner).items():
        scope = {k.lower(): v for k, v in template.params.items()}
        lines.append(f"* {name}")
        for card in template.models:
            lines.append(re.sub(r"\{[^}]*\}", lambda m: "{" + resolve(m.group(0), scope) + "}", card))
    return "\n".join(lines) + "\n"


def flatten(netlist, corner="tt"):
    """M cards in place of every X card of a kit device in the netlist text."""
    found = templates(corner)
    out = []
    for card in netlist.splitlines():
        words = card.split()
        if not words or words[0][0] not in "Xx":
            out.append(card)
            continue
        positional = [w for w in words[1:] if "=" not in w]
        template = found.get(positional[-1]) if positional else None
        if template is None:
            out.append(card)
            continue
        given = {k.lower(): v for k, v in PARAM.findall(" ".join(words[1:]))}
        scope = {k.lower(): v for k, v in template.params.items()}
        multiplier = given.pop("m", given.pop("mult", "1"))
        scope.update(given)
        scope["mult"] = multiplier
        ports, model, params = template.device
        nodes = dict(zip(template.ports, positional[:4]))
        fields = ["M" + words[0][1:]] + [nodes[p] for p in ports] + [model]
        for key, expression in params:
            fields.append(f"{key}={evaluate(resolve(expression, scope))}")
        fields.append(f"m={multiplier}")
        out.append(" ".join(fields))
    return "\n".join(out) + "\n"


# Name of the kit's internal supply node in the written netlist. Sign-off's logic and arcs
# decks set '.param vdd=...', and ngspice then puts the parameter's value in place of a node
# named vdd on the subcircuit cards, so that the bit lines, word line drivers and write
# drivers of the macro lose their supply and it never reads (seen in its tt deck: bit lines
# at 0 V; the same deck without that line reads every word). The rename changes no
# connection.
SUPPLY_NODE = "vdd_int"


def rename_supply(netlist):
    """The netlist with every node token vdd (any case) named SUPPLY_NODE."""
    return re.sub(r"(?<![\w.{=])vdd(?![\w.}=(])", SUPPLY_NODE, netlist, flags=re.IGNORECASE)


def main():
    import argparse
    parser = argparse.ArgumentParser(description="One self-contained netlist of a macro at a corner: the kit's "
                                     "device model cards once, then the netlist with plain M cards.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("corner", choices=("ss", "tt", "ff"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = model_file(args.corner) + rename_supply(flatten(args.netlist.read_text(), args.corner))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(f"* generated by sram/devices.py from {args.netlist.name} at {args.corner}, do not edit\n" + text)


if __name__ == "__main__":
    main()
