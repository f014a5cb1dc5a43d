#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Changed fan-in cones between two synthesized netlists
# ----------------------------------------------------------------------------

"""Compare the netlist of the frozen RTL with that of the patched RTL.

Both netlists are simulated from the same random values at their registers,
ports and macro outputs, and every register input, macro input and output
port whose values differ is an endpoint of the patch. The patched netlist's
fan-in cones of those endpoints are written as a Tcl script that copies them
into the routed database; the database keeps the frozen netlist's register
and macro names, so the cones' leaves are found there by name.
"""

import argparse
import glob
import gzip
import json
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SUPPORT_MOST = 22


# ============================================================================
# Liberty
# ============================================================================

def liberty_cells(files):
    cells = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            cells[cell] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        self.top = module.group(1)
        body = module.group(3)
        self.ports = {}
        self.buses = {}
        self.instances = []
        for statement in self.statements(body):
            declaration = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    name = self.clean(name)
                    if declaration.group(2):
                        msb, lsb = int(declaration.group(3)), int(declaration.group(4))
                        self.buses[name] = (msb, lsb)
                        bits = [f"{name}[{i}]" for i in self.range(msb, lsb)]
                    else:
                        bits = [name]
                    if kind != "wire":
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement[:80]}")
            cell = instance.group(1)
            name = self.clean(instance.group(2))
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", instance.group(3).strip(), re.S):
                connections[pin.group(1)] = self.bits(pin.group(2))
            self.instances.append((cell, name, connections))

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for token in re.split(r"(\\\S+\s|;)", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)
        rest = "".join(statement).strip()
        if rest:
            yield rest

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name.strip()

    @staticmethod
    def range(msb, lsb):
        return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            result = []
            for part in self.split_top(inner):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = self.clean(expression)
        select = re.match(r"(.*?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", name)
        if select and select.group(1) in self.buses:
            return [f"{select.group(1)}[{i}]" for i in self.range(int(select.group(2)), int(select.group(3)))]
        if name in self.buses:
            msb, lsb = self.buses[name]
            return [f"{name}[{i}]" for i in self.range(msb, lsb)]
        single = re.match(r"(.*?)\s*\[\s*(\d+)\s*\]$", name)
        if single and single.group(1) in self.buses:
            return [f"{single.group(1)}[{single.group(2)}]"]
        return [name]

    @staticmethod
    def split_top(text):
        parts, depth, current = [], 0, []
        for char in text:
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
                continue
            depth += char == "{"
            depth -= char == "}"
            current.append(char)
        parts.append("".join(current))
        return [part for part in parts if part.strip()]


# ============================================================================
# Simulation
# ============================================================================

def register_base(name):
    match = re.match(r"^(.*?)\$_[A-Z0-9_]+_$", name)
    return match.group(1) if match else name


