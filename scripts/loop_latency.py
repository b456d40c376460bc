#!/usr/bin/env python3
"""Timing-loop latency of rdch, counted in register edges on the elaborated RTL or on a gate netlist.

The count runs from the input register of each reader through window position
offset + 2 (the interpolator's centre tap), the equalizer's main-tap chain
register, and on to the phase register, taking the fewest edges between those
points. It is compared with LOOP_EDGES_* of rdch_pkg and with the model.
"""

import argparse
import collections
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr", "$dffsre"}
REGISTER_OUTPUTS = {"Q"}
REPORT = None


def fail(text):
    print(f"LATENCY FAIL: {text}")
    if REPORT:
        with open(REPORT, "a") as handle:
            handle.write(f"LATENCY FAIL: {text}\n")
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

    fanout = register_fanout(registers, driver, cell_inputs)
    q_names = {name: {alias for bit in bits for alias in bit_names.get(bit, [])} for name, bits in registers.items()}
    return registers, fanout, q_names


def register_fanout(registers, driver, cell_inputs):
    """Each register's fan-out, as the registers that it feeds through combinational cells."""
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
    return fanout


# GATE NETLIST
# Scan flops take SI and SE beside D. Functional mode holds scan_en low, so the chains are no path of the loop.
SCAN_PINS = {"SI", "SE"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


def liberty_cells(paths):
    """Pin directions and clock pins of every Liberty cell, and whether it is a register."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and match[1] == "cell":
                    cell = {"pins": {}, "clocks": set(), "state": False, "gate": False}
                    cells[match[2]] = cell
                    pin = None
                elif match and cell is not None:
                    pin = match[2]
                elif cell is None:
                    continue
                elif re.match(r"direction\s*:", text) and pin:
                    cell["pins"][pin] = text.split(":")[1].strip(' ;"')
                elif re.match(r"clock\s*:\s*true", text) and pin:
                    cell["clocks"].add(pin)
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell["state"] = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
    # A clock gate feeds only clock pins, so it counts as logic. A macro with a clock pin holds its outputs in registers.
    for cell in cells.values():
        cell["register"] = not cell["gate"] and (cell["state"] or bool(cell["clocks"]))
    return cells


def tokens(path):
    text = Path(path).read_text()
    line, position = 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unreadable text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match[kind], line
        line += match[0].count("\n")
        position = match.end()


def read_netlist(path, top, cells):
    """Registers with their output bits, the driver of every bit and each cell's input bits, from a flat netlist."""
    stream = list(tokens(path))
    position = 0
    vectors = {}
    registers, driver, cell_inputs = {}, {}, {}

    def peek():
        return stream[position] if position < len(stream) else ("end", "", stream[-1][2] if stream else 0)

    def take(expected=None):
        nonlocal position
        kind, text, line = peek()
        if kind == "end" or (expected is not None and text != expected):
            fail(f"{path}:{line}: expected {expected or 'more text'}, found {text!r}")
        position += 1
        return text

    def identifier():
        kind, text, line = peek()
        if kind not in ("name", "escaped"):
            fail(f"{path}:{line}: expected a name, found {text!r}")
        take()
        # An escaped name that needs no escape is the plain name
        if kind == "escaped" and re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", text):
            return text[1:]
        return text

    def number():
        kind, text, line = peek()
        if not text.isdigit():
            fail(f"{path}:{line}: expected an index, found {text!r}")
        take()
        return int(text)

    def declared_range():
        if peek()[1] != "[":
            return None
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def reference():
        """The bits of a net, a part of a vector, a constant or a concatenation."""
        kind, text, line = peek()
        if text == "{":
            take("{")
            bits = reference()
            while peek()[1] == ",":
                take(",")
                bits += reference()
            take("}")
            return bits
        if kind == "number":
            take()
            return []
        name = identifier()
        if peek()[1] == "[":
            take("[")
            high = low = number()
            if peek()[1] == ":":
                take(":")
                low = number()
            take("]")
            return [f"{name}[{index}]" for index in span(high, low)]
        if name in vectors:
            return [f"{name}[{index}]" for index in span(*vectors[name])]
        return [name]

    def drive(bit, cell, line):
        if bit in driver:
            fail(f"{path}:{line}: {bit} has two drivers, {driver[bit]} and {cell}")
        driver[bit] = cell

    found_top = False
    while position < len(stream):
        kind, text, line = peek()
        if text == "module":
            take()
            name = identifier()
            if name != top:
                fail(f"{path}:{line}: module {name} beside {top}; the netlist must be flat")
            found_top = True
            take("(")
            while peek()[1] != ")":
                identifier()
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
        elif text in ("input", "output", "inout", "wire"):
            take()
            bounds = declared_range()
            while True:
                name = identifier()
                if bounds:
                    vectors[name] = bounds
                if peek()[1] != ",":
                    break
                take(",")
            take(";")
        elif text == "assign":
            take()
            targets = reference()
            take("=")
            sources = reference()
            take(";")
            if len(sources) not in (0, len(targets)):
                fail(f"{path}:{line}: assign of {len(sources)} bits to {len(targets)}")
            for index, target in enumerate(targets):
                cell = f"assign@{line}.{index}"
                drive(target, cell, line)
                cell_inputs[cell] = sources[index:index + 1]
        elif text == "endmodule":
            take()
        elif kind in ("name", "escaped"):
            master = take()
            instance = identifier()
            take("(")
            connections = []
            while peek()[1] != ")":
                take(".")
                pin = identifier()
                take("(")
                bits = reference() if peek()[1] != ")" else []
                take(")")
                connections.append((pin, bits))
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if not connections:
                continue
            if master not in cells:
                fail(f"{path}:{line}: {master} has no Liberty view")
            view = cells[master]
            inputs, outputs = [], []
            for pin, bits in connections:
                direction = view["pins"].get(pin)
                if direction == "output":
                    outputs += bits
                elif direction == "input":
                    if not (view["register"] and (pin in view["clocks"] or pin in SCAN_PINS)):
                        inputs += bits
                else:
                    fail(f"{path}:{line}: pin {pin} of {master} has direction {direction}")
            for bit in outputs:
                drive(bit, instance, line)
            cell_inputs[instance] = inputs
            if view["register"]:
                registers[instance] = outputs
        else:
            fail(f"{path}:{line}: unexpected {text!r}")
    if not found_top:
        fail(f"{path} holds no module {top}")
    return registers, driver, cell_inputs


def netlist_banks(registers):
    """Register instances by bank and bit, from names such as u_fe0.window[7]$_SDFF_PP0_."""
    banks = collections.defaultdict(dict)
    for instance in registers:
        name = re.sub(r"\$.*", "", instance.lstrip("\\"))
        match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
        if match:
            banks[match[1]][int(match[2])] = instance
        else:
            banks[name][0] = instance
    return banks


def netlist_points(banks, reader):
    """Input register, centre taps by offset, main-tap chain register and phase register of one reader."""
    def bank(name, bits=None):
        return {instance for bit, instance in banks.get(name, {}).items() if bits is None or bit in bits}

    def position(index):
        return bank(f"u_fe{reader}.window", set(range(7 * index, 7 * index + 7)))

    # Synthesis names window position 0 after its alias sample_q
    start = position(0) | bank(f"u_fe{reader}.sample_q")
    centres = [position(offset + 2) for offset in range(3)]
    main_tap = bank(f"u_eq.u_chain{reader}.g_stage[2].acc")
    phase = bank(f"u_fe{reader}.u_timing.phase_acc")
    return start, centres, main_tap, phase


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


def rtl_points(q_names, reader):
    prefix = rf"u_fe{reader}\."
    window = rf"{prefix}window"
    start = find(q_names, window, set(range(0, 7)))
    centres = [find(q_names, window, set(range(7 * (offset + 2), 7 * (offset + 2) + 7))) for offset in range(3)]
    main_tap = find(q_names, rf"u_eq\..*{reader}.*g_stage\[2\]\.acc")
    phase = find(q_names, rf"{prefix}u_timing\.phase_acc")
    return start, centres, main_tap, phase


def main():
    global REPORT
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build" / "latency"))
    parser.add_argument("--package", help="a copy of rdch_pkg.sv to use in place of the committed one")
    parser.add_argument("--netlist", nargs="?", const=str(ROOT / "build" / "flow" / "results" / "6_final.v"),
                        help="count on this flat gate netlist instead of the RTL (default: the routed one)")
    parser.add_argument("--report", help="also write the table and verdict here "
                        "(default for a netlist: build/reports/loop_latency.txt)")
    arguments = parser.parse_args()

    REPORT = arguments.report or (str(ROOT / "build" / "reports" / "loop_latency.txt") if arguments.netlist else None)
    if REPORT:
        Path(REPORT).parent.mkdir(parents=True, exist_ok=True)
        Path(REPORT).unlink(missing_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    expected = package_constants(arguments.package or ROOT / "rtl" / "rdch_pkg.sv")
    sys.path.insert(0, str(ROOT))
    from model import frontend  # noqa: E402
    model_constants = getattr(frontend, "LOOP_EDGES", None)

    if arguments.netlist:
        # Cell pins and registers come from the flow's Liberty files
        libraries = os.environ.get("RDCH_LIBS", "").split()
        if not libraries:
            fail("$RDCH_LIBS is not set (make exports it)")
        for path in [arguments.netlist] + libraries:
            if not Path(path).is_file():
                fail(f"{path} does not exist")
        registers, driver, cell_inputs = read_netlist(arguments.netlist, design["top"], liberty_cells(libraries))
        fanout = register_fanout(registers, driver, cell_inputs)
        banks = netlist_banks(registers)
        points = [netlist_points(banks, reader) for reader in (0, 1)]
        source = f"netlist {arguments.netlist}"
    else:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        netlist = elaborate(design, work, arguments.package)
        registers, fanout, q_names = register_graph(netlist, design["top"])
        points = [rtl_points(q_names, reader) for reader in (0, 1)]
        source = "elaborated RTL"

    counts = []
    for reader, (start, centres, main_tap, phase) in enumerate(points):
        labels = ["input register", "centre tap at offset 0", "centre tap at offset 1", "centre tap at offset 2",
                  "main-tap chain register", "phase register"]
        for label, cells in zip(labels, [start, *centres, main_tap, phase]):
            if not cells:
                fail(f"reader {reader}: no {label} found in the {source}")
        row = []
        for offset, centre in enumerate(centres):
            legs = [distance(fanout, start, centre), distance(fanout, centre, main_tap), distance(fanout, main_tap, phase)]
            if None in legs:
                fail(f"reader {reader}, offset {offset}: no register path {legs}")
            row.append(1 + sum(legs))
        counts.append(row)

    lines = [f"Loop edges on the {source}", "", "offset  reader0  reader1  rdch_pkg"]
    for offset in range(3):
        lines.append(f"{offset:6d}  {counts[0][offset]:7d}  {counts[1][offset]:7d}  {expected[offset]:8d}")
    problems = []
    for reader in (0, 1):
        if counts[reader] != expected:
            problems.append(f"reader {reader} counts {counts[reader]} differ from rdch_pkg {expected}")
    if max(max(row) for row in counts) > 15:
        problems.append("a count exceeds the specification's 15 edges")
    if model_constants is None:
        problems.append("the model gives no LOOP_EDGES")
    elif list(model_constants) != expected:
        problems.append(f"the model's LOOP_EDGES {list(model_constants)} differ from rdch_pkg {expected}")
    print("\n".join(lines))
    if REPORT:
        Path(REPORT).write_text("\n".join(lines) + "\n")
    if problems:
        fail("; ".join(problems))
    verdict = f"LATENCY PASS: {expected[0]}, {expected[1]} and {expected[2]} edges at the newest, middle and oldest offsets"
    print(verdict)
    if REPORT:
        with open(REPORT, "a") as handle:
            handle.write(verdict + "\n")


if __name__ == "__main__":
    main()
