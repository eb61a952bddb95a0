# Tile and top layout checks

import argparse
import fnmatch
import glob
import math
import os
import re
import subprocess
import sys
import time

# Run under OpenROAD's Python, which has odb
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-threads", "2", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# Read the arguments
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("odb")
parser.add_argument("--out", default=os.path.join(project, "build", "checks", "layout"))
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--utilization", type=float, default=0.62)
parser.add_argument("--slvt", type=float, default=0.25)
parser.add_argument("--top-layer")
parser.add_argument("--channel", type=float, default=10.0)
parser.add_argument("--aspect", type=float, default=3.0)
parser.add_argument("--aspect-tolerance", type=float, default=0.10)
parser.add_argument("--tile-views")
args = parser.parse_args()
top_layer = args.top_layer or {"tile": "M6", "top": "M7"}[args.level]
stage_name = os.path.splitext(os.path.basename(args.odb))[0]
out = os.path.join(args.out, f"{args.level}-{stage_name}")
os.makedirs(out, exist_ok=True)
started = time.time()
results = []
lines = []


# Print and keep the verdicts
def say(line):
    lines.append(line)
    print(line, flush=True)


def report(verdict, name, figure):
    results.append((verdict, name))
    say(f"{verdict:<5} {name}: {figure}")


def finish():
    failed = [name for verdict, name in results if verdict == "FAIL"]
    skipped = [name for verdict, name in results if verdict == "SKIP"]
    checks = sum(1 for verdict, _ in results if verdict in ("PASS", "FAIL"))
    line = f"{checks - len(failed)} of {checks} checks passed, {len(skipped)} skipped, {time.time() - started:.0f} s"
    if failed:
        say(f"LAYOUT CHECK {args.level} FAIL: {line}; failed: {', '.join(failed)}")
    else:
        say(f"LAYOUT CHECK {args.level} PASS: {line}")
    with open(os.path.join(out, "check_layout.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


# Load the layout
say(f"Checking the {args.level} in {args.odb}")
if not os.path.isfile(args.odb):
    report("FAIL", "database", f"{args.odb} does not exist")
    finish()
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    report("FAIL", "database", f"{args.odb} holds no block")
    finish()
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(value):
    return value / dbu


def settings_of(path):
    found = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


# Sort the instances
# Fill and decap are both CORE SPACER in the kit's LEF, so they are told
# apart by name. Decap fills every gap in the tile's north and south
# quarters before detailed routing, so it is counted apart from the logic.
def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("FILLER"):
        return "fill"
    if name.startswith("DECAP"):
        return "decap"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "cell"


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
    return match.group(1) if match else None


kinds = {}
for inst in block.getInsts():
    kinds.setdefault(kind_of(inst.getMaster()), []).append(inst)
cells = kinds.get("cell", [])
decaps = kinds.get("decap", [])


def area(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu ** 2


# Check the share of SLVT cells
def check_slvt(what):
    slvt = sum(1 for inst in cells if threshold_of(inst.getMaster()) == "SL")
    unknown = [inst.getMaster().getName() for inst in cells if threshold_of(inst.getMaster()) is None]
    decap_slvt = sum(1 for inst in decaps if threshold_of(inst.getMaster()) == "SL")
    if not cells or unknown:
        report("FAIL", "SLVT share", f"{len(cells)} cells, {len(unknown)} of no known threshold voltage "
               f"({', '.join(sorted(set(unknown))[:4])})")
        return
    share = slvt / len(cells)
    report("PASS" if share <= args.slvt else "FAIL", "SLVT share",
           f"{100 * share:.2f}%, {slvt:,} of {len(cells):,} {what}, at most {100 * args.slvt:g}%; "
           f"fill, taps and decap left out, {decap_slvt} of {len(decaps):,} decap cells are SLVT")


# List the layers that a routed wire touches
def wire_layers(wire):
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            found |= {via.getTopLayer(), via.getBottomLayer()}
        elif decoder.getLayer() is not None:
            found.add(decoder.getLayer())
        step = decoder.next()
    return found


# Check that no signal net or pin reaches above the top routing layer
def check_layers():
    limit = tech.findLayer(top_layer)
    if limit is None:
        report("FAIL", "signal layers", f"no layer {top_layer} in the technology")
        return
    level = limit.getRoutingLevel()
    nets_on = {}
    high = []
    routed = 0
    pins = 0
    supply_layers = set()
    for net in block.getNets():
        boxes = [sbox for swire in net.getSWires() for sbox in swire.getWires()]
        if net.getSigType() in ("POWER", "GROUND"):
            supply_layers |= {sbox.getTechLayer().getName() for sbox in boxes if sbox.getTechLayer() is not None}
            continue
        layers = {sbox.getTechLayer() for sbox in boxes if sbox.getTechLayer() is not None}
        if net.getWire() is not None:
            routed += 1
            layers |= wire_layers(net.getWire())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins += 1
                    layers.add(box.getTechLayer())
        layers = {layer for layer in layers if layer is not None and layer.getRoutingLevel() > 0}
        for layer in layers:
            nets_on[layer.getName()] = nets_on.get(layer.getName(), 0) + 1
        above = sorted(layer.getName() for layer in layers if layer.getRoutingLevel() > level)
        if above:
            high.append(f"{net.getName()} on {'/'.join(above)}")
    if not nets_on:
        report("FAIL", "signal layers", "no signal pin or wire to judge")
        return
    order = sorted(nets_on, key=lambda name: tech.findLayer(name).getRoutingLevel())
    spread = ", ".join(f"{name} {nets_on[name]:,}" for name in order)
    state = f"{routed:,} signal nets routed" if routed else f"no signal routing yet, {pins:,} pin shapes"
    report("PASS" if not high else "FAIL", "signal layers",
           f"{len(high)} nets above {top_layer}{': ' + ', '.join(high[:4]) if high else ''} "
           f"({state}; nets by layer: {spread})")
    supplies = sorted(supply_layers, key=lambda name: tech.findLayer(name).getRoutingLevel())
    say(f"      supply straps on {', '.join(supplies) or 'no layer'}")


# Measure the clock arrival at the registers
def clock_tree_built(port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    direct = [iterm for iterm in bterm.getNet().getITerms()
              if iterm.getInst().getMaster().isSequential() and not iterm.getInst().getMaster().isBlock()]
    return not direct


def check_clocks(sdc, ports, libs, environment):
    built = {port: clock_tree_built(port) for port in ports}
    if any(state is None for state in built.values()):
        report("FAIL", "clock arrival", f"clock ports missing: {[port for port, state in built.items() if state is None]}")
        return
    flat = [port for port, state in built.items() if not state]
    flat_note = f", registers sit on the {', '.join(flat)} port net{'s' if len(flat) > 1 else ''}" if flat else ""

    # Leave out databases from before clock tree synthesis
    # ORFS numbers its stages, and 1 to 3 (synthesis to placement) come
    # before the tree. A later database with registers on a clock port net
    # has lost its tree and fails.
    if re.match(r"^[123]_", stage_name):
        report("SKIP", "clock arrival", f"not run, {stage_name} comes before clock tree synthesis{flat_note}")
        return
    if flat:
        report("FAIL", "clock arrival", f"no clock tree in {stage_name}{flat_note}")
        return
    missing = [path for path in libs + [sdc] if not os.path.isfile(path)]
    if missing:
        report("FAIL", "clock arrival", f"missing {', '.join(missing)}")
        return
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
    table = os.path.join(out, "clock_arrival.tsv")
    log = os.path.join(out, "clock_arrival.log")
    if os.path.exists(table):
        os.remove(table)
    env = {name: value for name, value in os.environ.items() if name not in ("EMT_TOP_FLOW", "EMT_TILE_ABSTRACT")}
    env.update(LAYOUT_ODB=os.path.abspath(args.odb), LAYOUT_SDC=sdc, LAYOUT_LIBS=" ".join(libs),
               LAYOUT_PARASITICS="extract" if routed else "estimate", LAYOUT_REPORT=table, **environment)
    say(f"      timing at SS with {os.path.relpath(sdc, project)}, "
        f"{'extracted' if routed else 'estimated'} parasitics, log in {log}")
    begun = time.time()
    with open(log, "w") as output:
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads),
                              os.path.join(project, "scripts", "layout_clocks.tcl")],
                             stdout=output, stderr=subprocess.STDOUT, env=env, timeout=3600)
    say(f"      OpenSTA took {time.time() - begun:.0f} s")
    if run.returncode != 0 or not os.path.isfile(table):
        report("FAIL", "clock arrival", f"OpenSTA stopped with status {run.returncode}, see {log}")
        return

    # Read the arrivals
    arrivals = {}
    unclocked = []
    ended = None
    with open(table) as rows:
        for number, line in enumerate(rows, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    float(fields[2])
                elif fields[0] == "register" and len(fields) == 6:
                    middle = (float(fields[4]) + float(fields[5])) / 2
                    arrivals.setdefault(fields[1], []).append((fields[2], middle))
                elif fields[0] == "unclocked" and len(fields) == 3:
                    unclocked.append(fields[1])
                elif fields[0] == "end" and len(fields) == 2:
                    ended = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                report("FAIL", "clock arrival", f"line {number} of {table} not understood: {line.strip()[:60]}")
                return
    counted = sum(len(values) for values in arrivals.values())
    if ended is None or ended != counted or not counted:
        report("FAIL", "clock arrival", f"{table} is incomplete ({counted} registers read, end mark {ended})")
        return
    if unclocked:
        report("FAIL", "clock arrival", f"{len(unclocked)} registers with no single clock: {', '.join(unclocked[:4])}")
        return

    # Print the spread by clock, for the port registers and for all
    for clock in sorted(arrivals):
        values = arrivals[clock]
        ported = [arrival for side, arrival in values if side != "inside"]
        for group, times in (("port registers", ported), ("all registers", [arrival for _, arrival in values])):
            if not times:
                report("FAIL", f"clock arrival {clock}", f"no {group}")
                continue
            report("INFO", f"clock arrival {clock}, {group}",
                   f"{len(times):,} registers, min {min(times):.1f}, max {max(times):.1f}, "
                   f"mean {sum(times) / len(times):.1f} ps, skew {max(times) - min(times):.1f} ps")
        sides = {side: sum(1 for entry, _ in values if entry == side) for side in ("input", "output", "both")}
        say(f"      {clock} port registers: {sides['input']} capture inputs, {sides['output']} launch outputs, "
            f"{sides['both']} do both")
    report("PASS", "clock arrival", f"measured at {counted:,} registers on {', '.join(sorted(arrivals))}")


# Find the cells' SS Liberty files
def standard_libs():
    found = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for threshold in ("RVT", "LVT", "SLVT"):
            found += glob.glob(os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                                            f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
    if len(found) != 15:
        report("FAIL", "libraries", f"{len(found)} of the 15 SS Liberty files found under {flow_home}")
    return sorted(found)


# Stage tile
if args.level == "tile":
    # Check the utilization
    core_area = core.dx() * core.dy() / dbu ** 2
    cell_area = area(cells)
    utilization = cell_area / core_area
    report("PASS" if utilization <= args.utilization else "FAIL", "utilization",
           f"{100 * utilization:.1f}%, {cell_area:,.0f} of {core_area:,.0f} um2 of core, at most "
           f"{100 * args.utilization:g}%; left out: {len(kinds.get('tap', []))} taps, "
           f"{len(kinds.get('fill', []))} fill and {len(decaps)} decap cells of {area(decaps):,.0f} um2")

    check_slvt("cells")
    check_layers()
    check_clocks(os.path.join(project, "flow", "constraints", "emt_tile.sdc"), ["clk"], standard_libs(),
                 {"EMT_TILE_MODE": "func"})

    # Run the floorplan and scan rules
    log = os.path.join(out, "floorplan.log")
    say(f"      floorplan and scan rules, log in {log}")
    run = subprocess.run(["openroad", "-threads", "1", "-python", "-exit",
                          os.path.join(project, "scripts", "check_floorplan.py"), args.odb],
                         capture_output=True, text=True, timeout=1800)
    with open(log, "w") as output:
        output.write(run.stdout + run.stderr)
    rules = [line for line in run.stdout.splitlines() if re.match(r"^(ok|FAIL)\s", line)]
    broken = [line[6:] for line in rules if line.startswith("FAIL")]
    for line in broken:
        say(f"      {line}")
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("FLOORPLAN CHECK")]
    verdict = verdicts[-1] if verdicts else ""
    if verdict == "FLOORPLAN CHECK PASSED" and not broken and run.returncode == 0:
        report("PASS", "floorplan and scan rules", f"{len(rules)} of {len(rules)} hold (check_floorplan.py, {log})")
    elif verdict.startswith("FLOORPLAN CHECK FAILED") and broken:
        report("FAIL", "floorplan and scan rules", f"{len(broken)} of {len(rules)} fail (check_floorplan.py, {log})")
    else:
        report("FAIL", "floorplan and scan rules", f"no verdict from check_floorplan.py (status {run.returncode}, {log})")
    finish()

# Top level
settings = settings_of(os.path.join(project, "flow", "top", "config.mk"))
tile_master = db.findMaster("emt_tile")
bank_master = db.findMaster("fakeram7_256x256")
if tile_master is None or bank_master is None:
    report("FAIL", "macros", "the database has no emt_tile or fakeram7_256x256 master")
    finish()
tile_width = microns(tile_master.getWidth())
tile_height = microns(tile_master.getHeight())
bank_width = microns(bank_master.getWidth())
bank_height = microns(bank_master.getHeight())

# Derive the outline as the floorplan document does
# Columns of 24 um (west), eight tiles with seven 9.936 um channels and 8 um
# (east) give the width, snapped up to the 0.054 um site. The height is the
# one that makes the die 3:1, to the nearest 0.27 um row; the bank rows, two
# 30 um bus channels and the tile row stand in the middle, and the outer
# bands north and south take what they leave. The die adds 1.08 um a side.
tile_channel = (math.floor(10.0 / 0.054) - 1) * 0.054
bus_channel = 30.0
target_ratio = 3.0
margin = 1.08
west_width = float(settings.get("TOP_WEST_WIDTH", "nan"))
east_width = float(settings.get("TOP_EAST_WIDTH", "nan"))
core_width = math.ceil(round((west_width + 8 * tile_width + 7 * tile_channel + east_width) / 0.054, 6)) * 0.054
die_width = core_width + 2 * margin

# Round the rows as Tcl does, half away from zero
core_height = math.floor((die_width / target_ratio - 2 * margin) / 0.27 + 0.5) * 0.27
outer_band = (core_height - 2 * bank_height - 2 * bus_channel - tile_height) / 2
south_bank_y = margin + outer_band
tile_y = south_bank_y + bank_height + bus_channel
north_bank_y = tile_y + tile_height + bus_channel
tile_x0 = margin + west_width
tile_x1 = tile_x0 + 8 * tile_width + 7 * tile_channel
want_die = (0.0, 0.0, die_width, core_height + 2 * margin)
want_core = (margin, margin, margin + core_width, margin + core_height)
die_box = tuple(microns(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
core_box = tuple(microns(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
near = all(abs(a - b) <= 0.005 for a, b in zip(die_box + core_box, want_die + want_core))
fits = outer_band >= 0
report("PASS" if near and fits else "FAIL", "outline",
       f"die {die_box[2]:,.2f} x {die_box[3]:,.2f} um, core {core_box[2] - core_box[0]:,.2f} x "
       f"{core_box[3] - core_box[1]:,.2f} um; derived die {want_die[2]:,.2f} x {want_die[3]:,.2f} um "
       f"at {target_ratio:g}:1 with {bus_channel:g} um bus channels and outer bands of {outer_band:.2f} um"
       f"{'' if fits else ', less than none: the bank rows, bus channels and tile row do not fit'}, "
       f"from tile {tile_width} x {tile_height} um, bank {bank_width} x {bank_height} um, "
       f"west {west_width} um, east {east_width} um")

# Check the aspect ratio
ratio = (die_box[2] - die_box[0]) / (die_box[3] - die_box[1])
low = args.aspect * (1 - args.aspect_tolerance)
high = args.aspect * (1 + args.aspect_tolerance)
report("PASS" if low <= ratio <= high else "FAIL", "aspect ratio",
       f"{ratio:.2f}:1, about {args.aspect:g}:1 wanted, {low:.2f} to {high:.2f}")

# Check the tiles
# The tiles stand in one row from west to east, a tile and a channel apart,
# above the south outer band, bank row and bus channel. Macros are placed on
# the site grid, so a position may be off by up to 0.06 um.
tiles = [block.findInst(f"u_tile_{stage}") for stage in range(8)]
misplaced = []
for stage, tile in enumerate(tiles):
    if tile is None or tile.getMaster().getName() != "emt_tile":
        misplaced.append(f"u_tile_{stage} missing")
        continue
    box = tile.getBBox()
    want_x = tile_x0 + stage * (tile_width + tile_channel)
    if abs(microns(box.xMin()) - want_x) > 0.06 or abs(microns(box.yMin()) - tile_y) > 0.06 or tile.getOrient() != "R0":
        misplaced.append(f"u_tile_{stage} at ({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f}) {tile.getOrient()}, "
                         f"({want_x:.2f}, {tile_y:.2f}) R0 wanted")
report("PASS" if not misplaced else "FAIL", "tile row",
       f"{8 - len(misplaced)} of 8 tiles in place at y {tile_y:.2f} um"
       f"{': ' + '; '.join(misplaced[:3]) if misplaced else ''}")

# Check the channels between neighbouring tiles
gaps = []
for west, east in zip(tiles, tiles[1:]):
    if west is None or east is None:
        continue
    west_box = west.getBBox()
    east_box = east.getBBox()
    overlap = min(west_box.yMax(), east_box.yMax()) - max(west_box.yMin(), east_box.yMin())
    gaps.append((f"{west.getName()} to {east.getName()}", microns(east_box.xMin() - west_box.xMax()), overlap > 0))
bad = [f"{name} {gap:.3f} um" for name, gap, level in gaps if not (0 < gap <= args.channel + 1e-6 and level)]
widths = [gap for _, gap, _ in gaps]
report("PASS" if len(gaps) == 7 and not bad else "FAIL", "tile channels",
       f"{len(gaps)} channels, {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um wide, "
       f"at most {args.channel:g} um{': ' + ', '.join(bad) if bad else ''}")

# Check the banks
# Banks 0 and 1 stand in the north row and 2 and 3 in the south row, flush
# with the west or east edge of their tile's column, pin edges facing the
# middle of the column.
orients = {0: "MY", 1: "R0", 2: "R180", 3: "MX"}
banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram7_256x256":
        match = re.search(r"u_bank_(\d+)_(\d+)", inst.getName())
        if match:
            banks[(int(match.group(1)), int(match.group(2)))] = inst
astray = []
for stage in range(8):
    column_x = tile_x0 + stage * (tile_width + tile_channel)
    for number in range(4):
        inst = banks.get((stage, number))
        if inst is None:
            astray.append(f"bank {number} of tile {stage} missing")
            continue
        want_x = column_x + (tile_width - bank_width if number % 2 else 0)
        want_y = north_bank_y if number < 2 else south_bank_y
        box = inst.getBBox()
        if (abs(microns(box.xMin()) - want_x) > 0.06 or abs(microns(box.yMin()) - want_y) > 0.06
                or inst.getOrient() != orients[number]):
            astray.append(f"{inst.getName()} at ({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f}) "
                          f"{inst.getOrient()}, ({want_x:.2f}, {want_y:.2f}) {orients[number]} wanted")
unnamed = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x256") - len(banks)
astray += [f"{unnamed} banks with no u_bank name"] if unnamed else []
report("PASS" if not astray else "FAIL", "bank placement",
       f"{32 - len(astray)} of 32 banks in place, rows at y {south_bank_y:.2f} and {north_bank_y:.2f} um"
       f"{': ' + '; '.join(astray[:3]) if astray else ''}")

# Keep logic out of the outer bands
# The west column and the east strip run the core's full height, so the
# bands span the tile columns alone. The bank clock buffers stand beside the
# banks' clock pins at the banks' outer edges and may reach into a band.
bands = [("south", margin, south_bank_y), ("north", north_bank_y + bank_height, margin + core_height)]
allowed = {"tap": 0, "fill": 0, "decap": 0, "bank clock buffer": 0}
intruders = []
unplaced = 0
if fits:
    x0, x1 = round(tile_x0 * dbu), round(tile_x1 * dbu)
    edges = [(round(bottom * dbu), round(top * dbu)) for _, bottom, top in bands]
    for inst in block.getInsts():
        kind = kind_of(inst.getMaster())
        if kind == "macro":
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        if box.xMax() <= x0 or box.xMin() >= x1:
            continue
        if not any(box.yMax() > bottom and box.yMin() < top for bottom, top in edges):
            continue
        if kind in allowed:
            allowed[kind] += 1
        elif inst.getName().startswith("bank_clock_"):
            allowed["bank clock buffer"] += 1
        else:
            intruders.append(inst)
intruders.sort(key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
listed = [f"{inst.getName()} ({inst.getMaster().getName()}) at ({microns(inst.getBBox().xMin()):.2f}, "
          f"{microns(inst.getBBox().yMin()):.2f})" for inst in intruders[:4]]
spans = ", ".join(f"{name} y {bottom:.2f} to {top:.2f}" for name, bottom, top in bands)
report("PASS" if fits and not intruders and not unplaced else "FAIL", "outer bands",
       f"{len(intruders):,} logic cells in the bands ({spans}, x {tile_x0:.2f} to {tile_x1:.2f} um)"
       f"{': ' + '; '.join(listed) if listed else ''}; allowed there: "
       f"{', '.join(f'{count:,} {kind}' for kind, count in allowed.items())}"
       f"{f'; {unplaced:,} cells not placed, so not judged' if unplaced else ''}"
       f"{'' if fits else '; not judged, the outline leaves no band'}")

# Hold the pins to their sides and layers
# Keys, clock and reset face the ingress register level with the tile row,
# the results tile 7's lookup bus outputs, and the AXI4-Lite, its clock and
# reset and the scan pins the west column's south edge.
sides = [
    ("west", ["key_*", "clk", "rst_n"], "M4", (tile_y - 20, tile_y + tile_height + 20)),
    ("east", ["res_*"], "M4", (tile_y, tile_y + tile_height)),
    ("south", ["axi_*", "aclk", "aresetn", "scan_en", "scan_in*", "scan_out*"], "M5", (margin, tile_x0)),
]
edge_of = {"west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax(),
           "south": lambda box: box.yMin() == die.yMin(), "north": lambda box: box.yMax() == die.yMax()}
members = {side: [] for side, _, _, _ in sides}
strays = []
supplies = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or (net is not None and net.getSigType() in ("POWER", "GROUND")):
        supplies += 1
        continue
    matched = [side for side, patterns, _, _ in sides if any(fnmatch.fnmatchcase(bterm.getName(), pattern)
                                                              for pattern in patterns)]
    if len(matched) == 1:
        members[matched[0]].append(bterm)
    else:
        strays.append(f"{bterm.getName()} ({' and '.join(matched) if matched else 'no side'})")
signals = sum(len(pins) for pins in members.values()) + len(strays)
report("PASS" if not strays and signals else "FAIL", "pin sides",
       f"{signals - len(strays)} of {signals} signal pins named for exactly one side"
       f"{': ' + ', '.join(strays[:4]) if strays else ''}; {supplies} supply pins left out")

for side, patterns, layer, (low, high) in sides:
    faults = []
    for bterm in members[side]:
        boxes = [box for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE" for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"{bterm.getName()} unplaced")
            continue
        for box in boxes:
            touched = [edge for edge, test in edge_of.items() if test(box)]
            layer_name = box.getTechLayer().getName() if box.getTechLayer() is not None else "no layer"
            along = (box.yMin(), box.yMax()) if side in ("west", "east") else (box.xMin(), box.xMax())
            inside = along[0] >= round(low * dbu) and along[1] <= round(high * dbu)
            if touched != [side] or layer_name != layer or not inside:
                faults.append(f"{bterm.getName()} on {layer_name} at ({microns(box.xMin()):.2f}, "
                              f"{microns(box.yMin()):.2f}), {'/'.join(touched) or 'no'} edge")
                break
    axis = "y" if side in ("west", "east") else "x"
    report("PASS" if members[side] and not faults else "FAIL", f"{side} pins",
           f"{len(members[side]) - len(faults)} of {len(members[side])} ({', '.join(patterns)}) on {layer} "
           f"at the {side} edge, {axis} {low:.2f} to {high:.2f} um{': ' + '; '.join(faults[:4]) if faults else ''}")

check_slvt("own cells")
check_layers()

# Measure the clocks with the tile's views
views = args.tile_views
if views is None:
    views = os.path.join(project, "build", "emt_tile", "abstract")
    if not os.path.isfile(os.path.join(views, "emt_tile_ss.lib")):
        views = os.path.join(project, "build", "emt_tile", "abstract-placed")
say(f"      tile timing from {os.path.join(views, 'emt_tile_ss.lib')}")
check_clocks(os.path.join(project, "flow", "constraints", "emt_top_func.sdc"), ["clk", "aclk"],
             standard_libs() + [os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", "fakeram7_256x256.lib"),
                                os.path.join(views, "emt_tile_ss.lib")], {})
finish()
