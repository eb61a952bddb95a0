#!/usr/bin/env python3
"""Formal proofs that the mutants listed as equivalent are equivalent.

scripts/eco_mutants.py leaves three mutants of the log clear alive, and
tests/cases/eco_mutants_equivalent.txt argues why no test can see them. This
script proves each one with SymbiYosys (ABC's PDR) instead of arguing it.

For a mutant it takes the block of the patched module that holds the mutated
line (the span between two comment markers, below) and writes a harness
module with two copies of that block, the patched one and the mutated one
with every signal that the block defines renamed. Signals that the block
reads but does not define become free inputs of the harness, so the proof
covers any values the rest of the design could give them. Both copies start
in the same state, since the real design has one register where the harness
has two, and every signal that the block defines must then be equal in both
copies at every step.

That proves the whole module equivalent only if the block's signals reach
the rest of the module through output ports alone. The script checks this on
the text: outside the block, each such signal may only be declared or be the
right-hand side of 'assign PORT = SIGNAL;' for an output port. Anything else
fails the script, as do a mutant outside its block, a missing tool, a proof
that does not end in PASS, and a must-fail mutant that passes.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_mutants  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "eco-mutants" / "proofs"

# The block of each patched module that holds the added state, between two
# comment lines of the patched file (the end marker is not part of it)
# comment lines of the patched file (the end marker is not part of it), and
# what the block's copies read: "free" makes everything outside the block a
# free input, "module" keeps the rest of the module, shared by both copies.
# The AXI block needs the module: its register loads 0 during a reset only
# because the module accepts no write then.
BLOCKS = {
    "rtl/emt_axi.sv": ("emt_axi", "aclk", "// Pass a clear of the error log to the engine", "assign start = start_q;",
                       "module"),
    "rtl/emt_engine.sv": ("emt_engine", "clk", "// Take a clear of the log once",
                          "// Drop engine_ready in the reset cycle itself", "free"),
}

# Mutants that must fail: one caught mutant of each block
MUST_FAIL = [
    ("rtl/emt_axi.sv", "clear_q input stuck at 1", "else clear_q <= 1'b1;"),
    ("rtl/emt_engine.sv", "drop !", "if (rst_n) clear_seen_q <= 1'b0;"),
]

# The error log's properties (tests/cases/error_log_properties.sv) on the
# patched block, which must hold, and on the block without its saturation
# or without the clear's empty base, which must fail
PROPERTIES = [
    ("patched", None, "PASS"),
    ("without-saturation", ("error_sum[15:0] | {16{error_sum[16]}}", "error_sum[15:0]"), "FAIL"),
    ("clear-keeps-count", ("clear_now ? 16'd0 : error_count_q", "error_count_q"), "FAIL"),
]

KEYWORDS = {"logic", "always_ff", "always_comb", "posedge", "negedge", "begin", "end", "if", "else", "assign",
            "input", "output", "wire", "reg"}
IDENTIFIER = re.compile(r"(?<![\w'$.])([A-Za-z_]\w*)")


def say(text):
    print(f"mutant proofs: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def code_of(text):
    """Text without comments and constants, for finding identifiers."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\d+'[sS]?[bdhoBDHO][0-9a-fA-F_xXzZ]+", " ", text)
    return re.sub(r"'[01]", " ", text)


def block_span(text, path):
    _, _, start, end, _ = BLOCKS[path]
    first = text.find(start)
    if first < 0 or text.find(start, first + 1) >= 0:
        fail(f"{path}: the block's start marker {start!r} is not found exactly once")
    last = text.find(end, first)
    if last < 0:
        fail(f"{path}: the block's end marker {end!r} does not follow its start")
    return first, last


def declarations(text):
    """{name: declaration line} of the module's ports and signals."""
    found = {}
    for line in text.splitlines():
        code = line.split("//")[0]
        match = re.match(r"\s*(input|output)?\s*(logic|wire|reg)\b\s*(\[[^\]]*\])?\s*([\w\s,]+?)\s*[,;]?\s*$", code)
        if not match:
            continue
        direction, _, width, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if re.fullmatch(r"\w+", name):
                found[name] = (direction or "", width or "")
    return found


