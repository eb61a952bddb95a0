#!/usr/bin/env python3
# ECO mutant run

import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "emt_top_eco.json"
SIGNOFF = ROOT / "signoff" / "emt_top_eco.toml"
ECO_SRC = ROOT / "build" / "eco" / "src"
OUT = ROOT / "build" / "eco-mutants"
EQUIVALENT = ROOT / "tests" / "cases" / "eco_mutants_equivalent.txt"
BUILD_JOBS = 2
MAX_JOBS = 3

# The kit's clock gate, as scripts/fill_run.sh models it
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""

HEADERS = ("diff ", "--- ", "index ", "new file", "deleted file", "old mode", "new mode", "Only in")
HUNK = re.compile(r"@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
WIRING = re.compile(r"\s*(//|$|(input|output|inout|logic|wire|reg)\b|\.\w+\s*\(|always|(begin|end)\s*(//.*)?$)")
DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\b\s*(\[[^\]]*\])?\s*(\w+)", re.M)
SIZED = re.compile(r"\b(\d+)'([bdh])([0-9a-fA-F_]+)\b")
FILL = re.compile(r"(?<![\w'])'([01])\b")
CONSTANT = re.compile(rf"(?:{SIZED.pattern}|{FILL.pattern})")
OPERAND = re.compile(r"(!\s*)?(?<![\w'])([a-z_]\w*)(\[\d+\])?")
RESET = re.compile(r"\bif\s*\(\s*!\s*(\w+)\s*\)\s*(\w+)\s*<=\s*([^;]+);")
REGISTER = re.compile(r"\b(\w+)\s*<=\s*([^;]+);")
SWAPS = {"&&": "||", "||": "&&", "==": "!=", "!=": "=="}
KEYWORDS = {"assign", "if", "else", "begin", "end", "logic"}
TROUBLE = re.compile(r".*(BENCH FAIL|%Error|%Fatal|\$error|Assertion failed|Segmentation fault|core dumped).*")
START = time.monotonic()


def say(text):
    print(f"eco_mutants: [{time.monotonic() - START:7.1f} s] {text}", flush=True)


