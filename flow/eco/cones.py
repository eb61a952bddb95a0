# Functional ECO cones

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)",
                   re.DOTALL)


def base(name):
    """A register's name without the cell type that Yosys appends."""
    return YOSYS_SUFFIX.sub("", name)


def say(message):
    print(f"eco cones: {message}", flush=True)


class Netlist:
    """One flat module: its ports and cell instances."""

    def __init__(self, path, macro_outputs):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_outputs = macro_outputs
        self.parse(open(path).read())
        self.index()

    # Read ports, wires and instances
    def parse(self, text):
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None or word is not None:
                tokens.append(escaped if escaped is not None else word)
            elif constant is not None:
                tokens.append("'" + constant)
            elif number is not None or symbol is not None:
                tokens.append(number if number is not None else symbol)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def bits():
            # A connection: one net, a constant, or a concatenation of them
            token = take()
            if token == "{":
                items = []
                while True:
                    items.extend(bits())
                    separator = take()
                    if separator == "}":
                        return items
            if token.startswith("'"):
                return [token]
            if tokens[position] == "[":
                take()
                high = int(take())
                low = high
                if take() == ":":
                    low = int(take())
                    take()
                step = 1 if low >= high else -1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            return [token]

        modules = 0
        while position < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit(f"{self.path}: more than one module")
                while take() != ";":
                    pass
            elif token in ("input", "output", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = take()
                    names = [name] if width is None else [f"{name}[{i}]" for i in range(width[1], width[0] + 1)]
                    if token == "input":
                        self.inputs.update(names)
                    elif token == "output":
                        self.outputs.update(names)
                    if take() == ";":
                        break
            elif token == "assign":
                raise SystemExit(f"{self.path}: assign statements are not expected in a mapped netlist")
            elif token == "endmodule":
                break
            else:
                cell_type = token
                name = take()
                if take() != "(":
                    raise SystemExit(f"{self.path}: '(' expected after instance {name}")
                pins = {}
                while tokens[position] != ")":
                    if take() != ".":
                        raise SystemExit(f"{self.path}: '.' expected in instance {name}")
                    pin = take()
                    take()
                    connection = [] if tokens[position] == ")" else bits()
                    take()
                    if len(connection) == 1:
                        pins[pin] = connection[0]
                    else:
                        for offset, net in enumerate(reversed(connection)):
                            pins[f"{pin}[{offset}]"] = net
                    if tokens[position] == ",":
                        take()
                take()
                take()
                self.cells[name] = {"type": cell_type, "pins": pins}

    def is_output(self, cell, pin):
        cell_type = self.cells[cell]["type"]
        if cell_type in self.macro_outputs:
            return pin.split("[")[0] in self.macro_outputs[cell_type]
        return pin in CELL_OUTPUTS

    # Find each net's driver and loads
    def index(self):
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if net.startswith("'"):
                    continue
                if self.is_output(name, pin):
                    if net in self.driver:
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type in self.macro_outputs:
            return "macro"
        if FLOP.match(cell_type):
            return "register"
        if TIE.match(cell_type):
            return "tie"
        return "gate"

    # Name the points where a cone ends
    def leaf(self, net):
        if net.startswith("'"):
            return {"kind": "constant", "value": net[1:]}
        if net in self.inputs:
            return {"kind": "port", "port": net}
        if net not in self.driver:
            raise SystemExit(f"{self.path}: net {net} has no driver")
        cell, pin = self.driver[net]
        kind = self.kind(cell)
        if kind == "gate":
            return None
        return {"kind": kind, "inst": base(cell), "pin": pin, "type": self.cells[cell]["type"]}

    # Hash a net's cone down to its leaves
    def signature(self, net, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None and leaf["kind"] == "tie":
            text = leaf["type"]
        elif leaf is not None:
            text = json.dumps({k: v for k, v in leaf.items() if k != "type"}, sort_keys=True)
        else:
            cell, pin = self.driver[net]
            parts = [self.cells[cell]["type"], pin]
            for input_pin, input_net in sorted(self.cells[cell]["pins"].items()):
                if not self.is_output(cell, input_pin):
                    parts.append(f"{input_pin}={self.signature(input_net, memo)}")
            text = "|".join(parts)
        memo[net] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]

    # List the gates of the cones of some nets
    def cone(self, nets):
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            cell, _ = self.driver[net]
            if cell in gates:
                continue
            gates.add(cell)
            for pin, input_net in self.cells[cell]["pins"].items():
                if not self.is_output(cell, pin):
                    stack.append(input_net)
        return gates

    # Give every input of a register, macro or output port
    def roots(self):
        found = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind in ("register", "macro"):
                for pin, net in cell["pins"].items():
                    if not self.is_output(name, pin) and not (kind == "register" and pin == "CLK"):
                        found[f"{base(name)}/{pin}"] = net
        for port in self.outputs:
            found[f"port:{port}"] = port
        return found


def cell_functions(liberty_paths):
    """Each cell's output functions, as Python expressions over its input pins."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Simulator:
    """Bit-parallel values of a netlist's combinational logic from its leaves."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1

    def run(self, leaf_values):
        self.values = {}
        self.leaf_values = leaf_values
        return self

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                self.values[top] = self.leaf_values(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[top]
            cell_type = self.netlist.cells[cell]["type"]
            inputs = {input_pin: input_net for input_pin, input_net in self.netlist.cells[cell]["pins"].items()
                      if not self.netlist.is_output(cell, input_pin)}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if cell_type not in self.functions or pin not in self.functions[cell_type]:
                raise SystemExit(f"no Liberty function for {cell_type} pin {pin}")
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            self.values[top] = eval(self.functions[cell_type][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def macro_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin.split("[")[0])
    return outputs


def main():
    parser = argparse.ArgumentParser(description="find the changed cones between two synthesized netlists")
    parser.add_argument("--old", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched design's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of each macro")
    parser.add_argument("--out", required=True, help="the cones, as JSON")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--list", action="store_true", help="print the changed roots and stop")
    args = parser.parse_args()

    # Read both netlists
    outputs = macro_outputs(args.lef)
    say(f"macros {', '.join(f'{name} ({len(pins)} outputs)' for name, pins in sorted(outputs.items()))}")
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    say(f"old netlist: {len(old.cells)} cells; new netlist: {len(new.cells)} cells")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("the two netlists differ in their ports")

    # Compare every root's cone
    old_roots = old.roots()
    new_roots = new.roots()
    old_memo, new_memo = {}, {}
    changed = []
    old_registers = {base(name): name for name in old.cells if old.kind(name) == "register"}
    new_registers = {base(name): name for name in new.cells if new.kind(name) == "register"}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        raise SystemExit(f"registers of the old netlist are gone: {removed_registers[:10]}")
    suspects = []
    for root, net in sorted(new_roots.items()):
        if root not in old_roots:
            changed.append(root)
        elif old.signature(old_roots[root], old_memo) != new.signature(net, new_memo):
            suspects.append(root)
    say(f"{len(changed)} register inputs are new, {len(suspects)} have a cone of another structure")

    # Simulate the structural suspects from shared random leaves
    # Synthesis maps unchanged logic differently once any of it changes, so
    # only a cone whose function differs is changed. Leaf bits are drawn at
    # several densities, so that wide decodes are reached too.
    functions = cell_functions(args.liberty)
    width = 1 << 16
    differ = set()
    for density in (0.5, 0.25, 0.75, 0.0625, 0.9375):
        generator = random.Random(int(density * 1e4))
        drawn = {}

        def leaf_values(leaf):
            if leaf["kind"] == "tie":
                return (1 << width) - 1 if leaf["type"].startswith("TIEHI") else 0
            if leaf["kind"] == "constant":
                return (1 << width) - 1 if leaf["value"].endswith("1") else 0
            key = json.dumps({k: v for k, v in leaf.items() if k != "type"}, sort_keys=True)
            if key not in drawn:
                word = generator.getrandbits(width)
                for _ in range({0.5: 0, 0.25: 1, 0.75: 1, 0.0625: 3, 0.9375: 3}[density]):
                    other = generator.getrandbits(width)
                    word = word & other if density < 0.5 else word | other
                drawn[key] = word
            return drawn[key]

        old_simulation = Simulator(old, functions, width).run(leaf_values)
        new_simulation = Simulator(new, functions, width).run(leaf_values)
        for root in suspects:
            if root not in differ and old_simulation.value(old_roots[root]) != new_simulation.value(new_roots[root]):
                differ.add(root)
        say(f"  leaf density {density}: {len(differ)} of {len(suspects)} cones differ in function")
    changed.extend(sorted(differ))
    changed.sort()
    unsupported = [root for root in changed
                   if root.startswith("port:") or root.split("/")[0] not in new_registers]
    if unsupported and not args.list:
        raise SystemExit(f"changed cones end at a port or macro, which the ECO does not handle: {unsupported[:10]}")
    say(f"{len(changed)} register inputs with a changed cone, {len(added_registers)} registers added")
    if args.list:
        for root in changed:
            print(root)
        return 0

    # Copy the new cones
    new_gates = new.cone(new_roots[root] for root in changed)
    leaves = {}
    for gate in new_gates:
        for pin, net in new.cells[gate]["pins"].items():
            if not new.is_output(gate, pin) and new.leaf(net) is not None:
                leaves[net] = new.leaf(net)
    for root in changed:
        net = new_roots[root]
        if new.leaf(net) is not None:
            leaves[net] = new.leaf(net)

    # Estimate what the old cones leave dead
    kept = old.cone(net for root, net in old_roots.items() if root not in changed)
    old_gates = old.cone(old_roots[root] for root in changed if root in old_roots)
    dead = old_gates - kept
    say(f"new cones: {len(new_gates)} gates; old cones: {len(old_gates)} gates, {len(dead)} of them used nowhere else")
    for kind in ("register", "port", "macro", "tie", "constant"):
        count = sum(1 for leaf in leaves.values() if leaf["kind"] == kind)
        say(f"  {count} leaves at a {kind}")

    # Name the registers beside each added one
    # An added register goes beside a register of its own clock, first one
    # that it feeds, then one that feeds it.
    neighbours = {}
    loads = {}
    peers = {}
    cone_users = {}
    for root in changed:
        cone_users[root] = {new.leaf(net)["inst"] for gate in new.cone([new_roots[root]])
                            for pin, net in new.cells[gate]["pins"].items()
                            if not new.is_output(gate, pin) and new.leaf(net) is not None
                            and new.leaf(net)["kind"] == "register"}
    for name in added_registers:
        cell = new.cells[new_registers[name]]
        clock = cell["pins"]["CLK"]
        fed, feeding = [], []
        for root in changed:
            register = root.split("/")[0]
            if register in added_registers or new.cells[new_registers[register]]["pins"].get("CLK") != clock:
                continue
            cone_leaves = {json.dumps(new.leaf(net), sort_keys=True) for gate in new.cone([new_roots[root]])
                           for pin, net in new.cells[gate]["pins"].items()
                           if not new.is_output(gate, pin) and new.leaf(net) is not None}
            if any(json.loads(text).get("inst") == name for text in cone_leaves):
                fed.append(register)
        for gate in new.cone([cell["pins"]["D"]]):
            for pin, net in new.cells[gate]["pins"].items():
                leaf = None if new.is_output(gate, pin) else new.leaf(net)
                if leaf and leaf["kind"] == "register" and leaf["inst"] not in added_registers \
                        and new.cells[new_registers[leaf["inst"]]]["pins"].get("CLK") == clock:
                    feeding.append(leaf["inst"])
        neighbours[name] = sorted(set(fed)) + sorted(set(feeding) - set(fed))
        loads[name] = sorted({root.split("/")[0] for root in changed
                              if root.split("/")[0] not in added_registers and name in cone_users[root]})
        peers[name] = sorted(other for other in old_registers
                             if new.cells[new_registers[other]]["pins"].get("CLK") == clock)
        if not neighbours[name]:
            raise SystemExit(f"added register {name} has no neighbour on {clock}")
        say(f"added register {name} on {clock}: neighbours {', '.join(neighbours[name][:4])}")

    result = {
        "old": args.old,
        "new": args.new,
        "roots": [{"root": root, "net": new_roots[root], "added": root.split("/")[0] in added_registers}
                  for root in changed],
        "registers_added": [{"name": name, "type": new.cells[new_registers[name]]["type"],
                             "pins": new.cells[new_registers[name]]["pins"], "neighbours": neighbours[name],
                             "loads": loads[name], "peers": peers[name]}
                            for name in added_registers],
        "registers_changed": sorted({root.split("/")[0] for root in changed} - set(added_registers)),
        "gates": [{"name": name, "type": new.cells[name]["type"], "pins": new.cells[name]["pins"]}
                  for name in sorted(new_gates)],
        "leaves": leaves,
        "old_cone_gates": sorted(old_gates),
        "old_dead_gates": sorted(dead),
        "gate_types_added": dict(sorted(defaultdict(int, {}).items())),
    }
    counts = defaultdict(int)
    for name in new_gates:
        counts[new.cells[name]["type"]] += 1
    result["gate_types_added"] = dict(sorted(counts.items()))
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