def analyse(path, original, block, first, last):
    """The block's defined signals, its free-input ports, the declarations it
    lacks, and the signals that leave it for output ports."""
    _, clock, _, _, _ = BLOCKS[path]
    code = code_of(block)
    defined = set(re.findall(r"\blogic\b\s*(?:\[[^\]]*\])?\s*(\w+)\s*;", code))
    defined |= set(re.findall(r"(\w+)\s*<=", code))
    defined |= set(re.findall(r"\bassign\s+(\w+)\s*=", code))
    used = set(IDENTIFIER.findall(code)) - KEYWORDS
    free = sorted(used - defined)
    declared = declarations(original)
    outside = original[:first] + original[last:]

    # The block's signals may leave it through output ports alone
    compared = []
    for name in sorted(defined):
        for line in outside.splitlines():
            text = code_of(line)
            if not re.search(rf"(?<![\w.]){name}\b", text):
                continue
            if re.match(rf"\s*(logic|wire|reg)\b\s*(\[[^\]]*\])?\s*{name}\s*;\s*$", text):
                continue
            port = re.match(rf"\s*assign\s+(\w+)\s*=\s*{name}\s*;\s*$", text)
            if port and declared.get(port[1], ("", ""))[0] == "output":
                if name not in compared:
                    compared.append(name)
                continue
            fail(f"{path}: {name} is read outside the block ({line.strip()!r}); the harness does not cover it")
    if not compared:
        fail(f"{path}: no signal of the block reaches an output port")

    # Free inputs take the module's own widths; parameters come from the package
    ports = []
    for name in free:
        if name in declared:
            ports.append(f"input logic {declared[name][1]} {name}".replace("  ", " "))
        elif not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            fail(f"{path}: {name}, read by the block, has no declaration")
    extra = [f"  logic {declared[name][1]} {name};".replace("  ;", ";") for name in sorted(defined)
             if name in declared and not re.search(rf"\blogic\b[^;]*\b{name}\s*;", code)]
    if clock not in free:
        fail(f"{path}: the block does not read its clock {clock}")
    return code, defined, ports, extra, compared


