#!/usr/bin/env python3
"""BDD proof of the registers that the sign-off's equivalence check leaves undecided.

The sign-off command proves the ECO's final netlist against the synthesis of
the patched RTL with SAT sweeping, and leaves registers undecided whose cones
are wide XOR trees built in another structure on each side (SAT needs
exponential effort on parity). This script stands in for those registers
alone. For each one it cuts both netlists at registers, macros and ports,
takes the cone of the register's D pin and, where the register's clock comes
from a clock gate, the cones of that gate's enable pins, and proves each pair
equal by building their BDDs (ABC's collapse, with variable reordering) on a
miter of the two.

  points   - "undecided registers NAME" lines of the check's points.txt, or
             register names, one a line; a line "GOLD IMPL" compares two
             registers of different names (a wrong pairing must fail)
  hold     - input ports held constant, as the check's [[inserted]] hold
             (scan_en = 0, which selects each scan flop's D)

Register leaves are the register's state: a QN pin reads its inverse on
either side. Only a register's D, its clock gate's enables and the clock path
between them are compared; resets, clocks and all other points rest on the
sign-off check. Exit 0 only when every point is proved; a missing file, a
register or gate found on one side only, an unparsed line, a cone that ends at
a latch or another unsupported cell, an ABC error or a time-out fails.
"""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from cones import Netlist, Simulator, base, cell_functions, macro_outputs  # noqa: E402

ICG = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