class Model:
    """Netlist with cell functions, leaves and endpoints keyed by name."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.leaves = {}
        self.endpoints = {}
        self.gates = []
        self.registers = {}
        for bit, kind in netlist.ports.items():
            if kind == "input":
                self.leaves[bit] = f"port:{bit}"
            elif kind == "output":
                self.endpoints[f"port:{bit}"] = bit
        for cell, name, connections in netlist.instances:
            if not connections:
                continue
            if cell in macros or cell not in cells:
                if cell not in macros:
                    raise SystemExit(f"eco_cones: no Liberty cell or macro named {cell}")
                directions = macros[cell]
                for pin, nets in connections.items():
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        bit = f"{pin}[{width - 1 - offset}]" if width > 1 else pin
                        if directions.get(pin) == "output":
                            self.leaves[net] = f"macro:{name}/{bit}"
                        else:
                            self.endpoints[f"macro:{name}/{bit}"] = net
                continue
            info = cells[cell]
            if info["sequential"]:
                base = register_base(name)
                self.registers[base] = name
                for pin, nets in connections.items():
                    direction = info["pins"].get(pin, {}).get("direction", "input")
                    if direction == "output":
                        self.leaves[nets[0]] = f"reg:{base}/{pin}"
                    elif pin not in ("CLK", "CK"):
                        self.endpoints[f"reg:{base}/{pin}"] = nets[0]
                continue
            outputs = []
            inputs = {}
            for pin, nets in connections.items():
                direction = info["pins"][pin]["direction"]
                if direction == "output":
                    names, code = compile_function(info["pins"][pin]["function"])
                    outputs.append((pin, nets[0], names, code))
                    self.driver[nets[0]] = (name, pin)
                else:
                    inputs[pin] = nets[0]
                    self.loads.setdefault(nets[0], []).append((name, pin))
            self.gates.append((cell, name, inputs, outputs))

    def simulate(self, seed):
        values = {"1'b0": 0, "1'b1": MASK}
        for net, key in self.leaves.items():
            values[net] = random.Random(f"{seed}:{key}").getrandbits(PATTERNS)
        pending = list(self.gates)
        while pending:
            waiting = []
            for gate in pending:
                cell, name, inputs, outputs = gate
                if any(net not in values for net in inputs.values()):
                    waiting.append(gate)
                    continue
                scope = {pin: values[net] for pin, net in inputs.items()}
                scope["MASK"] = MASK
                for pin, net, names, code in outputs:
                    values[net] = eval(code, {}, scope)
            if len(waiting) == len(pending):
                raise SystemExit(f"eco_cones: {len(waiting)} gates on a loop or an undriven net, e.g. {waiting[0][1]}")
            pending = waiting
        return values

    def cone(self, net, reuse=None):
        gates, leaves, stack = set(), set(), [net]
        first = True
        while stack:
            net = stack.pop()
            if net in self.leaves or net.startswith("1'b") or net not in self.driver:
                leaves.add(net)
                continue
            if reuse is not None and not first and reuse(net):
                leaves.add(net)
                continue
            first = False
            name, pin = self.driver[net]
            if name in gates:
                continue
            gates.add(name)
            gate = self.by_name[name]
            stack.extend(gate[2].values())
        return gates, leaves

    @property
    def by_name(self):
        if not hasattr(self, "_by_name"):
            self._by_name = {gate[1]: gate for gate in self.gates}
        return self._by_name


def exhaustive(model, net, order):
    """Values of a net over every assignment of the leaves in order."""
    size = 1 << len(order)
    mask = (1 << size) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for index, key in enumerate(order):
        unit = ((1 << (1 << index)) - 1) << (1 << index)
        span = 1 << (index + 1)
        while span < size:
            unit |= unit << span
            span *= 2
        values[key] = unit & mask
    gates, leaves = model.cone(net)
    for leaf in leaves:
        values[leaf] = values[model.leaves.get(leaf, leaf)]
    pending = [model.by_name[name] for name in gates]
    while pending:
        waiting = []
        for gate in pending:
            cell, name, inputs, outputs = gate
            if any(input_net not in values for input_net in inputs.values()):
                waiting.append(gate)
                continue
            scope = {pin: values[input_net] for pin, input_net in inputs.items()}
            scope["MASK"] = mask
            for pin, output_net, _, code in outputs:
                values[output_net] = eval(code, {"MASK": mask}, scope)
        pending = waiting
    return values[net]


def support(model, net):
    return {model.leaves.get(leaf, leaf) for leaf in model.cone(net)[1]}


def macro_directions(files):
    macros = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            block = text[cell.end():]
            next_cell = re.search(r"\n\s*cell\s*\(", block)
            block = block[:next_cell.start()] if next_cell else block
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", block):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block[pin.end():pin.end() + 3000])
                pins[pin.group(1)] = direction.group(1) if direction else "input"
            macros[cell.group(1)] = pins
    return macros


# ============================================================================
# Patch script
# ============================================================================

def tcl_string(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files or globs")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macro Liberty files")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="patch script for the database")
    parser.add_argument("--report", required=True, help="summary in JSON")
    parser.add_argument("--seed", default="eco")
    options = parser.parse_args()

    files = sorted({path for pattern in options.liberty for path in glob.glob(pattern)})
    if not files:
        raise SystemExit("eco_cones: no Liberty files")
    cells = liberty_cells(files)
    macros = macro_directions(options.macro_liberty)

    frozen = Model(Netlist(options.frozen), cells, macros)
    patched = Model(Netlist(options.patched), cells, macros)

    # Endpoints and leaves that only one side has
    frozen_keys = set(frozen.endpoints)
    patched_keys = set(patched.endpoints)
    only_frozen = sorted(frozen_keys - patched_keys)
    only_patched = sorted(patched_keys - frozen_keys)
    leaf_keys_frozen = set(frozen.leaves.values())
    leaf_keys_patched = set(patched.leaves.values())
    new_leaves = sorted(leaf_keys_patched - leaf_keys_frozen)

    frozen_values = frozen.simulate(options.seed)
    patched_values = patched.simulate(options.seed)
    changed = []
    for key in sorted(frozen_keys & patched_keys):
        if frozen_values.get(frozen.endpoints[key]) != patched_values.get(patched.endpoints[key]):
            changed.append(key)

    report = {
        "frozen": options.frozen,
        "patched": options.patched,
        "patterns": PATTERNS,
        "endpoints": len(frozen_keys & patched_keys),
        "changed": changed,
        "only_frozen": only_frozen,
        "only_patched": only_patched,
        "new_leaves": new_leaves,
    }

    problems = []
    if only_frozen or only_patched:
        problems.append("endpoints differ between the netlists")
    if new_leaves:
        problems.append("the patched netlist has registers, ports or macro outputs that the frozen one lacks")
    for key in changed:
        if not key.startswith("reg:") or not key.endswith("/D"):
            problems.append(f"changed endpoint {key} is not a register's data input")

    # A net of the patched cone whose values equal those of a gate output in
    # the frozen netlist is taken from that gate, which the database has.
    frozen_by_value = {}
    for cell, name, inputs, outputs in frozen.gates:
        for pin, net, _, _ in outputs:
            value = frozen_values[net]
            if value not in (0, MASK):
                frozen_by_value.setdefault(value, (name, pin))
    # Random values only propose a pair; it is taken once the two nets agree
    # on every assignment of their leaves, and small supports are required.
    reuse = {}
    rejected = set()

    def reusable(net):
        if net in reuse:
            return True
        if net in rejected or net not in patched.driver:
            return False
        candidate = frozen_by_value.get(patched_values[net])
        if candidate is None:
            rejected.add(net)
            return False
        frozen_net = frozen.by_name[candidate[0]][3]
        frozen_net = next(output[1] for output in frozen_net if output[0] == candidate[1])
        order = sorted(support(patched, net) | support(frozen, frozen_net))
        if len(order) > SUPPORT_MOST or any(key.startswith("1'b") for key in order):
            rejected.add(net)
            return False
        if exhaustive(patched, net, order) != exhaustive(frozen, frozen_net, order):
            rejected.add(net)
            return False
        reuse[net] = candidate
        return True

    # Cones of the changed endpoints in the patched netlist
    gates, leaves = set(), set()
    for key in changed:
        cone_gates, cone_leaves = patched.cone(patched.endpoints[key], reusable)
        gates |= cone_gates
        leaves |= cone_leaves
    report["cells_in_cones"] = len(gates)
    report["leaves"] = sorted(patched.leaves.get(net, "gate:" + "/".join(reuse.get(net, (net,)))) for net in leaves)

    lines = [
        "# Generated by scripts/eco_cones.py; do not edit.",
        f"# frozen {options.frozen}, patched {options.patched}",
        f"# {len(changed)} changed endpoints, {len(gates)} cells in their cones",
        "",
    ]
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{options.prefix}n{len(net_names)}"
            lines.append(f"eco_net {net_names[net]}")
        return net_names[net]

    def leaf_reference(net):
        if net.startswith("1'b"):
            problems.append(f"constant {net} feeds a cone directly")
            return "{}"
        if net in reuse and net not in patched.leaves:
            instance, pin = reuse[net]
            return f"[eco_pin_net {tcl_string(instance)} {pin}]"
        key = patched.leaves.get(net)
        if key is None:
            problems.append(f"undriven net {net} in a cone")
            return "{}"
        kind, rest = key.split(":", 1)
        if kind == "reg":
            base, pin = rest.rsplit("/", 1)
            if base not in frozen.registers:
                problems.append(f"register {base} is not in the frozen netlist")
                return "{}"
            return f"[eco_pin_net {tcl_string(frozen.registers[base])} {pin}]"
        if kind == "macro":
            instance, pin = rest.rsplit("/", 1)
            return f"[eco_pin_net {tcl_string(instance)} {tcl_string(pin)}]"
        return f"[eco_port_net {tcl_string(rest)}]"

    leaf_nets = {}
    for net in sorted(leaves):
        leaf_nets[net] = leaf_reference(net)
        lines.append(f"set leaf({len(leaf_nets) - 1}) {leaf_nets[net]}")
    leaf_index = {net: i for i, net in enumerate(sorted(leaves))}

    lines.append("")
    order = sorted(gates, key=lambda name: name)
    for number, name in enumerate(order):
        cell, _, inputs, outputs = patched.by_name[name]
        instance = f"{options.prefix}{number}"
        lines.append(f"eco_cell {instance} {cell}")
        for pin, net in sorted(inputs.items()):
            if net in leaf_index:
                lines.append(f"eco_connect {instance} {pin} $leaf({leaf_index[net]})")
            else:
                lines.append(f"eco_connect {instance} {pin} {new_net(net)}")
        for pin, net, _, _ in outputs:
            lines.append(f"eco_connect {instance} {pin} {new_net(net)}")

    lines.append("")
    for key in changed:
        if not key.startswith("reg:") or not key.endswith("/D"):
            continue
        base = key[len("reg:"):].rsplit("/", 1)[0]
        net = patched.endpoints[key]
        if net in leaf_index:
            source = f"$leaf({leaf_index[net]})"
        else:
            source = new_net(net)
        if base not in frozen.registers:
            problems.append(f"register {base} is not in the frozen netlist")
            continue
        lines.append(f"eco_endpoint {tcl_string(frozen.registers[base])} D {source}")

    report["nets_taken_from_frozen_gates"] = len(reuse)
    report["pairs_rejected"] = len(rejected)
    report["cells_added"] = len(order)
    report["nets_added"] = len(net_names)
    report["problems"] = problems
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.report, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")

    print(f"eco_cones: {report['endpoints']} endpoints compared on {PATTERNS} random patterns, "
          f"{len(changed)} changed, {len(order)} cells in their cones, {len(leaves)} leaves")
    for key in changed:
        print(f"  changed {key}")
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
