#!/usr/bin/env python3
"""Four-state reset simulation of emt_top in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TB = ROOT / "tb" / "reset"
OUT = ROOT / "build" / "checks" / "reset"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODEL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
BANK_BLACKBOX = FLOW_HOME / "platforms/asap7/verilog/fakeram7_256x256.sv"
THREADS = 2
TIME_LIMIT = 600

# Each case: the reads it makes and the fewest clk cycles it must check
CASES = {
    "full": {"reads": 2, "cycles": 900},
    "separate": {"reads": 3, "cycles": 450},
}

# Registers whose reset can be removed to show that the check fails. Each edit replaces exactly
# one line of a copy of the RTL.
DROPS = {
    "rvalid": ("rtl/emt_axi.sv", "    if (!aresetn) begin\n      rvalid_q <= 1'b0;",
               "    if (!aresetn) begin\n      rvalid_q <= rvalid_q;"),
    "bvalid": ("rtl/emt_axi.sv", "    if (!aresetn) begin\n      bvalid_q <= 1'b0;",
               "    if (!aresetn) begin\n      bvalid_q <= bvalid_q;"),
}

SUMMARY_KEYS = {"case", "cycles", "checked", "unknown", "errors", "results", "expected", "reads", "unknown_bank_reads"}

START = time.monotonic()


def say(text):
    print(f"reset_sim: [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"reset four-state simulation: FAIL {text}", flush=True)
    sys.exit(1)


def run(command, log):
    """Run one tool with its output in log, and fail on a bad exit or a time-out."""
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, cwd=Path(log).parent, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {TIME_LIMIT} s, see {log}")
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join("    " + line for line in tail))
        fail(f"{command[0]} exited with {done.returncode}, see {log}")


def design_files(work, design_file):
    design = json.loads(design_file.read_text())
    if design["top"] != "emt_top":
        fail(f"{design_file.relative_to(ROOT)} names top {design['top']}")
    return [work / name for name in design["files"]]


def drop_reset(name, work):
    """Copy the RTL into work and remove the reset of one register."""
    path, old, new = DROPS[name]
    shutil.copytree(ROOT / "rtl", work / "rtl")
    target = work / path
    text = target.read_text()
    if text.count(old) != 1:
        fail(f"the reset of {name} is not found exactly once in {path}, the edit would not apply")
    target.write_text(text.replace(old, new))
    changed = subprocess.run(["diff", str(ROOT / path), str(target)], capture_output=True, text=True).stdout
    lines = "\n".join("    " + line for line in changed.splitlines())
    say(f"removed the reset of {name} in a copy of {path}:\n{lines}")


def convert(files, out):
    """Elaborate the RTL with read_slang into a Verilog netlist that Icarus can read."""
    netlist = out / "emt_top_sim.v"
    script = out / "convert.ys"
    # X in the conversion. An if or case becomes a ? : multiplexer, which gives X wherever its
    # choices differ when the select is unknown, where RTL simulation takes the else branch or the
    # default, so the netlist is the more pessimistic. pmuxtree builds such trees from parallel
    # multiplexers, which write_verilog would otherwise print as casez, taking the default on an
    # unknown select. Every register becomes a reset_flop, the testbench's register model, with no
    # initial value. The engine's two immediate assertions are dropped.
    script.write_text("\n".join([
        f"read_verilog -sv -lib {BANK_BLACKBOX} {TB / 'flop_model.v'}",
        f"read_liberty -lib {CELL_LIBERTY}",
        f"read_slang -j {THREADS} --top emt_top " + " ".join(str(f) for f in files),
        "hierarchy -top emt_top",
        "delete t:$check",
        "dffunmap",
        f"techmap -map {TB / 'flop_map.v'} t:$dff",
        "pmuxtree",
        "select -assert-none t:$*dff* t:$*dlatch* t:$sr t:$mem* t:$pmux t:$print",
        "opt_clean",
        "stat",
        f"write_verilog -noattr {netlist}",
        "",
    ]))
    run(["yosys", "-q", "-l", str(out / "convert.log"), "-s", str(script)], out / "convert.stdout")

    text = netlist.read_text()
    if re.search(r"^\s*initial\b", text, re.M) or re.search(r"^\s*reg\b[^;]*=", text, re.M):
        fail(f"the netlist gives registers initial values, see {netlist}")
    flops = len(re.findall(r"^\s*reset_flop\b", text, re.M))
    banks = len(re.findall(r"^\s*fakeram7_256x256\b", text, re.M))
    gates = len(re.findall(r"^\s*ICGx1_ASAP7_75t_R\b", text, re.M))
    if flops == 0 or banks != 32:
        fail(f"the netlist has {flops} registers and {banks} banks, expected registers and 32 banks")
    say(f"netlist {netlist.name}: {flops} registers, {banks} banks, {gates} clock gates")
    return netlist


def parse(case, log):
    """Read the summary of one case, and give its verdict and figures."""
    text = log.read_text(errors="replace")
    summary = re.search(r"^reset_tb: SUMMARY (.*)$", text, re.M)
    if not summary:
        return False, f"case {case} printed no summary, see {log}", None
    figures = {}
    for item in summary.group(1).split():
        key, _, value = item.partition("=")
        if key != "case" and not value.isdigit():
            return False, f"case {case}: cannot read '{item}' in its summary", None
        figures[key] = value if key == "case" else int(value)
    missing = SUMMARY_KEYS - set(figures)
    if missing:
        return False, f"case {case}: summary lacks {', '.join(sorted(missing))}", None
    first = re.search(r"^reset_tb: UNKNOWN (\S+) = \S+ in cycle (\d+) \((\d+) after the release\), "
                      r"sampled at (\S+) ns", text, re.M)
    error = re.search(r"^reset_tb: ERROR (.*)$", text, re.M)
    need = CASES[case]
    if figures["unknown"] > 0 or first:
        where = "not named"
        if first:
            name, cycle, after, at = first.groups()
            where = f"{name} in cycle {cycle} ({after} after the release) at {at} ns"
        return False, f"case {case}: first unknown output {where}, {figures['unknown']} unknown samples", figures
    if figures["errors"] > 0 or error:
        return False, f"case {case}: {figures['errors']} errors, first: {error.group(1) if error else 'not printed'}", \
            figures
    if figures["results"] == 0 or figures["results"] != figures["expected"]:
        return False, f"case {case}: {figures['results']} results of {figures['expected']} expected", figures
    if figures["reads"] != need["reads"] or figures["checked"] < need["cycles"]:
        return False, f"case {case}: {figures['reads']} of {need['reads']} reads, {figures['checked']} cycles " \
            f"checked of at least {need['cycles']}", figures
    return True, "", figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drop-reset", choices=sorted(DROPS),
                        help="run on a copy of the RTL with this register's reset removed, which must fail")
    parser.add_argument("--design", default="designs/emt_top.json",
                        help="design file whose RTL is simulated, such as the ECO's patched copy")
    parser.add_argument("--out", help="output folder, by default build/checks/reset")
    args = parser.parse_args()
    design_file = ROOT / args.design
    if not design_file.is_file():
        fail(f"{args.design} is missing")

    # Tools and kit files
    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")

    # Icarus 12 leaves the delayed clock of the kit's clock gate undriven, so version 13 is needed
    for tool in ("iverilog", "vvp"):
        banner = subprocess.run([tool, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
        version = re.search(r"version (\d+)", banner)
        if not version or int(version.group(1)) < 13:
            first_line = banner.splitlines()[0] if banner else "no banner"
            fail(f"{shutil.which(tool)} is not Icarus Verilog 13 or later: {first_line}")
    for path in (CELL_MODEL, CELL_LIBERTY, BANK_BLACKBOX):
        if not path.is_file():
            fail(f"{path} is missing")

    # Output folder, and the RTL to simulate
    base = ROOT / args.out if args.out else OUT
    out = base / f"drop-{args.drop_reset}" if args.drop_reset else base
    out.mkdir(parents=True, exist_ok=True)
    for name in ("emt_top_sim.v", "convert.ys", "convert.log", "convert.stdout", "reset_tb.vvp", "compile.log",
                 *(f"{case}.log" for case in CASES)):
        (out / name).unlink(missing_ok=True)
    if args.drop_reset:
        shutil.rmtree(out / "rtl", ignore_errors=True)
        drop_reset(args.drop_reset, out)
        files = design_files(out, design_file)
    else:
        files = design_files(ROOT, design_file)
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
    say(f"output in {out.relative_to(ROOT)}")

    say(f"converting {len(files)} RTL files with yosys read_slang, {THREADS} threads")
    netlist = convert(files, out)

    say("compiling with iverilog")
    sources = [TB / "reset_tb.sv", TB / "bank_model.v", TB / "flop_model.v", netlist, CELL_MODEL]
    run(["iverilog", "-g2012", "-s", "reset_tb", "-o", str(out / "reset_tb.vvp"), *map(str, sources)],
        out / "compile.log")

    # Both cases at once, one thread each
    say("running cases " + ", ".join(CASES))
    running = {}
    for case in CASES:
        log = open(out / f"{case}.log", "w")
        running[case] = (subprocess.Popen(["vvp", "-n", str(out / "reset_tb.vvp"), f"+case={case}"], cwd=out,
                                          stdout=log, stderr=subprocess.STDOUT), log)
    verdicts = []
    for case, (process, log) in running.items():
        try:
            code = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        log.close()
        if code is None:
            verdicts.append((False, f"case {case} timed out after {TIME_LIMIT} s", None))
        elif code != 0:
            verdicts.append((False, f"case {case}: vvp exited with {code}, see {out / (case + '.log')}", None))
        else:
            verdicts.append(parse(case, out / f"{case}.log"))
        passed, reason, figures = verdicts[-1]
        if figures:
            say(f"case {case}: {figures['checked']} cycles checked after the release, {figures['unknown']} unknown "
                f"samples, {figures['errors']} errors, {figures['results']} of {figures['expected']} results, "
                f"{figures['reads']} reads, {figures['unknown_bank_reads']} bank reads of unknown words")
        if not passed:
            say(reason)

    failures = [reason for passed, reason, _ in verdicts if not passed]
    if failures:
        fail("; ".join(failures))
    summary = ", ".join(f"{figures['case']} {figures['checked']} cycles {figures['results']} results "
                        f"{figures['reads']} reads" for _, _, figures in verdicts)
    print(f"reset four-state simulation: PASS no control output unknown after reset ({summary}), "
          f"{time.monotonic() - START:.0f} s", flush=True)


if __name__ == "__main__":
    main()
