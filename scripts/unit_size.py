#!/usr/bin/env python3
# Cells, flops and area of each RTL unit in the flat synthesized netlist

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"unit_size: {message}")


# Liberty: area, pin directions and flops
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if depth == 1:
                    match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        cell = {"area": None, "inputs": set(), "outputs": set(), "flop": False}
                        cells[match.group(1)] = cell
                elif depth == 2 and cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                    if match:
                        pin = match.group(2)
                    elif re.match(r"area\s*:", text):
                        cell["area"] = float(re.search(r":\s*([0-9.eE+-]+)", text).group(1))
                    elif re.match(r"ff\s*\(", text):
                        cell["flop"] = True
                elif depth == 3 and pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match and match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match and match.group(1) == "output":
                        cell["outputs"].add(pin)
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
        if depth != 0:
            fail(f"unbalanced braces in {path}")
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"no area for {name}")
    return cells


def liberty_files(platform):
    library = os.path.join(platform, "lib", "NLDM")
    paths = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found = glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} SS library in {library}, found {len(found)}")
            paths += found
        paths.append(os.path.join(library, f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib"))
    paths += [os.path.join(library, "fakeregfile_32x46.lib"), os.path.join(library, "fakeram7_64x256.lib")]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    return paths


# RTL top level: module of each unit instance, in source order
def read_units(path):
    with open(path) as handle:
        source = re.sub(r"//.*", "", handle.read())
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.MULTILINE)
    units = {}
    for match in pattern.finditer(source):
        units[match.group(2)] = match.group(1)
    if not units:
        fail(f"no unit instances found in {path}")
    return units


# netlist: one flat module, every line accounted for
def read_netlist(path):
    header = re.compile(r"^  (\w+) (\\\S+ |\w+) \($")
    connection = re.compile(r"^    \.(\w+)\((.*)\),?$")
    declaration = re.compile(r"^  (input|output|wire) (?:\[(\d+):(\d+)\] )?(\\\S+ |\w+);$")
    instances = []
    inputs = set()
    outputs = set()
    instance = None
    in_header = False
    modules = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if in_header:
                in_header = not line.endswith(");")
                continue
            if instance is not None:
                if line == "  );":
                    instances.append(instance)
                    instance = None
                    continue
                match = connection.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {line[:80]}")
                instance[2][match.group(1)] = net_names(match.group(2), path, number)
                continue
            match = header.match(line)
            if match:
                instance = (match.group(1), match.group(2).strip().lstrip("\\"), {})
                continue
            match = declaration.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = name.strip().lstrip("\\")
                if kind == "wire":
                    continue
                if high is None:
                    names = [name]
                else:
                    first, last = sorted((int(high), int(low)))
                    names = [f"{name}[{index}]" for index in range(first, last + 1)]
                (inputs if kind == "input" else outputs).update(names)
                continue
            if line.startswith("module "):
                modules += 1
                in_header = not line.endswith(");")
                continue
            if line in ("", "endmodule") or re.match(r"^/\*.*\*/$", line):
                continue
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if modules != 1 or instance is not None:
        fail(f"{path}: expected one flat module, found {modules}")
    return instances, inputs, outputs


def net_names(expression, path, number):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"{path}:{number}: unparsed concatenation")
        expression = expression[1:-1]
    names = []
    for token in re.findall(r"\\\S+|\d+'[bdh][0-9a-fA-FxXzZ]+|[\w\[\]]+|\S", expression):
        if token == ",":
            continue
        if re.match(r"\d+'", token):
            names.append(None)
        elif token.startswith("\\") or re.match(r"^[A-Za-z_][\w]*(\[\d+\])?$", token):
            names.append(token.lstrip("\\"))
        else:
            fail(f"{path}:{number}: unparsed net {token}")
    return names