def write_sby(folder, text, top):
    """Write the harness, the package and the SBY file; return the SBY file."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "harness.sv").write_text(text)
    shutil.copy(eco_mutants.ECO_SRC / "rtl" / "emt_pkg.sv", folder / "emt_pkg.sv")
    sby = folder / "harness.sby"
    sby.write_text("\n".join([
        "[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]",
        f"read_slang emt_pkg.sv harness.sv --top {top}", f"prep -top {top}", "", "[files]",
        str(folder / "emt_pkg.sv"), str(folder / "harness.sv"), ""]))
    return sby


def property_harness(path, properties, folder, replace=None):
    """The patched block with free inputs and the properties beside it; with
    replace = (old, new), the block with that text replaced, which must fail."""
    original = (eco_mutants.ECO_SRC / path).read_text()
    first, last = block_span(original, path)
    block = original[first:last]
    code, defined, ports, extra, compared = analyse(path, original, block, first, last)
    if replace:
        if block.count(replace[0]) != 1:
            fail(f"{path}: {replace[0]!r} is not found once in the block")
        block = block.replace(*replace)
    if not properties.exists():
        fail(f"the properties {properties} are missing")
    lines = [
        f"// Formal harness of the properties in {properties.name} on the block of {path}"
        + (f", with {replace[0]!r} made {replace[1]!r}" if replace else ""),
        "// written by scripts/eco_mutant_proofs.py from the patched RTL",
        "module harness",
        "  import emt_pkg::*;",
        "(",
        ",\n".join(f"  {port}" for port in ports),
        ");",
        "",
        *extra,
        block.rstrip(),
        "",
        properties.read_text().rstrip(),
        "endmodule",
        "",
    ]
    return write_sby(folder, "\n".join(lines), "harness")


def harness(mutant, folder):
    """Write the harness and its SBY file for one mutant; return the SBY file."""
    path = mutant.path
    module, clock, _, _, context = BLOCKS[path]
    original = (eco_mutants.ECO_SRC / path).read_text()
    mutated = mutant.text
    first, last = block_span(original, path)
    m_first, m_last = block_span(mutated, path)
    if original[:first] != mutated[:m_first] or original[last:] != mutated[m_last:]:
        fail(f"mutant {mutant.number} changes {path} outside its block")
    block, changed = original[first:last], mutated[m_first:m_last]
    if block == changed:
        fail(f"mutant {mutant.number} does not change its block")
    code, defined, ports, extra, compared = analyse(path, original, block, first, last)

    def renamed(text):
        return re.sub(r"(?<![\w'$.])(" + "|".join(sorted(defined, key=len, reverse=True)) + r")\b",
                      lambda match: match[1] + "_m", text)

    state = sorted(set(re.findall(r"(\w+)\s*<=", code)))
    title = [
        f"// Formal harness of mutant {mutant.number} ({mutant.path}:{mutant.line}, {mutant.change}),",
        "// written by scripts/eco_mutant_proofs.py from the patched RTL and the mutant",
    ]
    shadow = [
        "  // The mutated block, its signals renamed",
        *[renamed(line) for line in extra],
        renamed(changed).rstrip(),
        "",
        "  // One state at the start, then the same signals at every step",
        "  logic f_first = 1'b1;",
        f"  always_ff @(posedge {clock}) f_first <= 1'b0;",
        "  always_comb begin",
        "    if (f_first) assume (" + " && ".join(f"{name}_m == {name}" for name in state) + ");",
        *[f"    assert ({name}_m == {name});" for name in compared],
        "  end",
    ]
    if context == "free":
        top = "harness"
        lines = title + [
            "module harness",
            "  import emt_pkg::*;",
            "(",
            ",\n".join(f"  {port}" for port in ports),
            ");",
            "",
            "  // The patched block",
            *extra,
            block.rstrip(),
            "",
            *shadow,
            "endmodule",
            "",
        ]
        text = "\n".join(lines)
    else:
        top = module
        end = original.rstrip().rfind("endmodule")
        if end < 0 or original.count("endmodule") != 1:
            fail(f"{path}: one endmodule expected")
        text = "\n".join(title) + "\n" + original[:end] + "\n".join(shadow) + "\n" + original[end:]
    sby = write_sby(folder, text, top)
    say(f"mutant {mutant.number}: {len(state)} registers in the block ({', '.join(state)}), "
        + (f"{len(ports)} free inputs" if context == "free" else f"the rest of {module} shared")
        + f", {len(compared)} signals compared")
    return sby


def prove(sby, timeout):
    """Run SBY; return PASS, FAIL or the reason it gave no verdict."""
    work = sby.parent / "run"
    if work.exists():
        shutil.rmtree(work)
    try:
        result = subprocess.run(["sby", "-f", "-d", str(work), str(sby)], cwd=sby.parent,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("sby is not installed")
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    (sby.parent / "sby.log").write_text(result.stdout + result.stderr)
    match = re.search(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", result.stdout)
    return match[1] if match else "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--equivalent", default=str(eco_mutants.EQUIVALENT),
                        help="the mutants argued equivalent (default: %(default)s)")
    parser.add_argument("--out", default=str(OUT), help="output folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    arguments = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not installed")
    patches = sorted((ROOT / "eco").glob("*_rtl.patch"))
    if not patches or not (eco_mutants.ECO_SRC / "rtl.stamp").exists():
        fail("no patched copy: run make eco-src first")
    mutants = eco_mutants.enumerate_mutants(patches)
    listed = []
    for number, entry in enumerate(Path(arguments.equivalent).read_text().splitlines(), 1):
        if not entry.strip() or entry.startswith("#"):
            continue
        fields = [field.strip() for field in entry.split("|")]
        if len(fields) != 4:
            fail(f"{arguments.equivalent}:{number}: want 'file | change | mutated text | reason'")
        found = [m for m in mutants if (m.path, m.change, m.mutated.strip()) == tuple(fields[:3])]
        if len(found) != 1:
            fail(f"{arguments.equivalent}:{number}: names no single mutant of the patches: {entry}")
        listed.append(found[0])
    must_fail = []
    for path, change, text in MUST_FAIL:
        found = [m for m in mutants if (m.path, m.change, m.mutated.strip()) == (path, change, text)]
        if len(found) != 1:
            fail(f"the must-fail mutant {path} [{change}] {text!r} is not found exactly once")
        must_fail.append(found[0])

    out = Path(arguments.out)
    results = []
    for mutant, want in [(m, "PASS") for m in listed] + [(m, "FAIL") for m in must_fail]:
        sby = harness(mutant, out / f"mutant_{mutant.number}")
        verdict = prove(sby, arguments.timeout)
        good = verdict == want
        results.append((mutant, want, verdict, good))
        say(f"mutant {mutant.number} {mutant.path}:{mutant.line} [{mutant.change}]: {verdict}, "
            f"{'as' if good else 'NOT as'} it should ({'proved equivalent' if want == 'PASS' else 'must differ'})")

    # The error log's properties, and the same without its saturation
    for label, replace, want in PROPERTIES:
        sby = property_harness("rtl/emt_engine.sv", ROOT / "tests" / "cases" / "error_log_properties.sv",
                               out / f"properties_{label}", replace)
        verdict = prove(sby, arguments.timeout)
        good = verdict == want
        results.append((label, want, verdict, good))
        say(f"error log properties {label}: {verdict}, {'as' if good else 'NOT as'} it should")

    bad = [r for r in results if not r[3]]
    report = out / "report.txt"
    def name(item):
        return item if isinstance(item, str) else f"{item.number} {item.path}:{item.line} [{item.change}]"
    report.write_text("# Formal proofs of the mutants listed as equivalent and of the error log's properties, "
                      "by scripts/eco_mutant_proofs.py\n" + "".join(
                          f"{verdict} {name(item)} want {want}\n" for item, want, verdict, _ in results))
    proved = sum(1 for r in results if not isinstance(r[0], str) and r[1] == "PASS" and r[3])
    caught = sum(1 for r in results if not isinstance(r[0], str) and r[1] == "FAIL" and r[3])
    held = sum(1 for r in results if isinstance(r[0], str) and r[3])
    if bad:
        fail(f"{len(bad)} of {len(results)} proofs did not give their verdict; report {report}")
    say(f"PASS: {proved} of {len(listed)} listed mutants proved equivalent, "
        f"{caught} of {len(must_fail)} caught mutants found to differ, "
        f"error log properties {held} of {len(PROPERTIES)} as they should; report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
