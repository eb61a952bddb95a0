#!/usr/bin/env python3
# Error log proof

import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "error-log-proof"
ENGINE = ROOT / "rtl" / "emt_engine.sv"
PACKAGE = ROOT / "rtl" / "emt_pkg.sv"
PROPERTIES = ROOT / "tests" / "cases" / "error_log_properties.sv"
BLOCK_START = "// Take a clear of the log once"
BLOCK_END = "// Drop engine_ready in the reset cycle itself"
CLOCK = "clk"
LIMIT = 1200

# Block variants and their verdicts
VARIANTS = [
    ("rtl", None, "PASS"),
    ("without-saturation", ("error_sum[15:0] | {16{error_sum[16]}}", "error_sum[15:0]"), "FAIL"),
    ("clear-keeps-count", ("clear_now ? 16'd0 : error_count_q", "error_count_q"), "FAIL"),
]

KEYWORDS = {"logic", "always_ff", "always_comb", "posedge", "negedge", "begin", "end", "if", "else", "assign",
            "input", "output", "wire", "reg"}
IDENTIFIER = re.compile(r"(?<![\w'$.])([A-Za-z_]\w*)")
START = time.monotonic()


def say(text):
    print(f"error_log_proof: [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"error log proof: FAIL {text}", flush=True)
    sys.exit(1)


def shown(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Strip comments and constants
def code_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\d+'[sS]?[bdhoBDHO][0-9a-fA-F_xXzZ]+", " ", text)
    return re.sub(r"'[01]", " ", text)


# Read port and signal declarations
def declarations(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*(input|output)?\s*(?:logic|wire|reg)\b\s*(\[[^\]]*\])?\s*([\w\s,]+?)\s*[,;]?\s*$",
                         line.split("//")[0])
        if match:
            for name in re.split(r"\s*,\s*", match[3].strip()):
                if re.fullmatch(r"\w+", name):
                    found[name] = (match[1] or "", match[2] or "")
    return found


# Cut the log block out of the engine
def cut_block(text):
    first = text.find(BLOCK_START)
    if first < 0 or text.find(BLOCK_START, first + 1) >= 0:
        fail(f"the start marker {BLOCK_START!r} is not found once in {shown(ENGINE)}")
    last = text.find(BLOCK_END, first)
    if last < 0:
        fail(f"the end marker {BLOCK_END!r} does not follow the start marker in {shown(ENGINE)}")
    block = text[first:last]
    code = code_of(block)
    defined = set(re.findall(r"\blogic\b\s*(?:\[[^\]]*\])?\s*(\w+)\s*;", code))
    defined |= set(re.findall(r"(\w+)\s*<=", code))
    defined |= set(re.findall(r"\bassign\s+(\w+)\s*=", code))
    declared = declarations(text)

    # Let the block's signals leave through output ports alone. The harness holds the block by itself, so any
    # other reader of them would go unproved.
    outputs = []
    for line in (text[:first] + text[last:]).splitlines():
        line_code = code_of(line)
        for name in sorted(defined):
            if not re.search(rf"(?<![\w.]){name}\b", line_code):
                continue
            if re.match(rf"\s*(logic|wire|reg)\b\s*(\[[^\]]*\])?\s*{name}\s*;\s*$", line_code):
                continue
            port = re.match(rf"\s*assign\s+(\w+)\s*=\s*{name}\s*;\s*$", line_code)
            if port and declared.get(port[1], ("", ""))[0] == "output":
                outputs.append(f"{port[1]} = {name}")
                continue
            fail(f"{name} is used outside the log block ({line.strip()!r}); the proof would not cover it")
    if not outputs:
        fail("no signal of the log block reaches an output port")

    # Make everything read but not defined a free input
    free = sorted(set(IDENTIFIER.findall(code)) - KEYWORDS - defined)
    if CLOCK not in free:
        fail(f"the log block does not read {CLOCK}")
    ports = []
    for name in free:
        if name in declared:
            ports.append(" ".join(filter(None, ["input logic", declared[name][1], name])))
        elif not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            fail(f"{name}, read by the log block, has no declaration in {shown(ENGINE)}")
    extra = [" ".join(filter(None, ["  logic", declared[name][1], name])) + ";" for name in sorted(defined)
             if name in declared and not re.search(rf"\blogic\b[^;]*\b{name}\s*;", code)]
    registers = sorted(set(re.findall(r"(\w+)\s*<=", code)))
    say(f"log block: {block.count(chr(10))} lines, registers {', '.join(registers)}; "
        f"free inputs {', '.join(name for name in free if name in declared)}; outputs {'; '.join(outputs)}")
    return block, ports, extra


# Write the harness and its SBY file
def write_harness(folder, label, block, ports, extra, replace):
    if replace:
        if block.count(replace[0]) != 1:
            fail(f"{replace[0]!r} is not found once in the log block")
        block = block.replace(*replace)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "harness.sv").write_text("\n".join([
        f"// Error log proof harness, {label}",
        "",
        "module harness",
        "  import emt_pkg::*;",
        "(",
        ",\n".join(f"  {port}" for port in ports),
        ");",
        "",
        *extra,
        "",
        "  " + block.strip(),
        "",
        PROPERTIES.read_text().rstrip(),
        "endmodule",
        "",
    ]))
    sby = folder / "harness.sby"
    sby.write_text("\n".join([
        "[options]", "mode prove", f"timeout {LIMIT}", "", "[engines]", "abc pdr", "", "[script]",
        "read_slang emt_pkg.sv harness.sv --top harness", "prep -top harness", "", "[files]",
        str(PACKAGE), str(folder / "harness.sv"), ""]))
    return sby


# Run SBY and read its verdict
def prove(sby):
    work = sby.parent / "run"
    with subprocess.Popen(["sby", "-f", "-d", str(work), str(sby)], cwd=sby.parent, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True, start_new_session=True) as run:
        try:
            output, _ = run.communicate(timeout=LIMIT + 60)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            output, _ = run.communicate()
            output += "\nDONE (TIMEOUT, killed by scripts/error_log_proof.py)\n"
    (sby.parent / "sby.log").write_text(output)
    verdict = re.search(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", output)
    failed = sorted(set(re.findall(r"Assert failed in harness: (\S+)", output)))
    return (verdict[1] if verdict else "ERROR"), failed


def main():
    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in (ENGINE, PACKAGE, PROPERTIES):
        if not path.is_file():
            fail(f"{shown(path)} is missing")
    block, ports, extra = cut_block(ENGINE.read_text())

    results = []
    for label, replace, want in VARIANTS:
        folder = OUT / label
        sby = write_harness(folder, label, block, ports, extra, replace)
        say(f"{label}: proving, must {want}" + (f" ({replace[0]!r} made {replace[1]!r})" if replace else ""))
        verdict, failed = prove(sby)
        results.append((label, want, verdict))
        say(f"{label}: {verdict}, {'as it should' if verdict == want else 'NOT as it should'}"
            + (f"; failed {', '.join(failed)}" if failed else "") + f"; log {shown(folder / 'sby.log')}")

    wrong = [f"{label} gave {verdict}, must {want}" for label, want, verdict in results if verdict != want]
    if wrong:
        fail("; ".join(wrong))
    print(f"error log proof: PASS properties hold on the log block of {shown(ENGINE)}; "
          f"{' and '.join(label for label, want, _ in results if want == 'FAIL')} fail as they should", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
