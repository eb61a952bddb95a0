# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
HARNESS = os.path.join(PROJECT, "tb", "scan")
CHAIN_CLOCKS = {"emt_tile": ["clk"] * 8, "emt_top": ["clk"] * 8 + ["aclk"]}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\d|INVx|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
TILE_INDEX = re.compile(r"(\d+)$")


SUMMARY = []


def say(message):
    SUMMARY.append(f"scan shift: {message}")
    print(SUMMARY[-1], flush=True)


class CheckFailed(Exception):
    pass


# Verilog reading

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)",
                   re.DOTALL)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped, match.start()))
        elif word is not None:
            tokens.append(("id", word, match.start()))
        elif constant is not None:
            tokens.append(("const", constant, match.start()))
        elif number is not None:
            tokens.append(("num", number, match.start()))
        elif symbol is not None:
            tokens.append(("sym", symbol, match.start()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = {}
        self.assigns = []
        self.instances = []

    def port_bits(self, name):
        _, msb, lsb = self.declared.get(name, (None, None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = tokenize(text)
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise CheckFailed(f"{self.path}: '{value}' expected, found '{token[1]}' at offset {token[2]}")
        self.position += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self):
        # Return a list of parts: ("ref", name, msb, lsb) or ("const", bits)
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = []
            while True:
                parts += self.expression()
                separator = self.take()
                if separator[1] == "}":
                    return parts
                if separator[1] != ",":
                    raise CheckFailed(f"{self.path}: ',' or '}}' expected at offset {separator[2]}")
        if token[0] == "const":
            self.take()
            return [("const", constant_bits(token[1]))]
        if token[0] == "num":
            self.take()
            return [("const", constant_bits("32'd" + token[1]))]
        if token[0] == "id":
            self.take()
            msb, lsb = self.range()
            return [("ref", token[1], msb, lsb)]
        raise CheckFailed(f"{self.path}: cannot read the expression at offset {token[2]}")

    def declaration(self, module, kind):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        msb, lsb = self.range()
        while True:
            name = self.take()[1]
            if kind != "wire" or name not in module.declared:
                module.declared[name] = (kind, msb, lsb)
            if self.peek()[1] != ",":
                return
            self.take(",")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] != ",":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if token[0] == "end":
                raise CheckFailed(f"{self.path}: module {module.name} has no endmodule")
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, word)
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif token[0] == "id":
                module.instances.append(self.instance())
            else:
                raise CheckFailed(f"{self.path}: cannot read '{word}' at offset {token[2]} in {module.name}")

    def instance(self):
        start = self.peek()[2]
        cell_type = self.take()[1]
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise CheckFailed(f"{self.path}: {name} connects its pins by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
        self.take(")")
        end = self.take(";")[2] + 1
        return cell_type, name, connections, (start, end)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise CheckFailed(f"{self.path}: 'module' expected at offset {self.peek()[2]}")
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    return text, Parser(text, path).modules()


PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)")


def read_models(path):
    # Return each model's pins as {pin: (direction, msb, lsb)}
    with open(path) as models:
        text = re.sub(r"//[^\n]*", "", models.read())
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.DOTALL):
        pins = {}
        for direction, msb, lsb, name in PORT_DECLARATION.findall(match.group(2)):
            pins[name.lstrip("\\")] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        found[match.group(1)] = pins
    return found


