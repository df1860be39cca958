#!/usr/bin/env python3
import argparse
import hashlib
import json
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Plan of a functional ECO: the fan-in cones of the changed register inputs, "
                                             "taken from the new synthesis, and the gates of the routed netlist that they retire")
parser.add_argument("--differences", required=True, help="equivalence report of the old synthesis against the new one (JSON)")
parser.add_argument("--new", required=True, help="netlist of the new synthesis")
parser.add_argument("--routed", required=True, help="netlist of the routed layout that takes the change")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--liberty", required=True, help="cell library, for the gates' functions")
parser.add_argument("--solver", default="z3", help="SMT solver that proves each reused net")
parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
parser.add_argument("--tcl", required=True, help="plan for the layout stage")
parser.add_argument("--summary", required=True, help="the plan's counts and lists")
args = parser.parse_args()

SEQUENTIAL = re.compile(r"__(df|sdf|edf|sedf|dl|sdl|dlx|dlclkp|sdlclkp)")
KEEP = re.compile(r"__(tap|fill|decap|diode|conb)")
DATA_PIN = {"data": "D"}


def fail(message):
    sys.exit(f"FAIL  eco plan: {message}")


# pin directions
directions = {}
macros = set()
for path in args.lef:
    master = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                macros.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.ports = {}
        for kind, rest in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
            rest = rest.strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.+)", rest)
            names = [unescape(n) for n in (match.group(3) if match else rest).split(",")]
            for name in names:
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, flags=re.M):
            self.aliases[self.net(left)] = self.net(right)
        instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in instance.findall(body):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            name = unescape(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, flags=re.S):
                if net:
                    connections[pin] = self.net(net)
            self.cells[name] = (master, connections)
            pin_directions = directions.get(master)
            if pin_directions is None:
                fail(f"{path}: no LEF gives the pins of {master}")
            for pin, net in connections.items():
                if pin_directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return re.sub(r"\s+", "", text)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_source(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.search(master)) or master in macros


new = Netlist(args.new)
routed = Netlist(args.routed)

# Gates of the routed netlist are reused wherever one gives a net of the new cone, or its
# complement behind a new inverter. Candidates come from random simulation of both netlists
# from the same register and port values, and each is proved by the solver before it is used.
functions = {}
cell = pin = None
with open(args.liberty) as stream:
    for line in stream:
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            functions.setdefault(cell, {})
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and directions.get(cell, {}).get(pin) == "OUTPUT":
            functions[cell][pin] = match.group(1)


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"function {text}: unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"function {text}: unexpected {token}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, and_term())
        return node

    node = expression()
    if peek() is not None:
        fail(f"function {text}: unparsed {peek()}")
    return node


parsed = {}


def function_of(master, pin):
    if (master, pin) not in parsed:
        text = functions.get(master, {}).get(pin)
        parsed[(master, pin)] = parse_function(text) if text is not None else None
    return parsed[(master, pin)]


