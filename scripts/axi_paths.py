#!/usr/bin/env python3
# AXI4-Lite combinational paths
"""Fail if any AXI4-Lite input of the slave reaches an AXI4-Lite output
through logic alone (AXI4, A3.1.1).

The slave is synthesized flat on its own with Yosys, and the gate graph is
walked from every input bit through combinational cells to the output ports.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENTIAL = ("$_DFF", "$_SDFF", "$_DFFE", "$_SDFFE", "$_SDFFCE", "$_DLATCH", "$_ALDFF", "$_DFFSR", "$_SR")


def synthesize(source, json_path):
    script = (f"read_slang {ROOT}/rtl/emt_pkg.sv {source} --top emt_axi; "
              f"synth -flatten -top emt_axi; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"axi-paths: yosys failed\n{result.stdout}{result.stderr}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", nargs="?", default=f"{ROOT}/rtl/emt_axi.sv")
    args = parser.parse_args()

    # Synthesize the slave alone
    print(f"axi-paths: synthesizing {os.path.relpath(args.source, ROOT)}")
    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "emt_axi.json")
        synthesize(args.source, json_path)
        with open(json_path) as handle:
            design = json.load(handle)
    module = design["modules"]["emt_axi"]

    # Sort the ports
    inputs = {}
    outputs = {}
    for name, port in module["ports"].items():
        if not (name.startswith("axi_") or name == "aresetn"):
            continue
        for bit in port["bits"]:
            if isinstance(bit, int):
                (inputs if port["direction"] == "input" else outputs).setdefault(bit, set()).add(name)
    if not inputs or not outputs:
        sys.exit("axi-paths: FAIL, no AXI4-Lite ports found")

    # Map each net bit to the combinational cell outputs that it drives
    fanout = {}
    cells = 0
    for cell in module["cells"].values():
        if cell["type"].startswith(SEQUENTIAL):
            continue
        if "port_directions" not in cell:
            sys.exit(f"axi-paths: FAIL, cell type {cell['type']} has no port directions")
        cells += 1
        driven = [bit for pin, bits in cell["connections"].items()
                  if cell["port_directions"][pin] == "output" for bit in bits if isinstance(bit, int)]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        fanout.setdefault(bit, []).extend(driven)
    print(f"axi-paths: {len(set().union(*inputs.values()))} inputs, {len(set().union(*outputs.values()))} outputs, "
          f"{cells} combinational cells")

    # Walk from each input bit
    paths = set()
    for start, names in inputs.items():
        seen = {start}
        stack = [start]
        while stack:
            bit = stack.pop()
            for name in names:
                for sink in outputs.get(bit, ()):
                    paths.add((name, sink))
            for next_bit in fanout.get(bit, []):
                if next_bit not in seen:
                    seen.add(next_bit)
                    stack.append(next_bit)

    # Report
    for source, sink in sorted(paths):
        print(f"axi-paths: combinational path from {source} to {sink}")
    if paths:
        print(f"axi-paths: FAIL, {len(paths)} input-to-output pairs")
        return 1
    print("axi-paths: PASS, no AXI4-Lite input reaches an AXI4-Lite output through logic alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
