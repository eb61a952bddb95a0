"""Count the cones that an ECO would take for a list of registers.

Reads release 1.0's and the patched RTL's synthesized netlists with the
ECO's own cone walk (flow/eco/cones.py) and, for the registers that a
points.txt of the sign-off's equiv check lists as undecided, prints how many
gates their D-pin cones hold on each side, how many of the new side's gates
no other register or output uses, and how many of the old side's gates would
be left driving nothing if those cones were replaced.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
import cones  # noqa: E402

POINT = re.compile(r"^undecided registers (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--points", required=True, help="equiv's points.txt")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of each macro")
    args = parser.parse_args()

    registers = []
    for number, line in enumerate(open(args.points), 1):
        match = POINT.match(line.strip())
        if not match:
            raise SystemExit(f"eco cone count: FAIL: {args.points}:{number}: not an undecided register: {line.strip()!r}")
        registers.append(match.group(1))
    if not registers:
        raise SystemExit(f"eco cone count: FAIL: {args.points} lists no register")

    outputs = cones.macro_outputs(args.lef)
    old = cones.Netlist(args.old, outputs)
    new = cones.Netlist(args.new, outputs)
    old_roots, new_roots = old.roots(), new.roots()
    roots = [f"{name}/D" for name in registers]
    missing = [root for root in roots if root not in old_roots or root not in new_roots]
    if missing:
        raise SystemExit(f"eco cone count: FAIL: no D pin in one of the netlists: {missing[:5]}")

    chosen = set(roots)
    new_gates = new.cone(new_roots[root] for root in roots)
    new_elsewhere = new.cone(net for root, net in new_roots.items() if root not in chosen)
    old_gates = old.cone(old_roots[root] for root in roots)
    old_elsewhere = old.cone(net for root, net in old_roots.items() if root not in chosen)
    print(f"eco cone count: {len(registers)} registers")
    print(f"eco cone count: new netlist: {len(new_gates)} gates in their cones, "
          f"{len(new_gates - new_elsewhere)} used by no other register or output")
    print(f"eco cone count: old netlist: {len(old_gates)} gates in their cones, "
          f"{len(old_gates - old_elsewhere)} used by no other register or output")


if __name__ == "__main__":
    main()
