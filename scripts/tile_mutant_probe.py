#!/usr/bin/env python3
# Tile mutant probe

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "probe-mutants"
BENCH = ROOT / "tests" / "cases" / "tile_mutant_probe_tb.sv"
TILE = ROOT / "rtl" / "emt_tile.sv"
RTL = ["emt_pkg.sv", "emt_icg.sv", "emt_tile_hash.sv", "emt_tile_ecc.sv", "emt_tile_merge.sv",
       "emt_tile_response.sv", "emt_tile.sv"]
JOBS = 2
BUILD_LIMIT = 240
RUN_LIMIT = 120
RANDOM_SEEDS = (1, 2, 3, 4, 5)
RANDOM_CYCLES = 30000
KIND = {0: "none", 1: "victim", 2: "free", 3: "hit"}

# Mutant edits of the tile
RESET_ANCHOR = "    if (!reset_n) bist_fail <= '0;\n"
READ_GATE_ANCHOR = """    emt_icg u_read_icg (
      .clk(clk),
      .enable(t2_read),
      .scan_en(scan_en),
"""
MUTANTS = {
    "mutant13": (RESET_ANCHOR, RESET_ANCHOR.replace("'0;", "4'b1000;")),
    # Tie the pin in g_read[2] alone, as the netlist fault does; the other three gates keep scan_en.
    "mutant4": (READ_GATE_ANCHOR, READ_GATE_ANCHOR.replace(".scan_en(scan_en)", ".scan_en(b == 2 ? 1'b1 : scan_en)")),
}

# Kit clock gate model
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""

START = time.monotonic()