def say(message):
    print(f"eco equiv: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


class Side:
    """One netlist with its registers by name and its assign aliases."""

    def __init__(self, label, path, outputs):
        if not os.path.isfile(path):
            fail(f"{label} netlist {path} is missing")
        text = open(path).read()
        # OpenROAD writes output ports that a net drives as assign statements
        self.aliases = {}
        pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$", re.M)
        for match in pattern.finditer(text):
            self.aliases[match.group(1)] = match.group(2)
        stripped = pattern.sub("", text)
        if re.search(r"\bassign\b", stripped):
            fail(f"{path}: an assign statement that is not a plain alias")
        scratch = f"/tmp/eco_equiv_{os.getpid()}_{label}.v"
        with open(scratch, "w") as file:
            file.write(stripped)
        try:
            self.netlist = Netlist(scratch, outputs)
        finally:
            os.remove(scratch)
        self.label = label
        self.path = path
        self.registers = {}
        for name in self.netlist.cells:
            if self.netlist.kind(name) == "register" and not ICG.match(self.netlist.cells[name]["type"]):
                key = base(name)
                if key in self.registers:
                    fail(f"{label}: two registers named {key}")
                self.registers[key] = name

    def register(self, key):
        if key not in self.registers:
            fail(f"{self.label} netlist has no register {key}")
        return self.registers[key]

    # Follow a register's clock back through buffers to a clock gate or a port
    def clock_source(self, inst):
        cell = self.netlist.cells[inst]
        if "CLK" not in cell["pins"]:
            fail(f"{self.label}: register {inst} has no CLK pin")
        net = cell["pins"]["CLK"]
        inversions = 0
        for _ in range(200):
            if net in self.netlist.inputs:
                return ("port", net, inversions % 2)
            if net not in self.netlist.driver:
                fail(f"{self.label}: clock net {net} of {inst} has no driver")
            driver, pin = self.netlist.driver[net]
            cell_type = self.netlist.cells[driver]["type"]
            if ICG.match(cell_type):
                return ("gate", driver, inversions % 2)
            if not CLOCK_PASS.match(cell_type):
                fail(f"{self.label}: clock of {inst} passes {cell_type} {driver}, which this check does not follow")
            inputs = [p for p in self.netlist.cells[driver]["pins"] if not self.netlist.is_output(driver, p)]
            if len(inputs) != 1:
                fail(f"{self.label}: clock cell {driver} has {len(inputs)} inputs")
            if cell_type.startswith(("INV", "CKINV")):
                inversions += 1
            net = self.netlist.cells[driver]["pins"][inputs[0]]
        fail(f"{self.label}: clock of {inst} did not reach a gate or a port in 200 cells")


class Miter:
    """Both sides' cones as one BLIF network, with an XOR output for each point."""

    def __init__(self, functions, hold):
        self.functions = functions
        self.hold = hold
        self.lines = []
        self.inputs = {}
        self.names = {}
        self.tables = {}
        self.outputs = []

    def leaf_signal(self, side, net, leaf):
        kind = leaf["kind"]
        if kind == "constant":
            return self.constant(leaf["value"].endswith("1"))
        if kind == "tie":
            return self.constant(leaf["type"].startswith("TIEHI"))
        if kind == "port":
            port = leaf["port"]
            if port in self.hold:
                return self.constant(self.hold[port])
            return self.input(f"port:{port}")
        if kind == "macro":
            return self.input(f"macro:{leaf['inst']}/{leaf['pin']}")
        if kind == "register":
            cell_type = leaf["type"]
            if ICG.match(cell_type) or not re.match(r"^(DFF|SDF)", cell_type):
                fail(f"{side.label}: a cone ends at {cell_type} {leaf['inst']}/{leaf['pin']}, "
                     "which this check does not model")
            state = self.input(f"state:{leaf['inst']}")
            if leaf["pin"] == "QN":
                return self.gate(f"{side.label}:inv:{leaf['inst']}", [state], ["0 1"])
            if leaf["pin"] == "Q":
                return state
            fail(f"{side.label}: register pin {leaf['inst']}/{leaf['pin']} is neither Q nor QN")
        fail(f"{side.label}: a cone ends at a {kind}, which this check does not model")

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def constant(self, value):
        name = "const1" if value else "const0"
        if name not in self.names:
            self.names[name] = name
            self.lines.append(f".names {name}" + ("\n1" if value else ""))
        return name

    def gate(self, key, inputs, rows):
        if key not in self.names:
            name = f"n{len(self.names)}"
            self.names[key] = name
            self.lines.append(".names " + " ".join(inputs + [name]))
            self.lines.extend(rows)
        return self.names[key]

    # A cell's output as the rows of its truth table
    def rows(self, cell_type, pin, pins):
        key = (cell_type, pin, tuple(pins))
        if key not in self.tables:
            if cell_type not in self.functions or pin not in self.functions[cell_type]:
                fail(f"no Liberty function for {cell_type} pin {pin}")
            expression = self.functions[cell_type][pin]
            rows = []
            for value in range(1 << len(pins)):
                scope = {p: (value >> i) & 1 for i, p in enumerate(pins)}
                if eval(expression, {}, scope) & 1:
                    rows.append("".join(str(scope[p]) for p in pins) + " 1")
            self.tables[key] = rows
        return self.tables[key]

    # The signal of a net of one side, built down to its leaves
    def signal(self, side, net):
        netlist = side.netlist
        key = f"{side.label}:{net}"
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            top = stack[-1]
            top_key = f"{side.label}:{top}"
            if top_key in self.names:
                stack.pop()
                continue
            if top in side.aliases and top not in netlist.driver:
                source = side.aliases[top]
                if f"{side.label}:{source}" not in self.names:
                    stack.append(source)
                    continue
                self.names[top_key] = self.names[f"{side.label}:{source}"]
                stack.pop()
                continue
            leaf = netlist.leaf(top)
            if leaf is not None:
                self.names[top_key] = self.leaf_signal(side, top, leaf)
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            cell_type = netlist.cells[cell]["type"]
            pins = sorted(p for p in netlist.cells[cell]["pins"] if not netlist.is_output(cell, p))
            nets = [netlist.cells[cell]["pins"][p] for p in pins]
            missing = [n for n in nets if f"{side.label}:{n}" not in self.names]
            if missing:
                stack.extend(missing)
                continue
            inputs = [self.names[f"{side.label}:{n}"] for n in nets]
            self.gate(top_key, inputs, self.rows(cell_type, pin, pins))
            stack.pop()
        return self.names[key]

    def point(self, label, gold, impl):
        name = f"x{len(self.outputs)}"
        self.outputs.append((name, label))
        self.lines.append(f".names {gold} {impl} {name}\n10 1\n01 1")

    def write(self, path):
        with open(path, "w") as file:
            file.write("# miter of the undecided points, written by scripts/eco_equiv_bdd.py\n")
            file.write(".model miter\n")
            file.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            file.write(".outputs " + " ".join(name for name, _ in self.outputs) + "\n")
            file.write("\n".join(self.lines) + "\n.end\n")


def read_points(path):
    """The register pairs to compare: (gold name, implementation name)."""
    if not os.path.isfile(path):
        fail(f"points file {path} is missing")
    pairs = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.split()
        if words[0] == "undecided":
            if len(words) != 3 or words[1] != "registers":
                fail(f"{path}:{number}: this check stands in for undecided registers only: {text}")
            pairs.append((words[2], words[2]))
        elif words[0] in ("differs", "failed", "unproved") or len(words) > 2:
            fail(f"{path}:{number}: not an undecided register: {text}")
        else:
            pairs.append((words[0], words[-1]))
    if not pairs:
        fail(f"{path} names no register")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gold", required=True, help="files.synth, the synthesis of the patched RTL")
    parser.add_argument("--impl", required=True, help="the ECO's final netlist")
    parser.add_argument("--points", required=True, help="points.txt of the check, or a list of registers")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of each macro, for its output pins")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held constant")
    parser.add_argument("--out", required=True, help="folder for the miter, ABC's log and the report")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for ABC")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    liberty = []
    for pattern in args.liberty:
        found = glob.glob(pattern)
        if not found:
            fail(f"no Liberty file matches {pattern}")
        liberty.extend(found)
    hold = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"hold {item}: a value of 0 or 1 is needed")
        hold[port] = value == "1"
    for path in args.lef:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
    outputs = macro_outputs(args.lef)
    pairs = read_points(args.points)
    gold = Side("gold", args.gold, outputs)
    impl = Side("impl", args.impl, outputs)
    for port in hold:
        for side in (gold, impl):
            if port not in side.netlist.inputs:
                fail(f"{side.label} netlist has no input port {port} to hold")
    say(f"gold {args.gold}: {len(gold.netlist.cells)} cells; impl {args.impl}: {len(impl.netlist.cells)} cells")
    say(f"{len(pairs)} registers from {args.points}; held: "
        + ", ".join(f"{p} = {int(v)}" for p, v in sorted(hold.items())))

    # Each register's D, and the enables of the clock gate that clocks it
    functions = cell_functions(liberty)
    miter = Miter(functions, hold)
    points = []
    gates = set()
    for gold_key, impl_key in pairs:
        gold_inst, impl_inst = gold.register(gold_key), impl.register(impl_key)
        for side, inst in ((gold, gold_inst), (impl, impl_inst)):
            if "D" not in side.netlist.cells[inst]["pins"]:
                fail(f"{side.label}: register {inst} has no D pin")
        points.append((f"{impl_key}/D", gold.netlist.cells[gold_inst]["pins"]["D"],
                       impl.netlist.cells[impl_inst]["pins"]["D"]))
        gold_clock = gold.clock_source(gold_inst)
        impl_clock = impl.clock_source(impl_inst)
        gold_name = gold_clock[1] if gold_clock[0] == "port" else base(gold_clock[1])
        impl_name = impl_clock[1] if impl_clock[0] == "port" else base(impl_clock[1])
        if (gold_clock[0], gold_name, gold_clock[2]) != (impl_clock[0], impl_name, impl_clock[2]):
            fail(f"{impl_key}: clocked by {gold_clock[0]} {gold_name} (inverted {gold_clock[2]}) in gold "
                 f"and by {impl_clock[0]} {impl_name} (inverted {impl_clock[2]}) in impl")
        if gold_clock[0] == "gate" and impl_name not in gates:
            gates.add(impl_name)
            for pin in ("ENA", "SE"):
                gold_pins = gold.netlist.cells[gold_clock[1]]["pins"]
                impl_pins = impl.netlist.cells[impl_clock[1]]["pins"]
                if pin not in gold_pins or pin not in impl_pins:
                    fail(f"clock gate {impl_name} has no {pin} pin on one side")
                points.append((f"{impl_name}/{pin}", gold_pins[pin], impl_pins[pin]))
    say(f"{len(points)} points: {len(pairs)} D pins and the enables of {len(gates)} clock gates")

    for label, gold_net, impl_net in points:
        miter.point(label, miter.signal(gold, gold_net), miter.signal(impl, impl_net))
    blif = os.path.join(args.out, "miter.blif")
    miter.write(blif)
    with open(os.path.join(args.out, "inputs.txt"), "w") as file:
        file.write("# the miter's inputs: BLIF name and leaf\n")
        for key, name in miter.inputs.items():
            file.write(f"{name} {key}\n")
    with open(os.path.join(args.out, "outputs.txt"), "w") as file:
        file.write("# the miter's outputs: BLIF name and point\n")
        for name, label in miter.outputs:
            file.write(f"{name} {label}\n")
    kinds = {}
    for key in miter.inputs:
        kinds[key.split(":")[0]] = kinds.get(key.split(":")[0], 0) + 1
    say(f"miter: {len(miter.inputs)} inputs ("
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        + f"), {len(miter.names)} nodes, {len(points)} outputs")

    # Random simulation first: a difference there needs no proof
    width = 1 << 12
    generator = random.Random(1)
    drawn = {}

    def leaf_values(side):
        def value(leaf):
            kind = leaf["kind"]
            if kind == "constant":
                return (1 << width) - 1 if leaf["value"].endswith("1") else 0
            if kind == "tie":
                return (1 << width) - 1 if leaf["type"].startswith("TIEHI") else 0
            if kind == "port" and leaf["port"] in hold:
                return (1 << width) - 1 if hold[leaf["port"]] else 0
            if kind == "register":
                key = f"state:{leaf['inst']}"
            elif kind == "port":
                key = f"port:{leaf['port']}"
            else:
                key = f"macro:{leaf['inst']}/{leaf['pin']}"
            if key not in drawn:
                drawn[key] = generator.getrandbits(width)
            word = drawn[key]
            return word ^ ((1 << width) - 1) if kind == "register" and leaf["pin"] == "QN" else word
        return value

    gold_sim = Simulator(gold.netlist, functions, width).run(leaf_values(gold))
    impl_sim = Simulator(impl.netlist, functions, width).run(leaf_values(impl))
    simulated = {label for label, gold_net, impl_net in points
                 if gold_sim.value(gold_net) != impl_sim.value(impl_net)}
    say(f"random simulation ({width} patterns): {len(simulated)} of {len(points)} points differ")

    # BDDs of the miter's outputs
    # A constant BDD becomes a constant literal of the AIG written after it
    proved_aig = os.path.join(args.out, "collapsed.aig")
    command = f"read_blif {blif}; strash; print_stats; collapse; print_stats; muxes; strash; print_stats; write_aiger {proved_aig}"
    log = os.path.join(args.out, "abc.log")
    with open(os.path.join(args.out, "abc.log.cmd"), "w") as file:
        file.write(f"yosys-abc -c '{command}'\n")
    if os.path.exists(proved_aig):
        os.remove(proved_aig)
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("yosys-abc is not installed")
    except subprocess.TimeoutExpired:
        fail(f"ABC did not finish in {args.timeout} s: the points stay undecided")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(proved_aig) or "Error" in result.stdout + result.stderr:
        fail(f"ABC failed (exit {result.returncode}), see {log}")
    if not re.search(r"nd =\s*\d+.*bdd\s*=", re.sub(r"\x1b\[[0-9;]*m", "", result.stdout)):
        fail(f"ABC built no BDD network (collapse did not finish), see {log}")

    # Each output must have become the constant 0: literal 0 in the AIGER file
    with open(proved_aig, "rb") as file:
        header = file.readline().split()
        if len(header) < 6 or header[0] != b"aig":
            fail(f"{proved_aig}: not a binary AIGER file")
        _, inputs, latches, count = (int(word) for word in header[1:5])
        if latches != 0 or count != len(miter.outputs) or inputs != len(miter.inputs):
            fail(f"{proved_aig}: {inputs} inputs, {latches} latches and {count} outputs, "
                 f"against {len(miter.inputs)}, 0 and {len(miter.outputs)}")
        literals = [int(file.readline()) for _ in range(count)]
    covers = {name: literal for (name, _), literal in zip(miter.outputs, literals)}
    proved, differ = [], []
    for name, label in miter.outputs:
        if covers[name] == 0:
            proved.append(label)
        else:
            differ.append(label)
    if simulated - set(differ):
        fail(f"BDDs and random simulation disagree on {sorted(simulated - set(differ))[:5]}")

    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as file:
        file.write(f"# BDD proof of the points that equiv left undecided, by scripts/eco_equiv_bdd.py\n")
        file.write(f"# gold {args.gold}\n# impl {args.impl}\n# points {args.points}\n")
        for label in proved:
            file.write(f"proved {label}\n")
        for label in differ:
            file.write(f"differs {label}\n")
    for label in differ[:20]:
        say(f"  differs {label}")
    verdict = "PASS" if not differ else "FAIL"
    say(f"{verdict}: {len(proved)} of {len(points)} points proved equal by BDD, {len(differ)} differ "
        f"({time.time() - started:.0f} s); report {report}")
    return 0 if not differ else 1


if __name__ == "__main__":
    sys.exit(main())