WIDTH = 1024
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def leaf_key(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return ("port", net) if netlist.ports.get(net) == "input" else ("open", id(netlist), net)
    name, pin = source
    if netlist.is_source(name) or function_of(netlist.cells[name][0], pin) is None:
        return ("pin", name, pin)
    return None


def simulate(netlist, memo, root):
    stack = [root]
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        key = leaf_key(netlist, net)
        if key is not None:
            memo[net] = leaf_value(key)
            stack.pop()
            continue
        name, pin = netlist.driver[net]
        master, connections = netlist.cells[name]
        inputs = {p: n for p, n in connections.items() if directions[master].get(p) == "INPUT"}
        waiting = [n for n in inputs.values() if n not in memo]
        if waiting:
            if len(stack) > 500000:
                fail(f"net {net}: a loop through combinational gates")
            stack.extend(waiting)
            continue
        stack.pop()
        memo[net] = evaluate(function_of(master, pin), {p: memo[n] for p, n in inputs.items()})
    return memo[root]


def smt_terms(netlist, side, root, declared, lines):
    stack = [root]
    while stack:
        net = stack[-1]
        symbol = f"{side}_{net}"
        if symbol in declared:
            stack.pop()
            continue
        key = leaf_key(netlist, net)
        if key is not None:
            leaf = "leaf_" + hashlib.sha256(repr(key).encode()).hexdigest()[:16]
            if leaf not in declared:
                declared[leaf] = True
                lines.append(f"(declare-const {leaf} Bool)")
            declared[symbol] = True
            lines.append(f"(define-fun |{symbol}| () Bool {leaf})")
            stack.pop()
            continue
        name, pin = netlist.driver[net]
        master, connections = netlist.cells[name]
        inputs = {p: n for p, n in connections.items() if directions[master].get(p) == "INPUT"}
        waiting = [n for n in inputs.values() if f"{side}_{n}" not in declared]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()

        def term(node):
            kind = node[0]
            if kind == "var":
                return f"|{side}_{inputs[node[1]]}|"
            if kind == "const":
                return "true" if node[1] else "false"
            if kind == "not":
                return f"(not {term(node[1])})"
            return f"({kind} {term(node[1])} {term(node[2])})"

        declared[symbol] = True
        lines.append(f"(define-fun |{symbol}| () Bool {term(function_of(master, pin))})")
    return f"|{side}_{root}|"


def proved_equal(new_net, routed_net, inverted):
    declared, lines = {}, []
    left = smt_terms(new, "new", new_net, declared, lines)
    right = smt_terms(routed, "routed", routed_net, declared, lines)
    right = f"(not {right})" if inverted else right
    lines.append(f"(assert (not (= {left} {right})))")
    lines.append("(check-sat)")
    result = subprocess.run([args.solver, "-in", "-T:60"], input="\n".join(lines) + "\n", text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if answer not in ("sat", "unsat"):
        fail(f"the solver gave no answer on {new_net} against {routed_net}: {result.stdout.strip()[-200:]}")
    return answer == "unsat"


routed_memo = {}
for net in routed.driver:
    simulate(routed, routed_memo, net)
for net in list(routed.ports):
    if routed.ports[net] == "input":
        simulate(routed, routed_memo, net)
routed_by_value = {}
for net, value in sorted(routed_memo.items()):
    source = routed.driver.get(net)
    if source is not None and re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|clkinv)", routed.cells[source[0]][0]):
        continue
    routed_by_value.setdefault(value, []).append(net)
new_memo = {}
proofs = []


def reuse(net):
    value = simulate(new, new_memo, net)
    for inverted, wanted in ((False, value), (True, ~value & MASK)):
        for candidate in routed_by_value.get(wanted, [])[:4]:
            if proved_equal(net, candidate, inverted):
                proofs.append((net, candidate, inverted))
                return candidate, inverted
    return None, False


# changed points
report = json.load(open(args.differences))
comparison = report.get("comparison", {})
if report.get("verdict") == "EQUIVALENT":
    fail("the two syntheses are equivalent: there is nothing to patch")
if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("differences_truncated") is not False:
    fail(f"the equivalence report is no complete list of differences (verdict {report.get('verdict')})")
endpoints = []
for difference in comparison.get("differences", []):
    point = difference["candidate"]
    if ":" not in point:
        fail(f"{point}: only register inputs are handled, not ports")
    instance, kind = point.rsplit(":", 1)
    if kind not in DATA_PIN:
        fail(f"{point}: only the data input of a register is handled")
    for netlist, label in ((new, "new synthesis"), (routed, "routed netlist")):
        if instance not in netlist.cells:
            fail(f"{instance} is not in the {label}")
    endpoints.append((instance, DATA_PIN[kind]))
if not endpoints:
    fail("the equivalence report lists no difference")

# cones of the new synthesis
cone = []
leaves = {}
nets = {}


def visit(net):
    if net in nets or net in leaves:
        return
    source = new.driver.get(net)
    if source is None:
        if new.ports.get(net) == "input":
            leaves[net] = ("port", net)
            return
        fail(f"net {net} of the new synthesis has no driver")
    name, pin = source
    if new.is_source(name):
        leaves[net] = ("pin", name, pin)
        return
    if net not in root_nets:
        match, inverted = reuse(net)
        if match is not None and not inverted:
            leaves[net] = ("net", match)
            return
        if match is not None:
            nets[net] = f"{args.prefix}net_{len(nets)}"
            inverters[net] = match
            return
    nets[net] = f"{args.prefix}net_{len(nets)}"
    cone.append(name)
    for input_pin, input_net in new.cells[name][1].items():
        if directions[new.cells[name][0]].get(input_pin) == "INPUT":
            visit(input_net)


inverters = {}
root_nets = {new.cells[instance][1][pin] for instance, pin in endpoints}
for instance, pin in endpoints:
    visit(new.cells[instance][1][pin])

new_names = {name: f"{args.prefix}cell_{index}" for index, name in enumerate(cone)}
for index, net in enumerate(inverters):
    new_names[("inverter", net)] = f"{args.prefix}cell_{len(cone) + index}"
INVERTER = "sky130_fd_sc_hd__inv_1"


def routed_net_of(leaf):
    if leaf[0] in ("port", "net"):
        return leaf[1]
    connections = routed.cells.get(leaf[1], (None, {}))[1]
    if leaf[1] not in routed.cells:
        fail(f"leaf register {leaf[1]} is not in the routed netlist")
    return connections.get(leaf[2])


# gates of the routed netlist that only the old inputs of the endpoints used
removed = []
dead_nets = []
changed_nets = set()
loads = {net: list(pins) for net, pins in routed.loads.items()}
queue = []
for instance, pin in endpoints:
    net = routed.cells[instance][1][pin]
    loads[net] = [load for load in loads.get(net, []) if load != (instance, pin)]
    queue.append(net)
while queue:
    net = queue.pop()
    if loads.get(net) or net in routed.ports:
        changed_nets.add(net)
        continue
    dead_nets.append(net)
    source = routed.driver.get(net)
    if source is None:
        continue
    name = source[0]
    master, connections = routed.cells[name]
    outputs = [n for p, n in connections.items() if directions[master].get(p) == "OUTPUT"]
    if routed.is_source(name) or KEEP.search(master) or any(loads.get(n) for n in outputs) or name in removed:
        changed_nets.add(net)
        continue
    removed.append(name)
    for input_pin, input_net in connections.items():
        if directions[master].get(input_pin) == "INPUT":
            loads[input_net] = [load for load in loads.get(input_net, []) if load != (name, input_pin)]
            queue.append(input_net)
dead_nets = sorted(set(dead_nets))
for leaf in list(leaves.values()) + [("net", net) for net in inverters.values()]:
    net = routed_net_of(leaf)
    if net is not None:
        changed_nets.add(net)
changed_nets -= set(dead_nets)

# plan for the layout stage
def pin_text(pin, net):
    if net in nets:
        return f"{{{pin} new {nets[net]}}}"
    leaf = leaves.get(net)
    if leaf is None:
        fail(f"pin {pin} is on a net outside the cone")
    if leaf[0] == "pin":
        return f"{{{pin} pin {{{leaf[1]}}} {leaf[2]}}}"
    return f"{{{pin} {leaf[0]} {{{leaf[1]}}}}}"


with open(args.tcl, "w") as out:
    out.write("# written by scripts/eco_cone.py\n")
    out.write("set eco_endpoints {\n")
    for instance, pin in endpoints:
        out.write(f"    {{{{{instance}}} {pin_text(pin, new.cells[instance][1][pin])}}}\n")
    out.write("}\n")
    out.write("set eco_cells {\n")
    for name in cone:
        master, connections = new.cells[name]
        pins = " ".join(pin_text(pin, net) for pin, net in sorted(connections.items()))
        out.write(f"    {{{new_names[name]} {master} {{{pins}}}}}\n")
    for net, match in inverters.items():
        out.write(f"    {{{new_names[('inverter', net)]} {INVERTER} {{{{A net {{{match}}}}} {{Y new {nets[net]}}}}}}}\n")
    out.write("}\n")
    out.write("set eco_removed {\n")
    for name in removed:
        out.write(f"    {{{name}}}\n")
    out.write("}\n")

with open(args.summary, "w") as out:
    out.write(f"changed register inputs {len(endpoints)}\n")
    for instance, pin in endpoints:
        out.write(f"  {instance}/{pin}\n")
    out.write(f"cells added {len(cone) + len(inverters)}\n")
    for name in cone:
        out.write(f"  {new_names[name]} {new.cells[name][0]} (new synthesis {name})\n")
    for net, match in inverters.items():
        out.write(f"  {new_names[('inverter', net)]} {INVERTER} (complement of {match} for new synthesis net {net})\n")
    out.write(f"nets of the new synthesis proved equal to routed nets {len(proofs)}\n")
    for net, match, inverted in proofs:
        out.write(f"  {net} = {'!' if inverted else ''}{match}\n")
    out.write(f"cells removed {len(removed)}\n")
    for name in removed:
        out.write(f"  {name} {routed.cells[name][0]}\n")
    out.write(f"nets added {len(nets)}\n")
    out.write(f"nets removed {len(dead_nets)}\n")
    for net in dead_nets:
        out.write(f"  {net}\n")
    out.write(f"nets with other pins {len(changed_nets)}\n")
    for net in sorted(changed_nets):
        out.write(f"  {net}\n")
    out.write(f"nets rerouted at most {len(nets) + len(changed_nets) + len(dead_nets)}\n")
print(open(args.summary).read(), end="")