def shown(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def fail(text):
    print(f"ECO MUTANTS: FAIL {text}", flush=True)
    sys.exit(2)


@dataclass
class Mutant:
    number: int
    path: str
    line: int
    change: str
    original: str
    mutated: str
    text: str
    verdict: str = ""
    run: str = ""
    reason: str = ""


# Patch reading

def added_lines(patch):
    """{path: {line: text}} of the lines a unified diff adds, numbered as in the patched file."""
    added, path, old_left, new_left, line = {}, None, 0, 0, 0
    for number, raw in enumerate(patch.read_text().splitlines(), 1):
        if old_left or new_left:
            kind, text = (raw[:1] or " "), raw[1:]
            if kind == "\\":
                continue
            if kind not in " +-":
                fail(f"{shown(patch)}:{number}: hunk line starts with {kind!r}")
            if kind != "+":
                old_left -= 1
            if kind != "-":
                if kind == "+":
                    added[path][line] = text
                new_left -= 1
                line += 1
            if old_left < 0 or new_left < 0:
                fail(f"{shown(patch)}:{number}: hunk longer than its header says")
        elif raw.startswith("+++ "):
            path = re.sub(r"^b/", "", raw[4:].split("\t")[0].strip())
            added.setdefault(path, {})
        elif hunk := HUNK.match(raw):
            if path is None:
                fail(f"{shown(patch)}:{number}: hunk before any +++ header")
            old_left, line, new_left = int(hunk[1] or 1), int(hunk[2]), int(hunk[3] or 1)
        elif not raw.startswith(HEADERS):
            fail(f"{shown(patch)}:{number}: line outside any hunk: {raw[:60]!r}")
    if old_left or new_left:
        fail(f"{shown(patch)}: the last hunk ends early")
    if not any(added.values()):
        fail(f"{shown(patch)} adds no lines")
    return added


def check_applied(added, folder, patch):
    """Fail unless every added line sits at its number in the patched copy."""
    for path, lines in added.items():
        target = folder / path
        if not target.is_file():
            fail(f"{shown(target)} is missing; run make eco-src")
        text = target.read_text().splitlines()
        for number, line in lines.items():
            if number > len(text) or text[number - 1] != line:
                fail(f"{shown(target)}:{number} is not the line that {patch.name} adds; run make eco-src")


# Mutant enumeration

def one_bit(text):
    return {name: not width for width, name in DECLARATION.findall(text)}


def line_sites(code, bits):
    """(start, end, replacement, change) of every mutation inside one line of code."""
    sites = []
    reset = RESET.search(code)

    # Lose a reset, or invert its value through the constant rule below
    if reset:
        condition = code.index("(", reset.start())
        sites.append((condition + 1, code.index(")", condition), "1'b0", f"lose the reset of {reset[2]}"))

    # Swap logical and equality operators, turn + into -, drop a !
    for match in re.finditer(r"&&|\|\||==|!=", code):
        sites.append((match.start(), match.end(), SWAPS[match[0]], f"{match[0]} to {SWAPS[match[0]]}"))
    for match in re.finditer(r"(?<=[\s)}])\+(?=\s)", code):
        sites.append((match.start(), match.end(), "-", "+ to -"))
    for match in re.finditer(r"!(?!=)", code):
        sites.append((match.start(), match.end(), "", "drop !"))

    # Invert the conditions of an if and of a ? :
    for match in re.finditer(r"\bif\s*\(([^()!]*)\)", code):
        sites.append((match.start(1), match.end(1), f"!({match[1]})", "invert the condition"))
    for match in re.finditer(r"(\w+(?:\[\d+\])?)\s*\?", code):
        sites.append((match.start(1), match.start(1), "!", "invert the condition"))

    # Set a constant to all ones, or flip its bit 0
    for match in SIZED.finditer(code):
        width, base, digits = int(match[1]), match[2], match[3].replace("_", "")
        value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
        ones = "1'b1" if width == 1 else f"{width}'h{(1 << width) - 1:X}"
        flipped = f"{width}'b{value ^ 1}" if width == 1 else f"{width}'d{value ^ 1}"
        for replacement in dict.fromkeys([ones, flipped]):
            if replacement != match[0]:
                sites.append((match.start(), match.end(), replacement, f"{match[0]} to {replacement}"))
    for match in FILL.finditer(code):
        for replacement in ["'1" if match[1] == "0" else "'0", "1"]:
            sites.append((match.start(), match.end(), replacement, f"{match[0]} to {replacement}"))
    for match in re.finditer(r"\b(\w+)\[(\d+)\]", code):
        index = str(int(match[2]) ^ 1)
        sites.append((match.start(2), match.end(2), index, f"{match[0]} to {match[1]}[{index}]"))

    # Stick a one-bit operand where it is used: at 1 in an AND, at 0 in an OR, either way alone
    if not reset:
        for match in OPERAND.finditer(code):
            name, select = match[2], match[3]
            before, after = code[:match.start()].rstrip(), code[match.end():].lstrip()
            if name in KEYWORDS or after.startswith(("(", "<=")) or re.match(r"=(?!=)", after):
                continue
            if not (select or bits.get(name)) or before.endswith(("'(", ".")):
                continue
            if before.endswith("&&") or after.startswith("&&"):
                values = ["1"]
            elif before.endswith("||") or after.startswith("||"):
                values = ["0"]
            elif before.endswith(("=", "(", "?")) and after.startswith((";", ")", "?")):
                values = ["0", "1"]
            else:
                continue
            for value in values:
                sites.append((match.start(), match.end(), f"1'b{value}", f"{match[0]} stuck at {value}"))

    # Stick a register: hold it where it loads a constant, else fix its input
    for match in REGISTER.finditer(code):
        if reset:
            break
        target, value = match[1], match[2].strip()
        if CONSTANT.fullmatch(value):
            sites.append((match.start(2), match.end(2), target, f"{target} holds"))
        elif bits.get(target):
            for bit in "01":
                sites.append((match.start(2), match.end(2), f"1'b{bit}", f"{target} input stuck at {bit}"))
    return sites


def flat(part):
    return " ".join(piece.strip() for piece in part.splitlines())


def enumerate_mutants(patches):
    """The mutants of every added line of the RTL patches, in patch, line and column order."""
    mutants, seen = [], set()
    for patch in patches:
        for path, lines in added_lines(patch).items():
            text = (ECO_SRC / path).read_text()
            starts = [0] + [index + 1 for index, char in enumerate(text) if char == "\n"]
            bits = one_bit(text)
            for number in sorted(lines):
                line = lines[number]
                if WIRING.match(line):
                    continue
                code = line.split("//")[0]
                base = starts[number - 1]
                sites = line_sites(code, bits)

                # Stick the result of a one-bit assign, which may run over several lines
                assign = re.match(r"\s*assign\s+(\w+)\s*=\s*", code)
                if assign and bits.get(assign[1]):
                    end = text.index(";", base + assign.end())
                    for bit in "01":
                        sites.append((assign.end(), end - base, f"1'b{bit}", f"{assign[1]} stuck at {bit}"))
                if not sites:
                    fail(f"{path}:{number}: no mutation rule fits the added line {line.strip()!r}")

                for start, end, replacement, change in sites:
                    mutated = text[:base + start] + replacement + text[base + end:]
                    if mutated == text or (path, mutated) in seen:
                        continue
                    seen.add((path, mutated))
                    last = text.find("\n", base + end)
                    last = len(text) if last < 0 else last
                    span = text[base:last]
                    changed = mutated[base:last + len(mutated) - len(text)]
                    mutants.append(Mutant(len(mutants) + 1, path, number, change, flat(span), flat(changed), mutated))
    return mutants


# Build and run

def build(folder, rtl, bench, design, models):
    """Build the bench around the RTL in folder, and return the program or None with the log."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "clock_gate.sv").write_text(CLOCK_GATE)
    files = [rtl / Path(name).relative_to("build/eco/src/rtl") for name in design["files"]]
    files += [bench / Path(name).relative_to("build/eco/src/tb") for name in design["bench"]["files"]]
    for path in files + models:
        if not path.is_file():
            fail(f"{path} is missing")

    # Put the packages ahead of the bank model, which imports the bench's package
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    ordered = [folder / "clock_gate.sv", *packages, *models, *(path for path in files if path not in packages)]

    # Compile at -O0: optimising the bench's long processes takes minutes per build for runs of seconds
    argv = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            "-j", str(BUILD_JOBS), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
            "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench", *map(str, ordered)]
    log = folder / "build.log"
    with open(log, "w") as handle:
        done = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    program = folder / "obj" / "bench"
    return (program if done.returncode == 0 and program.is_file() else None), log


def judge(text, code):
    """Why a run is no pass, or None."""
    trouble = TROUBLE.search(text)
    if trouble:
        return trouble[0].strip()[:200]
    if code:
        return f"killed by signal {-code}" if code < 0 else f"exit code {code}"
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if lines[-1:] != ["BENCH PASS"]:
        return f"last line {lines[-1][:120]!r}" if lines else "no output"
    return None


def run_bench(program, plusarg, period, log, timeout):
    """One bench run with sign-off's seed and the clock period last, judged."""
    argv = [str(program), "+verilator+seed+1", plusarg, period]
    with open(log, "w") as handle:
        try:
            done = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"hang: no verdict after {timeout} s"
    return judge(log.read_text(errors="replace"), done.returncode)


def try_mutant(mutant, setup):
    """Build one mutant and run the bench on it until a run fails."""
    folder = setup["out"] / f"m{mutant.number:03d}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ECO_SRC / "rtl", folder / "rtl")
    (folder / mutant.path).write_text(mutant.text)
    started = time.monotonic()
    program, log = build(folder, folder / "rtl", setup["bench"], setup["design"], setup["models"])
    if program is None:
        first = re.search(r"^%Error.*", log.read_text(errors="replace"), re.M)
        mutant.verdict, mutant.reason = "not built", first[0][:200] if first else f"see {log}"
    else:
        mutant.verdict = "survived"
        for name, plusarg in setup["runs"]:
            reason = run_bench(program, plusarg, setup["period"], folder / f"run.{name}.log", setup["timeout"])
            if reason:
                mutant.verdict = "caught (hang)" if reason.startswith("hang") else "caught"
                mutant.run, mutant.reason = name, reason
                break
    shutil.rmtree(folder / "obj", ignore_errors=True)
    note = f" by {mutant.run}: {mutant.reason}" if mutant.run else (f": {mutant.reason}" if mutant.reason else "")
    say(f"mutant {mutant.number:3d}/{setup['count']} {mutant.path}:{mutant.line} [{mutant.change}] "
        f"{mutant.verdict}{note} ({time.monotonic() - started:.0f} s)")
    return mutant


# Mutant choice

def mutant_numbers(text):
    """The numbers that a list such as 35,31 or 30-35 names."""
    numbers = []
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        try:
            low, high = int(first), int(last or first)
        except ValueError:
            raise argparse.ArgumentTypeError(f"{part.strip()!r} is not a mutant number or range")
        if low < 1 or high < low:
            raise argparse.ArgumentTypeError(f"{part.strip()!r} names no mutant")
        numbers += [number for number in range(low, high + 1) if number not in numbers]
    return numbers


# Bench choice

def bench_folder(arguments, out):
    """The bench folder, checked or built from the patches asked for."""
    if arguments.bench_dir:
        folder = Path(arguments.bench_dir).resolve()
        if not folder.is_dir():
            fail(f"bench folder {arguments.bench_dir} is missing")
        return folder, f"bench folder {arguments.bench_dir}"
    if arguments.bench_patches is None:
        patches = sorted((ROOT / "eco").glob("*_bench.patch"))
        if not patches:
            fail("no eco/*_bench.patch found")
        for patch in patches:
            check_applied(added_lines(patch), ECO_SRC, patch)
        return ECO_SRC / "tb", "build/eco/src/tb with " + ", ".join(patch.name for patch in patches)

    # Copy tb/ and apply the patches named
    copy = out / "bench-src"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "tb", copy / "tb")
    for name in arguments.bench_patches:
        patch = Path(name).resolve()
        if not patch.is_file():
            fail(f"bench patch {name} is missing")
        added_lines(patch)
        with open(patch) as handle:
            if subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "--no-backup-if-mismatch"], stdin=handle).returncode:
                fail(f"{name} does not apply to tb/")
    named = ", ".join(Path(name).name for name in arguments.bench_patches) or "no patch"
    return copy / "tb", f"tb/ with {named}"