def say(text):
    print(f"tile_mutant_probe: [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"tile mutant probe: FAIL {text}", flush=True)
    sys.exit(1)


def shown(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Plant the tile copies
def plant(out, unplanted):
    original = TILE.read_text()
    copies = []
    for name in ("unmutated", "mutant13", "mutant4"):
        text = original
        edits = [("module emt_tile\n", f"module emt_tile_{name}\n")]
        if name in MUTANTS and name != unplanted:
            edits.append(MUTANTS[name])
        for anchor, replacement in edits:
            if text.count(anchor) != 1:
                fail(f"the anchor of copy {name} is found {text.count(anchor)} times in rtl/emt_tile.sv, "
                     f"not once:\n{anchor}")
            text = text.replace(anchor, replacement)
        path = out / f"emt_tile_{name}.sv"
        path.write_text(text)
        changed = [f"    {before.rstrip()}  ->  {after.strip()}"
                   for before, after in zip(original.splitlines(), text.splitlines()) if before != after]
        say(f"copy {name}: {len(changed)} line(s) changed\n" + "\n".join(changed))
        copies.append(path)
    return copies


# Build with Verilator
def build(out, copies):
    gate = out / "clock_gate.sv"
    gate.write_text(CLOCK_GATE)
    shutil.rmtree(out / "obj", ignore_errors=True)
    sources = [gate, *(ROOT / "rtl" / name for name in RTL), *copies, BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tile_mutant_probe_tb",
               "--Mdir", str(out / "obj"), "-o", "probe_tb", *map(str, sources)]
    log = out / "build.log"
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT)
        except subprocess.TimeoutExpired:
            fail(f"verilator timed out after {BUILD_LIMIT} s, see {shown(log)}")
    binary = out / "obj" / "probe_tb"
    if done.returncode != 0 or not binary.is_file():
        print("\n".join("    " + line for line in log.read_text(errors="replace").splitlines()[-15:]))
        fail(f"verilator exited with {done.returncode}, see {shown(log)}")
    return binary


# Run one case
def run(binary, out, name, plusargs):
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        try:
            done = subprocess.run([str(binary), *plusargs], cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = None
    return name, log, code


# Read one run's log
def parse(name, log, code):
    text = log.read_text(errors="replace")
    if code is None:
        return None, None, f"run {name} timed out after {RUN_LIMIT} s, see {shown(log)}"
    trouble = re.search(r"^.*(ERROR|%Error|%Fatal|Assertion failed).*$", text, re.M)
    if code != 0 or trouble or "tile_mutant_probe: DONE" not in text:
        reason = trouble.group(0) if trouble else f"exit {code}, no DONE"
        return None, None, f"run {name}: {reason}, see {shown(log)}"
    summary = re.search(r"SUMMARY (.*)$", text, re.M)
    if not summary:
        return None, None, f"run {name} printed no summary, see {shown(log)}"
    summary = dict(item.split("=") for item in summary.group(1).split())
    firsts = {}
    for copy, cycle, outputs in re.findall(r"FIRST copy=(\S+) cycle=(\d+) outputs=(\S+)", text):
        firsts[copy] = None
        if outputs != "none":
            diff = re.search(rf"DIFF copy={copy} cycle=(\d+) class=(\S+) outputs=(\S+)", text)
            detail = re.search(rf"DETAIL copy={copy} design kind=(\d) loc=\S+ word\[31:0\]=(\S+), "
                               rf"copy kind=(\d) loc=\S+ word\[31:0\]=(\S+)", text)
            firsts[copy] = {"cycle": int(diff.group(1)), "class": diff.group(2),
                            "outputs": diff.group(3).split(","), "detail": detail.groups()}
    if set(firsts) != {"unmutated", "mutant13", "mutant4"}:
        return None, None, f"run {name} reports copies {sorted(firsts)}, see {shown(log)}"
    return summary, firsts, None


# Check a directed case
def expect(name, firsts, copy, where, output):
    faults = []
    for other, first in firsts.items():
        if other != copy and first:
            faults.append(f"{name}: {other} differs at cycle {first['cycle']} ({first['class']}, "
                          f"{','.join(first['outputs'])})")
    first = firsts[copy]
    if not first:
        faults.append(f"{name}: {copy} never differs from the design")
    elif first["class"] != where or output not in first["outputs"]:
        faults.append(f"{name}: {copy} differs first at cycle {first['cycle']} in {first['class']} at "
                      f"{','.join(first['outputs'])}, expected {where} at {output}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Drive emt_tile and copies with tile mutants 13 and 4 from the "
                                     "same inputs and compare their outputs in every cycle.")
    parser.add_argument("--unplanted", choices=("4", "13"),
                        help="leave this mutant out of its copy; the probe must then fail")
    parser.add_argument("--cycles", type=int, default=RANDOM_CYCLES, help="cycles of each random run")
    args = parser.parse_args()
    unplanted = f"mutant{args.unplanted}" if args.unplanted else None

    # Tools, sources and output folder
    if not shutil.which("verilator"):
        fail("verilator is not on PATH")
    for path in (BENCH, *(ROOT / "rtl" / name for name in RTL)):
        if not path.is_file():
            fail(f"{shown(path)} is missing")
    out = OUT / f"unplanted-{args.unplanted}" if unplanted else OUT
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()
    say(f"output in {shown(out)}" + (f", {unplanted} left unplanted" if unplanted else ""))

    copies = plant(out, unplanted)
    say(f"building with verilator, {JOBS} jobs")
    binary = build(out, copies)
    say("built")

    # Directed and random runs
    runs = [("collect", ["+case=collect"]), ("probe_clear", ["+case=probe_clear"])]
    runs += [(f"random_{seed}", ["+case=random", f"+seed={seed}", f"+cycles={args.cycles}"]) for seed in RANDOM_SEEDS]
    say("running " + ", ".join(name for name, _ in runs))
    results = {}
    with ThreadPoolExecutor(JOBS) as pool:
        for name, log, code in pool.map(lambda entry: run(binary, out, *entry), runs):
            summary, firsts, fault = parse(name, log, code)
            results[name] = (summary, firsts, fault)
            if fault:
                say(fault)
                continue
            seen = ", ".join(f"{copy} at cycle {first['cycle']} ({first['class']}: {','.join(first['outputs'])})"
                             if first else f"{copy} none" for copy, first in firsts.items())
            say(f"run {name}: {summary['cycles']} cycles, first differences: {seen}")
            if name.startswith("random"):
                say(f"run {name}: {summary['lookups']} lookups ({summary['hits']} hits), probes "
                    f"{summary['probes_none']} none {summary['probes_victim']} victim {summary['probes_free']} "
                    f"free {summary['probes_hit']} hit, {summary['writes']} writes, {summary['collects']} collects "
                    f"({summary['failing_collects']} failing), {summary['resets']} resets")

    # Verdict
    faults = [fault for _, _, fault in results.values() if fault]
    if faults:
        fail("; ".join(faults))
    faults += expect("collect", results["collect"][1], "mutant13", "collect_response", "mrsp_out_word")
    faults += expect("probe_clear", results["probe_clear"][1], "mutant4", "probe_response", "mrsp_out_kind")
    collect = results["collect"][1]["mutant13"]
    clear = results["probe_clear"][1]["mutant4"]
    if collect and (collect["detail"][1], collect["detail"][3]) != ("00000000", "80000000"):
        faults.append(f"collect: word[31:0] {collect['detail'][1]} in the design and {collect['detail'][3]} in "
                      f"mutant 13, expected 00000000 and 80000000 (bit 4 * 7 + 3)")
    if clear and (clear["detail"][0], clear["detail"][2]) != ("1", "2"):
        faults.append(f"probe_clear: kind {KIND[int(clear['detail'][0])]} in the design and "
                      f"{KIND[int(clear['detail'][2])]} in mutant 4, expected victim and free")
    random_runs = [results[name] for name, _ in runs if name.startswith("random")]
    for name, (summary, firsts, _) in zip((n for n, _ in runs if n.startswith("random")), random_runs):
        faults += [f"{name}: {copy} differs at cycle {first['cycle']} ({first['class']}, {','.join(first['outputs'])})"
                   for copy, first in firsts.items() if first]
    totals = {key: sum(int(summary[key]) for summary, _, _ in random_runs)
              for key in ("cycles", "hits", "probes_victim", "probes_free", "probes_hit", "writes", "collects")}
    thin = [key for key, value in totals.items() if value == 0]
    if thin:
        faults.append(f"the random runs never reach {', '.join(thin)}")
    if faults:
        fail("; ".join(faults))

    print(f"tile mutant probe: PASS mutant 13 differs in the collect response at cycle {collect['cycle']} "
          f"(word[31:0] {collect['detail'][1]} in the design, {collect['detail'][3]} in the mutant), mutant 4 in "
          f"the probe response at cycle {clear['cycle']} ({KIND[int(clear['detail'][0])]} in the design, "
          f"{KIND[int(clear['detail'][2])]} in the mutant), the unmutated copy never; "
          f"{len(random_runs)} random runs, {totals['cycles']:,} cycles, no difference; "
          f"{time.monotonic() - START:.0f} s", flush=True)


if __name__ == "__main__":
    main()