def pin_bits(pins, pin):
    if pin not in pins:
        return None
    direction, msb, lsb = pins[pin]
    if msb is None:
        return [pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


# Flattened connectivity

class Design:
    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.parent = []
        self.names = []
        self.cells = []
        self.unmodelled = defaultdict(int)
        self.problems = []
        self.constants = {"1'b0": self.new_net("1'b0"), "1'b1": self.new_net("1'b1")}

        top_module = modules[top]
        self.ports = {}
        binding = {}
        for port in top_module.ports:
            kind = top_module.declared.get(port, ("wire",))[0]
            for bit in top_module.port_bits(port):
                binding[bit] = self.new_net(bit)
                self.ports[bit] = (kind, binding[bit])
        self.elaborate(top_module, "", "top", binding)
        self.index()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def elaborate(self, module, prefix, owner, binding):
        local = {}

        def net(key):
            if key in self.constants:
                return self.constants[key]
            if key == "1'bx":
                return self.new_net(prefix + "undriven")
            found = local.get(key)
            if found is None:
                found = binding.get(key)
                if found is None:
                    found = self.new_net(prefix + key)
                local[key] = found
            return found

        def bits(expression):
            result = []
            for part in expression:
                if part[0] == "const":
                    result += part[1]
                    continue
                _, name, msb, lsb = part
                if msb is None:
                    if name in module.declared:
                        result += module.port_bits(name)
                    else:
                        result.append(name)
                else:
                    step = -1 if msb >= lsb else 1
                    result += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return result

        # Join assigned nets
        for left, right in module.assigns:
            left_bits, right_bits = bits(left), bits(right)
            for a, b in zip(left_bits[::-1], right_bits[::-1]):
                self.union(net(a), net(b))

        # Expand each instance
        for cell_type, name, connections, _ in module.instances:
            child = self.modules.get(cell_type)
            pins = self.models.get(cell_type) if child is None else None
            if child is None and pins is None:
                if any(connections.values()):
                    self.problems.append(f"{prefix}{name}: no model for {cell_type}")
                else:
                    self.unmodelled[cell_type] += 1
                continue

            mapped = {}
            for pin, expression in connections.items():
                if child is not None:
                    targets = child.port_bits(pin) if pin in child.declared else None
                else:
                    targets = pin_bits(pins, pin)
                if targets is None:
                    base = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    known = child.declared if child is not None else pins
                    if base and base.group(1) in known:
                        targets = [pin]
                    else:
                        self.problems.append(f"{prefix}{name}: {cell_type} has no pin {pin}")
                        continue
                sources = bits(expression)
                for target, source in zip(targets[::-1], sources[::-1]):
                    mapped[target] = net(source)

            if child is not None:
                self.elaborate(child, f"{prefix}{name}/", name if owner == "top" else owner, mapped)
            else:
                self.cells.append((prefix + name, cell_type, mapped, owner))

    def index(self):
        self.sinks = defaultdict(list)
        self.drivers = defaultdict(list)
        for number, (name, cell_type, pins, _) in enumerate(self.cells):
            model = self.models[cell_type]
            for pin, net in list(pins.items()):
                root = self.find(net)
                pins[pin] = root
                base = pin.split("[")[0]
                direction = model.get(base, model.get(pin, ("input",)))[0]
                (self.drivers if direction == "output" else self.sinks)[root].append((number, pin))
        self.port_at = defaultdict(list)
        for port, (kind, net) in self.ports.items():
            root = self.find(net)
            self.ports[port] = (kind, root)
            self.port_at[root].append((port, kind))

    def output_pin(self, number):
        model = self.models[self.cells[number][1]]
        outputs = [pin for pin, (direction, _, _) in model.items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def forward(self, net):
        # Scan inputs and scan outputs reached from a net through buffers
        found = []
        ports = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(16):
            following = []
            for current, inverted in frontier:
                ports += [(port, inverted) for port, _ in self.port_at.get(current, []) if port.startswith("scan_out[")]
                for number, pin in self.sinks.get(current, []):
                    cell_type = self.cells[number][1]
                    if SCAN_FLOP.match(cell_type) and pin == "SI":
                        found.append((number, inverted))
                    elif BUFFER.match(cell_type) and pin == "A":
                        output = self.cells[number][2].get("Y")
                        if output is not None and output not in seen:
                            seen.add(output)
                            following.append((output, inverted ^ bool(INVERTER.match(cell_type))))
            frontier = following
        return found, ports

    def clock_root(self, net, memo):
        path = []
        root = None
        for _ in range(64):
            if net in memo:
                root = memo[net]
                break
            path.append(net)
            inputs = [port for port, kind in self.port_at.get(net, []) if kind == "input"]
            if inputs:
                root = inputs[0]
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                break
            number, _ = drivers[0]
            cell_type, pins = self.cells[number][1], self.cells[number][2]
            if BUFFER.match(cell_type):
                net = pins.get("A")
            elif CLOCK_GATE.match(cell_type):
                net = pins.get("CLK")
            else:
                break
            if net is None:
                break
        for visited in path:
            memo[visited] = root
        return root


# Chain tracing

def trace_chains(design, chains):
    traced = []
    for chain in range(chains):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        record = {"chain": chain, "members": [], "inversions": 0, "error": None}
        traced.append(record)
        if scan_in not in design.ports or scan_out not in design.ports:
            record["error"] = "no scan_in or scan_out port"
            continue
        net = design.ports[scan_in][1]
        on_chain = set()
        while True:
            found, ports = design.forward(net)
            own = [inverted for port, inverted in ports if port == scan_out]
            other = sorted({port for port, _ in ports if port != scan_out})
            if other:
                record["error"] = f"reaches {', '.join(other)} after {len(record['members'])} flops"
            elif len(found) == 1 and not own:
                number, inverted = found[0]
                if number in on_chain:
                    record["error"] = f"loops back to {design.cells[number][0]}"
                    break
                on_chain.add(number)
                record["members"].append(number)
                record["inversions"] += inverted
                net = design.cells[number][2].get(design.output_pin(number))
                if net is None:
                    record["error"] = f"{design.cells[number][0]} has no QN net"
                    break
                continue
            elif not found and len(own) == 1:
                record["inversions"] += own[0]
            elif found and own:
                record["error"] = f"reaches {scan_out} and a scan input after {len(record['members'])} flops"
            elif len(found) > 1:
                record["error"] = f"forks to {len(found)} scan inputs after {len(record['members'])} flops"
            else:
                record["error"] = f"stops after {len(record['members'])} flops"
            break
    return traced


def segments(design, members):
    # Group a chain's flops by the tile that holds them, or the top
    result = []
    for number in members:
        owner = design.cells[number][3]
        if result and result[-1][0] == owner:
            result[-1][1] += 1
        else:
            result.append([owner, 1])
    return result


def check_netlist(design, design_name, traced, failures):
    clocks = CHAIN_CLOCKS[design_name]
    memo = {}
    tiles = sorted({owner for _, _, _, owner in design.cells if owner != "top"})
    tile_order = sorted(tiles, key=lambda tile: int(TILE_INDEX.search(tile).group(1)) if TILE_INDEX.search(tile) else -1)
    if design_name == "emt_top" and (len(tiles) != 8 or any(not TILE_INDEX.search(tile) for tile in tiles)):
        failures.append(f"expected eight numbered tiles, found {tiles}")

    for record in traced:
        chain = record["chain"]
        members = record["members"]
        roots = defaultdict(int)
        for number in members:
            clock_net = design.cells[number][2].get("CLK")
            root = design.clock_root(clock_net, memo) if clock_net is not None else None
            roots[root or "untraced"] += 1
        record["segments"] = segments(design, members)
        record["inverted"] = (len(members) + record["inversions"]) % 2
        clock_text = ", ".join(f"{root} {count}" for root, count in sorted(roots.items()))
        layout = " ".join(f"{owner}:{count}" for owner, count in record["segments"])
        say(f"netlist chain {chain}: {len(members)} flops, clocks {clock_text or 'none'}, "
            f"{record['inversions']} inverters, {'inverted' if record['inverted'] else 'true'} at scan_out"
            + (f", {layout}" if design_name == "emt_top" else ""))
        if record["error"]:
            failures.append(f"netlist chain {chain} {record['error']}")
        if members and set(roots) != {clocks[chain]}:
            failures.append(f"netlist chain {chain} clocked by {clock_text or 'nothing'}, only {clocks[chain]} wanted")
        if design_name == "emt_top" and not record["error"]:
            # A clk chain runs through the tiles in order, then through the top's flops
            owners = [owner for owner, _ in record["segments"]]
            wanted = ["top"] if clocks[chain] == "aclk" else tile_order + ["top"]
            if owners != wanted:
                failures.append(f"netlist chain {chain} passes {' '.join(owners)}, "
                                f"{' '.join(wanted)} wanted")

    # Every scan flop on exactly one chain
    scan_flops = [number for number, (_, cell_type, _, _) in enumerate(design.cells) if SCAN_FLOP.match(cell_type)]
    plain_flops = [name for name, cell_type, _, _ in design.cells if PLAIN_FLOP.match(cell_type)]
    count = defaultdict(int)
    for record in traced:
        for number in record["members"]:
            count[number] += 1
    off_chain = [design.cells[number][0] for number in scan_flops if count[number] == 0]
    repeated = [design.cells[number][0] for number in scan_flops if count[number] > 1]
    say(f"netlist: {len(scan_flops)} scan flops, {len(off_chain)} on no chain, {len(repeated)} on two or more, "
        f"{len(plain_flops)} flops without scan")
    if not scan_flops:
        failures.append("netlist has no scan flops")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {', '.join(off_chain[:3])}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops on two or more chains, such as {', '.join(repeated[:3])}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {', '.join(plain_flops[:3])}")
    return len(scan_flops)


# Fault injection for the self test

def break_netlist(text, module, design, traced, kind):
    # Choose flops of chain 0 that sit in this netlist's own module
    own = [design.cells[number][0] for number in traced[0]["members"] if design.cells[number][3] == "top"]
    if len(own) < 3:
        raise CheckFailed(f"chain 0 has only {len(own)} flops of its own to break")
    spans = {name: span for _, name, _, span in module.instances}

    def connection(name, pin):
        start, end = spans[name]
        match = re.search(r"\." + pin + r"\s*\((.*?)\)\s*[,)]", text[start:end], re.DOTALL)
        if match is None:
            raise CheckFailed(f"{name} has no {pin} connection to break")
        return start + match.start(1), start + match.end(1)

    if kind == "swap":
        first, second = own[len(own) // 3], own[2 * len(own) // 3]
        first_span, second_span = connection(first, "SI"), connection(second, "SI")
        edits = [(first_span, text[slice(*second_span)]), (second_span, text[slice(*first_span)])]
        say(f"breaking chain 0: swapping the SI nets of {first} and {second}")
    elif kind == "tie":
        victim = own[len(own) // 2]
        edits = [(connection(victim, "SI"), "1'b0")]
        say(f"breaking chain 0: tying the SI of {victim} low")
    else:
        victim = own[len(own) // 2]
        edits = [(connection(victim, "SE"), "1'b0")]
        say(f"breaking chain 0: tying the SE of {victim} low, which leaves the chain whole in the netlist")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


# Tools

def run(command, log_path, timeout, echo=None):
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)

    # Follow the log, and stop the tool with its children at the time limit
    pending = ""
    with open(log_path) as log:
        while True:
            finished = process.poll() is not None
            pending += log.read()
            *lines, pending = pending.split("\n")
            for line in lines:
                if echo and echo.search(line):
                    print("  " + line, flush=True)
            if finished:
                break
            if time.time() - started > timeout:
                os.killpg(process.pid, 9)
                process.wait()
                raise CheckFailed(f"{command[0]} timed out after {timeout} s, see {log_path}")
            time.sleep(1)

    if process.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        print("".join("    " + line for line in tail), end="", flush=True)
        raise CheckFailed(f"{command[0]} exited with {process.returncode}, see {log_path}")
    return time.time() - started


def wait_for(path, seconds):
    deadline = time.time() + seconds
    while not os.path.exists(path):
        if time.time() > deadline:
            raise CheckFailed(f"{path} does not exist")
        say(f"waiting for {path}")
        time.sleep(30)

    # Let a database that is still being written settle
    while time.time() - os.path.getmtime(path) < 30:
        time.sleep(10)


def write_netlist(odb, netlist, out, threads, timeout):
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(out, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                  netlist + ".log", timeout)
    if not os.path.exists(netlist):
        raise CheckFailed(f"openroad wrote no {netlist}")
    say(f"wrote {netlist} from {odb} in {seconds:.0f} s")


def write_cell_models(out, timeout):
    liberty = sorted(glob.glob(os.path.join(LIBERTY_DIR, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    liberty = [path for path in liberty if re.search(r"_(RVT|LVT|SLVT)_SS_", path) and "FAKE" not in path]
    if not liberty:
        raise CheckFailed(f"no SS Liberty files in {LIBERTY_DIR}")
    models = os.path.join(out, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    seconds = run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"],
                  os.path.join(out, "cells.log"), timeout)
    say(f"wrote cell models from {len(liberty)} Liberty files in {seconds:.0f} s")
    return models


def default_database(design_name):
    base = os.path.join(PROJECT, "build", design_name, "results", "asap7", design_name, "base")
    final = os.path.join(base, "6_final.odb")
    return final if os.path.exists(final) else os.path.join(base, "3_place.odb")


# Simulation

def simulate(args, design_name, sources, pattern, trace, out):
    defines = ["SCAN_TOP"] if design_name == "emt_top" else []
    if args.simulator == "verilator":
        # Skip the scoped data-flow pass and C++ optimization, which added
        # about 6 and 4 minutes to the top's build. The few thousand shift
        # cycles still run in seconds.
        build = os.path.join(out, "verilator")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
                   "--Mdir", build, "--top-module", "scan_shift_tb", "-o", "scan_shift_sim",
                   "-fno-dfg-scoped", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT"]
        command += [f"+define+{name}" for name in defines] + sources
        say(f"compiling with Verilator, {args.threads} thread{'s' if args.threads > 1 else ''}")
        seconds = run(command, os.path.join(out, "compile.log"), args.timeout)
        say(f"compiled in {seconds:.0f} s")
        simulation = [os.path.join(build, "scan_shift_sim"), f"+pattern={pattern}", f"+trace={trace}",
                      "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        image = os.path.join(out, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"]
        command += [f"-D{name}" for name in defines] + sources
        say("compiling with Icarus")
        seconds = run(command, os.path.join(out, "compile.log"), args.timeout)
        say(f"compiled in {seconds:.0f} s")
        simulation = ["vvp", "-n", image, f"+pattern={pattern}", f"+trace={trace}"]
    seconds = run(simulation, os.path.join(out, "simulation.log"), args.timeout, echo=re.compile(r"scan shift:"))
    say(f"simulated in {seconds:.0f} s")


def measure(rows, chains, chain, guard):
    # Find the delay after which scan_out repeats scan_in, and its polarity
    column = chains - 1 - chain
    cycles = len(rows)
    entered = 0
    left = 0
    known = 0
    for cycle, (bits_in, bits_out) in enumerate(rows):
        if bits_in[column] == "1":
            entered |= 1 << cycle
        if bits_out[column] in "01":
            known |= 1 << cycle
        if bits_out[column] == "1":
            left |= 1 << cycle
    first_known = next((cycle for cycle in range(cycles) if known >> cycle & 1), None)
    for delay in range(1, cycles - guard + 1):
        width = cycles - delay
        mask = (1 << width) - 1
        if (known >> delay) & mask != mask:
            continue
        difference = ((left >> delay) ^ entered) & mask
        if difference == 0:
            return delay, 0, first_known
        if difference == mask:
            return delay, 1, first_known
    return None, None, first_known


def compare(rows, chains, chain, length, inverted):
    column = chains - 1 - chain
    mismatches = 0
    unknown = 0
    for cycle in range(length, len(rows)):
        bit_out = rows[cycle][1][column]
        if bit_out not in "01":
            unknown += 1
        elif int(bit_out) != int(rows[cycle - length][0][column]) ^ inverted:
            mismatches += 1
    return mismatches, unknown


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=sorted(CHAIN_CLOCKS))
    parser.add_argument("--odb", help="database of the design, by default 6_final.odb or else 3_place.odb")
    parser.add_argument("--tile-odb", help="database of the tile for emt_top, chosen the same way")
    parser.add_argument("--out", help="output folder, by default build/checks/scan/<design>")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--margin", type=int, default=256, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wait", type=int, default=0, help="seconds to wait for the databases")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for each tool run")
    parser.add_argument("--break-chain", choices=["swap", "tie", "enable"],
                        help="break chain 0 in a copy of the netlist, to show that the check fails")
    args = parser.parse_args()

    design_name = args.design
    chains = len(CHAIN_CLOCKS[design_name])
    suffix = f"-break-{args.break_chain}" if args.break_chain else ""
    out = os.path.abspath(args.out or os.path.join(PROJECT, "build", "checks", "scan", design_name + suffix))
    os.makedirs(out, exist_ok=True)
    failures = []
    started = time.time()
    lengths = []

    try:
        # Write the netlists
        databases = {design_name: os.path.abspath(args.odb or default_database(design_name))}
        if design_name == "emt_top":
            databases["emt_tile"] = os.path.abspath(args.tile_odb or default_database("emt_tile"))
        netlists = {}
        for name, odb in databases.items():
            wait_for(odb, args.wait)
            netlists[name] = os.path.join(out, f"{name}.v")
            write_netlist(odb, netlists[name], out, args.threads, args.timeout)

        # Read the cell models
        cell_models = write_cell_models(out, args.timeout)
        harness_models = [os.path.join(HARNESS, "icg_cells.v"), os.path.join(HARNESS, "fakeram7_256x256.v")]
        models = {}
        for path in [cell_models] + harness_models:
            models.update(read_models(path))

        # Trace the chains in the netlist
        texts = {}
        modules = {}
        for name, path in netlists.items():
            texts[name], found = read_netlist(path)
            if name not in found:
                raise CheckFailed(f"{path} holds no module {name}")
            modules.update(found)
        design = Design(modules, models, design_name)
        say(f"netlist: {len(design.cells)} cells, and {sum(design.unmodelled.values())} physical-only cells "
            f"of {len(design.unmodelled)} types with empty models")
        if design.problems:
            raise CheckFailed(f"{len(design.problems)} netlist problems, such as {'; '.join(design.problems[:3])}")
        traced = trace_chains(design, chains)

        # Break a copy of the netlist when asked
        if args.break_chain:
            broken = break_netlist(texts[design_name], modules[design_name], design, traced, args.break_chain)
            netlists[design_name] = os.path.join(out, f"{design_name}_broken.v")
            with open(netlists[design_name], "w") as netlist:
                netlist.write(broken)
            _, found = read_netlist(netlists[design_name])
            modules.update(found)
            design = Design(modules, models, design_name)
            traced = trace_chains(design, chains)

        scan_flops = check_netlist(design, design_name, traced, failures)

        # Give the physical-only cells empty models
        physical = os.path.join(out, "physical_cells.v")
        with open(physical, "w") as stubs:
            for cell_type in sorted(design.unmodelled):
                stubs.write(f"module {cell_type};\nendmodule\n\n")

        # Write a random pattern longer than the longest chain
        longest = max((len(record["members"]) for record in traced), default=0)
        if any(record["error"] for record in traced):
            longest = max(longest, scan_flops)
        cycles = longest + args.margin
        generator = random.Random(args.seed)
        pattern = os.path.join(out, "pattern.txt")
        with open(pattern, "w") as text:
            for _ in range(cycles):
                text.write("".join(generator.choice("01") for _ in range(chains)) + "\n")
        say(f"pattern of {cycles} cycles, {args.margin} beyond the longest chain")

        # Shift it through every chain
        trace = os.path.join(out, "trace.txt")
        if os.path.exists(trace):
            os.remove(trace)
        sources = [os.path.join(HARNESS, "scan_shift_tb.sv")] + harness_models + [cell_models, physical]
        sources += [netlists[name] for name in netlists]
        simulate(args, design_name, sources, pattern, trace, out)

        # Compare scan_out with scan_in
        with open(trace) as text:
            rows = [tuple(line.split()) for line in text if line.strip()]
        if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != chains or len(row[1]) != chains for row in rows):
            raise CheckFailed(f"{trace} has {len(rows)} readable cycles of {cycles}")
        for record in traced:
            chain = record["chain"]
            length = len(record["members"])
            measured, polarity, first_known = measure(rows, chains, chain, args.margin // 2)
            mismatches, unknown = compare(rows, chains, chain, length, record["inverted"])
            lengths.append(measured)
            if measured is None:
                say(f"simulated chain {chain}: scan_out never follows scan_in; at the netlist length {length}, "
                    f"{mismatches} bits differ and {unknown} are unknown")
                failures.append(f"simulated chain {chain} never follows scan_in")
                continue
            say(f"simulated chain {chain}: first bit out after {measured} cycles, "
                f"{'inverted' if polarity else 'true'}, netlist {length}; "
                f"{mismatches} bits differ and {unknown} are unknown after {length} cycles")
            if measured != length:
                failures.append(f"chain {chain} is {measured} flops long in simulation and {length} in the netlist")
            if polarity != record["inverted"]:
                failures.append(f"chain {chain} polarity differs from its {length} flops and "
                                f"{record['inversions']} inverters")
            if mismatches or unknown:
                failures.append(f"chain {chain}: {mismatches} bits differ and {unknown} are unknown")
            if args.simulator == "icarus" and first_known != measured:
                failures.append(f"chain {chain}: first known bit after {first_known} cycles, not {measured}")
    except CheckFailed as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"the script stopped on {type(error).__name__}: {error}")

    # Verdict
    minutes = (time.time() - started) / 60
    shown = ", ".join("?" if length is None else str(length) for length in lengths) or "none"
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        verdict = (f"scan shift simulation {design_name}: FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}, "
                   f"{chains} chains, lengths {shown}, {minutes:.1f} min")
    else:
        verdict = f"scan shift simulation {design_name}: PASS, {chains} chains, lengths {shown}, {minutes:.1f} min"
    print(verdict, flush=True)
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write("\n".join(SUMMARY + [verdict]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