def main():
    parser = argparse.ArgumentParser(description="Mutant run of the logic that the eco/*_rtl.patch files add",
                                     epilog="Exit 0 when every mutant is caught, 1 when one survives or does not "
                                            "build, 2 when the run cannot be judged.")
    parser.add_argument("--jobs", type=int, default=3, help=f"mutants built and run side by side, at most {MAX_JOBS}")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--bench-patches", nargs="*", metavar="PATCH",
                        help="patches applied to a copy of tb/ (default: the bench in build/eco/src/tb)")
    choice.add_argument("--bench-dir", metavar="DIR", help="bench folder to run instead")
    parser.add_argument("--skip", action="append", default=[], metavar="RUN", help="leave out a bench run, e.g. axi")
    parser.add_argument("--mutants", type=mutant_numbers, metavar="LIST",
                        help="run only these mutants, e.g. 35,31 or 30-35 (default: all)")
    parser.add_argument("--timeout", type=float, default=60, help="seconds after which a run counts as a hang")
    parser.add_argument("--out", default=str(OUT), help="output folder, under build/eco-mutants")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    parser.add_argument("--equivalent", default=str(EQUIVALENT),
                        help="mutants argued equivalent, each with its reason (default: %(default)s)")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= MAX_JOBS:
        fail(f"--jobs {arguments.jobs}: between 1 and {MAX_JOBS} here")
    out = Path(arguments.out).absolute()
    if not out.resolve().is_relative_to(OUT.resolve()):
        fail(f"--out {arguments.out} is not under build/eco-mutants")

    # Read the design, the runs and the macro models
    design = json.loads(DESIGN.read_text())
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        fail(f"the first clock of {DESIGN.name} is {clock['port']}, not clk")
    period = f"+period_ns={clock['period_ns']}"
    runs = [(plusarg.split("=", 1)[-1], plusarg) for plusarg in design["bench"]["plusargs"]]
    unknown = set(arguments.skip) - {name for name, _ in runs}
    if unknown:
        fail(f"--skip names no bench run: {', '.join(sorted(unknown))}")
    runs = [run for run in runs if run[0] not in arguments.skip]
    macros = tomllib.loads(SIGNOFF.read_text()).get("macro", [])
    models = [ROOT / path for macro in macros for path in macro.get("model", [])]

    # Read the RTL patches and check the patched copy
    patches = sorted((ROOT / "eco").glob("*_rtl.patch"))
    if not patches:
        fail("no eco/*_rtl.patch found")
    for patch in patches:
        check_applied(added_lines(patch), ECO_SRC, patch)
    mutants = enumerate_mutants(patches)
    if not mutants:
        fail("the RTL patches give no mutant")

    # Read the mutants argued equivalent
    # Each entry names a mutant by file, change and mutated text, since line
    # numbers move with the patch. An entry that names no mutant stops the run.
    equivalent = {}
    for number, entry in enumerate(Path(arguments.equivalent).read_text().splitlines(), 1):
        if not entry.strip() or entry.startswith("#"):
            continue
        fields = [field.strip() for field in entry.split(" | ")]
        if len(fields) != 4 or not fields[3]:
            fail(f"{arguments.equivalent}:{number}: want 'file | change | mutated text | reason'")
        key = tuple(fields[:3])
        if not any((mutant.path, mutant.change, mutant.mutated.strip()) == key for mutant in mutants):
            fail(f"{arguments.equivalent}:{number}: names no mutant of the patches: {entry}")
        equivalent[key] = fields[3]
    say(f"{len(mutants)} mutants in the lines that {', '.join(patch.name for patch in patches)} adds")
    count = len(mutants)

    # Keep the mutants asked for
    if arguments.mutants:
        missing = [number for number in arguments.mutants if number > count]
        if missing:
            fail(f"--mutants names {', '.join(map(str, missing))}, but there are only {count} mutants")
        chosen = set(arguments.mutants)
        mutants = [mutant for mutant in mutants if mutant.number in chosen]
        say(f"{len(mutants)} of them chosen: {', '.join(str(mutant.number) for mutant in mutants)}")
    for mutant in mutants:
        print(f"  {mutant.number:3d} {mutant.path}:{mutant.line} [{mutant.change}]\n"
              f"      {mutant.original}\n   -> {mutant.mutated}", flush=True)
    if arguments.list:
        return 0

    out.mkdir(parents=True, exist_ok=True)
    bench, bench_text = bench_folder(arguments, out)
    setup = {"out": out, "bench": bench, "design": design, "models": models, "runs": runs, "period": period,
             "timeout": arguments.timeout, "count": count}
    skipped = f", {', '.join(arguments.skip)} left out" if arguments.skip else ""
    say(f"bench: {bench_text}; {len(runs)} runs{skipped}, each with {period}")

    # Build and run the unmutated copy
    say("building the unmutated copy")
    clean = out / "clean"
    shutil.rmtree(clean, ignore_errors=True)
    program, log = build(clean, ECO_SRC / "rtl", bench, design, models)
    if program is None:
        fail(f"the unmutated copy does not build, see {log}")

    def clean_run(run):
        reason = run_bench(program, run[1], period, clean / f"run.{run[0]}.log", arguments.timeout)
        say(f"unmutated copy, run {run[0]}: {reason or 'BENCH PASS'}")
        return reason

    with ThreadPoolExecutor(arguments.jobs) as pool:
        reasons = list(pool.map(clean_run, runs))
    failed = [name for (name, _), reason in zip(runs, reasons) if reason]
    if failed:
        fail(f"the unmutated copy fails {len(failed)} of {len(runs)} runs ({', '.join(failed)}); logs in {clean}")
    say(f"unmutated copy passes all {len(runs)} runs")

    # Run the mutants side by side
    say(f"running {len(mutants)} mutants, {arguments.jobs} at a time")
    with ThreadPoolExecutor(arguments.jobs) as pool:
        mutants = list(pool.map(lambda mutant: try_mutant(mutant, setup), mutants))

    # Write the table and the summary
    with open(out / "mutants.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["number", "file", "line", "change", "original", "mutated", "verdict", "first_failing_run",
                        "reason"])
        for mutant in mutants:
            table.writerow([mutant.number, mutant.path, mutant.line, mutant.change, mutant.original, mutant.mutated,
                            mutant.verdict, mutant.run, mutant.reason])
    caught = [mutant for mutant in mutants if mutant.verdict.startswith("caught")]
    argued = [mutant for mutant in mutants if mutant.verdict == "survived"
              and (mutant.path, mutant.change, mutant.mutated.strip()) in equivalent]
    survived = [mutant for mutant in mutants if mutant.verdict == "survived" and mutant not in argued]
    wrong = [mutant for mutant in caught if (mutant.path, mutant.change, mutant.mutated.strip()) in equivalent]
    unbuilt = [mutant for mutant in mutants if mutant.verdict == "not built"]
    chosen = f" ({', '.join(str(mutant.number) for mutant in mutants)} of {count})" if arguments.mutants else ""
    lines = [f"bench: {bench_text}; runs: {' '.join(name for name, _ in runs)}",
             f"{len(mutants)} mutants{chosen}: {len(caught)} caught, {len(survived)} survived, "
             f"{len(argued)} survived as argued equivalent (not proved), {len(unbuilt)} not built"]
    lines += [f"survived {mutant.number} {mutant.path}:{mutant.line} [{mutant.change}] {mutant.mutated}"
              for mutant in survived]
    lines += [f"argued equivalent {mutant.number} {mutant.path}:{mutant.line} [{mutant.change}]: "
              f"{equivalent[(mutant.path, mutant.change, mutant.mutated.strip())]}" for mutant in argued]
    lines += [f"caught, though listed as equivalent {mutant.number} {mutant.path}:{mutant.line} [{mutant.change}]"
              for mutant in wrong]
    lines += [f"not built {mutant.number} {mutant.path}:{mutant.line} [{mutant.change}] {mutant.reason}"
              for mutant in unbuilt]
    verdict = "PASS" if not survived and not unbuilt and not wrong else "FAIL"
    lines.append(f"ECO MUTANTS: {verdict} in {time.monotonic() - START:.0f} s")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"table in {out / 'mutants.csv'}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
