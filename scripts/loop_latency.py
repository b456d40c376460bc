#!/usr/bin/env python3
"""Timing-loop latency of rdch, counted in register edges on the elaborated RTL.

The count runs from the input register of reader 0 through window position
offset + 2 (the interpolator's centre tap), the equalizer's main-tap chain
register, and on to the phase register, taking the fewest edges between those
points. It is compared with LOOP_EDGES_* of rdch_pkg and with the model.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr", "$dffsre"}
REGISTER_OUTPUTS = {"Q"}


def fail(text):
    print(f"LATENCY FAIL: {text}")
    sys.exit(1)


def elaborate(design, work, package):
    files = [str(ROOT / name) for name in design["files"]]
    if package:
        files = [package if name.endswith("rdch_pkg.sv") else name for name in files]
    # Kit cells and macros are read as black boxes
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    stub = work / "icg_stub.sv"
    stub.write_text("(* blackbox *)\nmodule ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    files += [str(platform / f"{name}.sv") for name in design["macros"]] + [str(stub)]
    netlist = work / "rdch_rtl.json"
    script = (f"read_slang --top {design['top']} {' '.join(files)}; "
              "proc; flatten; techmap; opt_clean; "
              f"write_json {netlist}")
    done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if done.returncode or not netlist.is_file():
        fail(f"yosys could not elaborate the RTL: {done.stderr.strip()[-400:]}")
    return json.loads(netlist.read_text())


def register_graph(netlist, top):
    module = netlist["modules"][top]
    bit_names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index))

    driver = {}        # bit -> cell name
    cell_inputs = {}   # cell name -> input bits
    registers = {}     # register cell -> Q bits
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        inputs = [bit for port, bits in cell["connections"].items() if directions.get(port) == "input" for bit in bits if isinstance(bit, int)]
        cell_inputs[name] = inputs
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
        if cell["type"] in REGISTER_TYPES or re.match(r"\$_(S?DFF|DFFE|SDFFC?E|ALDFF|DFFSR)", cell["type"]):
            registers[name] = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]

    register_of_bit = {bit: name for name, bits in registers.items() for bit in bits}

    # Each register's combinational fan-in, as the registers that feed it
    fanin = {}
    for name in registers:
        seen_cells, found, stack = set(), set(), list(cell_inputs[name])
        while stack:
            bit = stack.pop()
            if bit in register_of_bit:
                found.add(register_of_bit[bit])
                continue
            cell = driver.get(bit)
            if cell is None or cell in seen_cells:
                continue
            seen_cells.add(cell)
            stack.extend(cell_inputs[cell])
        fanin[name] = found

    fanout = collections.defaultdict(set)
    for name, sources in fanin.items():
        for source in sources:
            fanout[source].add(name)
    q_names = {name: {alias for bit in bits for alias in bit_names.get(bit, [])} for name, bits in registers.items()}
    return registers, fanout, q_names


def find(q_names, pattern, bits=None):
    """Register cells whose Q drives a net matching pattern (and one of bits, when given)."""
    found = set()
    for cell, names in q_names.items():
        for net, index in names:
            if re.fullmatch(pattern, net) and (bits is None or index in bits):
                found.add(cell)
    return found


def distance(fanout, sources, targets):
    """Fewest register edges from any source to any target."""
    frontier, seen, steps = set(sources), set(sources), 0
    while frontier:
        if frontier & targets:
            return steps
        steps += 1
        frontier = {after for cell in frontier for after in fanout.get(cell, ())} - seen
        seen |= frontier
    return None


def package_constants(path):
    text = Path(path).read_text()
    values = {}
    for key in ("NEWEST", "MIDDLE", "OLDEST"):
        match = re.search(rf"LOOP_EDGES_{key}\s*=\s*(\d+)", text)
        if not match:
            fail(f"LOOP_EDGES_{key} not found in {path}")
        values[key] = int(match[1])
    return [values["NEWEST"], values["MIDDLE"], values["OLDEST"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build" / "latency"))
    parser.add_argument("--package", help="a copy of rdch_pkg.sv to use in place of the committed one")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    netlist = elaborate(design, work, arguments.package)
    registers, fanout, q_names = register_graph(netlist, design["top"])

    expected = package_constants(arguments.package or ROOT / "rtl" / "rdch_pkg.sv")
    sys.path.insert(0, str(ROOT))
    from model import frontend  # noqa: E402
    model_constants = getattr(frontend, "LOOP_EDGES", None)

    counts = []
    for reader in (0, 1):
        prefix = rf"u_fe{reader}\."
        window = rf"{prefix}window"
        start = find(q_names, window, set(range(0, 7)))
        main_tap = find(q_names, rf"u_eq\..*{reader}.*g_stage\[2\]\.acc")
        phase = find(q_names, rf"{prefix}u_timing\.phase_acc")
        for label, cells in (("input register", start), ("main-tap chain register", main_tap), ("phase register", phase)):
            if not cells:
                fail(f"reader {reader}: no {label} found in the elaborated RTL")
        row = []
        for offset in range(3):
            position = offset + 2
            centre = find(q_names, window, set(range(7 * position, 7 * position + 7)))
            legs = [distance(fanout, start, centre), distance(fanout, centre, main_tap), distance(fanout, main_tap, phase)]
            if None in legs:
                fail(f"reader {reader}, offset {offset}: no register path {legs}")
            row.append(1 + sum(legs))
        counts.append(row)

    print("offset  reader0  reader1  rdch_pkg")
    for offset in range(3):
        print(f"{offset:6d}  {counts[0][offset]:7d}  {counts[1][offset]:7d}  {expected[offset]:8d}")
    problems = []
    for reader in (0, 1):
        if counts[reader] != expected:
            problems.append(f"reader {reader} counts {counts[reader]} differ from rdch_pkg {expected}")
    if max(max(row) for row in counts) > 15:
        problems.append("a count exceeds the specification's 15 edges")
    if model_constants is not None and list(model_constants) != expected:
        problems.append(f"the model's LOOP_EDGES {list(model_constants)} differ from rdch_pkg {expected}")
    if problems:
        fail("; ".join(problems))
    print(f"LATENCY PASS: {expected[0]}, {expected[1]} and {expected[2]} edges at the newest, middle and oldest offsets")


if __name__ == "__main__":
    main()