# unit of each cell
# A named cell (register, clock gate, macro, kit cell behind a wrapper) carries its unit in
# its name. An unnamed cell goes to the unit whose named cells it feeds, through other
# unnamed cells. An inverter on a register's output (the kit's flops have only QN) stays
# with the register. A cell that feeds several units goes to the unit that feeds it, and
# what is left is counted as top level.
def assign_units(instances, cells, units, output_ports, inverters_with_loads):
    count = len(instances)
    unit_of = [None] * count
    name_pattern = re.compile(r"^((?:\w+\[\d+\]\.)*(u_\w+))\.")
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in cells:
            fail(f"cell {cell} of {name} is in no library")
        for pin in pins:
            if pin not in cells[cell]["inputs"] and pin not in cells[cell]["outputs"]:
                fail(f"pin {pin} of {name} is not in the library's {cell}")
        if "." in name:
            match = name_pattern.match(name)
            if not match or match.group(2) not in units:
                fail(f"cell {name} belongs to no unit of the RTL top level")
            unit_of[index] = match.group(1)

    driver = {}
    loads = defaultdict(list)
    outputs_of = [[] for _ in range(count)]
    inputs_of = [[] for _ in range(count)]
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in cells[cell]["outputs"]:
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = index
                    outputs_of[index].append(net)
                else:
                    loads[net].append(index)
                    inputs_of[index].append(net)

    def successors(index):
        return [load for net in outputs_of[index] for load in loads[net] if unit_of[load] is None]

    def predecessors(index):
        return [driver[net] for net in inputs_of[index] if net in driver and unit_of[driver[net]] is None]

    def reach(neighbours, ends):
        result = [None] * count
        for start in range(count):
            if unit_of[start] is not None or result[start] is not None:
                continue
            stack = [start]
            on_path = {start}
            while stack:
                current = stack[-1]
                pending = [other for other in neighbours(current) if result[other] is None]
                if pending:
                    for other in pending:
                        if other in on_path:
                            fail(f"combinational loop through {instances[other][1]}")
                    stack.append(pending[0])
                    on_path.add(pending[0])
                    continue
                found = set(ends(current))
                for other in neighbours(current):
                    found |= result[other]
                result[current] = frozenset(found)
                stack.pop()
                on_path.discard(current)
        return result

    def forward_ends(index):
        for net in outputs_of[index]:
            if net in output_ports:
                yield "port"
            for load in loads[net]:
                if unit_of[load] is not None:
                    yield unit_of[load]

    def backward_ends(index):
        for net in inputs_of[index]:
            if net in driver and unit_of[driver[net]] is not None:
                yield unit_of[driver[net]]

    forward = reach(successors, forward_ends)
    backward = reach(predecessors, backward_ends)

    rule = Counter()
    for index, (cell, name, pins) in enumerate(instances):
        if unit_of[index] is not None:
            rule["named"] += 1
            continue
        sources = [driver.get(net) for net in inputs_of[index]]
        if (not inverters_with_loads and cell.startswith("INV") and len(sources) == 1
                and sources[0] is not None and unit_of[sources[0]] is not None
                and cells[instances[sources[0]][0]]["flop"]):
            unit_of[index] = unit_of[sources[0]]
            rule["register output inverter"] += 1
            continue
        if len(forward[index]) == 1 and "port" not in forward[index]:
            unit_of[index] = next(iter(forward[index]))
            rule["by the unit it feeds"] += 1
            continue
        if len(backward[index]) == 1:
            unit_of[index] = next(iter(backward[index]))
            rule["by the unit that feeds it"] += 1
            continue
        unit_of[index] = "top level"
        rule["top level"] += 1
    return unit_of, rule


def scan_twin(cell, name, cells):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if match and not name.startswith("u_clock_reset.divider_"):
        twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if twin not in cells:
            fail(f"no scan twin {twin} for {cell}")
        return twin
    return cell


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of each unit of the synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(__file__), "..", "rtl", "rsfec.v"))
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--inverters-with-loads", action="store_true",
                        help="count register output inverters with the cells they feed")
    arguments = parser.parse_args()

    cells = read_liberty(liberty_files(arguments.platform))
    units = read_units(arguments.rtl)
    instances, input_ports, output_ports = read_netlist(arguments.netlist)
    unit_of, rule = assign_units(instances, cells, units, output_ports, arguments.inverters_with_loads)

    # totals by module, in the order of the RTL top level
    order = list(dict.fromkeys(units.values())) + ["top level"]
    keys = defaultdict(set)
    standard = Counter()
    flops = Counter()
    area = Counter()
    macros = Counter()
    macro_area = 0.0
    twin_area = 0.0
    for index, (cell, name, pins) in enumerate(instances):
        unit = unit_of[index]
        module = "top level" if unit == "top level" else units[unit.split(".")[-1]]
        keys[module].add(unit)
        if re.match(r"fake(ram|regfile)", cell):
            macros[module] += 1
            macro_area += cells[cell]["area"]
            continue
        standard[module] += 1
        flops[module] += cells[cell]["flop"]
        area[module] += cells[cell]["area"]
        twin_area += cells[scan_twin(cell, name, cells)]["area"]
    total_cells = sum(standard.values())
    total_area = sum(area.values())

    with open(arguments.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    print(f".. Generated by scripts/unit_size.py from the synthesized netlist {os.path.basename(arguments.netlist)} "
          f"(sha256 {digest}) and the ASAP7 SS Liberty; do not edit by hand.")
    if arguments.inverters_with_loads:
        print(".. Register output inverters counted with the cells they feed.")
    print()
    widths = (20, 9, 8, 7, 10, 6, 6)
    rule_line = "  ".join("=" * width for width in widths)
    print(rule_line)
    titles = ("Unit", "Instances", "Cells", "Flops", "Area (um2)", "Share", "Macros")
    print("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    print(rule_line)
    for module in order:
        if module not in keys:
            continue
        instances_count = len(keys[module]) if module != "top level" else ""
        share = 100 * standard[module] / total_cells
        row = (module, f"{instances_count}", f"{standard[module]:,}", f"{flops[module]:,}",
               f"{area[module]:,.1f}", f"{share:.1f}%" if share >= 0.05 else "<0.1%",
               f"{macros[module]}" if macros[module] else "")
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    row = ("total", "", f"{total_cells:,}", f"{sum(flops.values()):,}", f"{total_area:,.1f}", "100%",
           f"{sum(macros.values())}")
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule_line)
    print()
    print(f".. standard cells {total_cells:,}, macros {sum(macros.values())}, "
          f"instances {total_cells + sum(macros.values()):,}")
    print(f".. standard-cell area {total_area:,.1f} um2, {twin_area:,.1f} um2 with each flop "
          f"as its scan twin (divider flops excepted); macro area {macro_area:,.1f} um2 (Liberty)")
    print(".. cells by assignment rule: " + ", ".join(f"{name} {value:,}" for name, value in rule.items()))


if __name__ == "__main__":
    main()
