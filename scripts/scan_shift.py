#!/usr/bin/env python3
"""Scan chains of a flat cell netlist and the cell models for its shift simulation."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def plain(name):
    """A netlist name without its escape."""
    return name[1:] if name.startswith("\\") else name


def base_cell(master):
    match = FLAVOUR.match(master)
    return match.group(1) if match else master


def read_netlist(path):
    """Instances as (master, name, pins), and the output ports' nets from assignments."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
        instances.append((master, plain(name), pins))
    return instances, aliases


def is_buffer(cell):
    return re.match(r"^(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"^(INV|CKINV)", cell) is not None


def is_flop(cell):
    return re.match(r"^(DFF|SDF|DHL|DLL)", cell) is not None


def trace(arguments):
    instances, aliases = read_netlist(arguments.netlist)

    # loads of every net: buffers and inverters, scan inputs, and output ports
    loads = {}
    port_of = {}
    for port, net in aliases.items():
        port_of.setdefault(net, []).append(port)
    flops = {}
    for master, name, pins in instances:
        cell = base_cell(master)
        if is_buffer(cell) or is_inverter(cell):
            if "A" in pins and "Y" in pins:
                loads.setdefault(pins["A"], []).append(("gate", name, pins["Y"], is_inverter(cell)))
        elif cell.startswith("SDF"):
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append(("flop", name, pins.get("QN"), False))
        if is_flop(cell):
            flops[name] = (master, pins)
        # a port bit that an instance drives directly
        for pin, net in pins.items():
            if re.match(r"^scan_out\[\d+\]$", net):
                port_of.setdefault(net, []).append(net)

    def reach(net, inverted, seen):
        """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for kind, name, output, inverting in loads.get(net, []):
            if kind == "flop":
                found.append(("flop", name, inverted))
            elif output is not None:
                found.extend(reach(output, inverted ^ inverting, seen))
        return found

    # stitch report
    reported = {}
    with open(arguments.chains) as report:
        header = report.readline().rstrip("\n").split("\t")
        for line in report:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            reported[int(fields["chain"])] = fields
    chain_count = len(reported)

    faults = []
    on_chain = set()
    with open(arguments.expected, "w") as expected:
        for chain in range(chain_count):
            net = f"scan_in[{chain}]"
            inverted = False
            length = 0
            end = None
            members = []
            while True:
                found = reach(net, inverted, set())
                flops_found = [entry for entry in found if entry[0] == "flop"]
                ports = [entry for entry in found if entry[0] == "port"]
                if len(flops_found) == 1 and not ports:
                    name = flops_found[0][1]
                    if name in on_chain:
                        end = f"a loop at {name}"
                        break
                    on_chain.add(name)
                    members.append(name)
                    length += 1
                    # the flop stores its scan input and drives QN, its complement
                    inverted = not flops_found[0][2]
                    net = flops[name][1].get("QN")
                    if net is None:
                        end = f"{name} has no QN net"
                        break
                elif len(ports) == 1 and not flops_found:
                    inverted = ports[0][2]
                    if ports[0][1] != f"scan_out[{chain}]":
                        end = f"it ends at {ports[0][1]}"
                    break
                else:
                    end = f"net {net} after {length} flops reaches {len(flops_found)} scan inputs and {len(ports)} scan outputs"
                    break
            want = int(reported[chain]["flops"])
            if end:
                faults.append(f"chain {chain}: {end}")
                # the simulation still runs, taking no inverter on the way
                inverted = want % 2 == 1
            elif length != want:
                faults.append(f"chain {chain}: {length} flops in the netlist, {want} in the stitch report")
            else:
                ends = [reported[chain][field].replace("\\[", "[").replace("\\]", "]") for field in ("first", "last")]
                if [members[0], members[-1]] != ends:
                    faults.append(f"chain {chain}: runs from {members[0]} to {members[-1]}, the stitch report says {ends[0]} to {ends[1]}")
            print(f"chain {chain}: netlist {length} flops{', ' + end if end else ''}, "
                  f"output {'inverted' if inverted else 'true'}")
            expected.write(f"{chain} {want} {int(inverted)}\n")

    # flops on no chain
    with open(arguments.nonscan, "w") as listing:
        listing.write("flop\tcell\treason\n")
        for name, (master, pins) in sorted(flops.items()):
            if name in on_chain:
                continue
            cell = base_cell(master)
            if name.startswith("u_clock_reset.divider_"):
                reason = "clock divider, counts through shift"
            elif cell.startswith("DFFASR"):
                reason = "asynchronous first stage of a reset synchronizer, no scan twin in the kit"
            elif cell.startswith("SDF"):
                reason = "scan flop on no chain"
                faults.append(f"{name}: scan flop on no chain")
            else:
                reason = "not a scan flop"
                faults.append(f"{name}: {master} is not a scan flop")
            listing.write(f"{name}\t{master}\t{reason}\n")
            print(f"non-scan: {name} ({master}): {reason}")

    print(f"{len(on_chain)} flops on {chain_count} chains, {len(flops) - len(on_chain)} off them")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


def models(arguments):
    """Each kit model file again for each flavour in the netlist, under that flavour's names."""
    used = set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", Path(arguments.netlist).read_text()))
    sources = sorted(Path(arguments.kit).glob("asap7sc7p5t_*.v")) + [Path(arguments.kit) / "empty.v"]
    with open(arguments.output, "w") as output:
        for flavour in sorted(used):
            for source in sources:
                text = source.read_text()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                output.write(f"// {source.name}, {flavour}\n{text}\n")
    print(f"models: flavours {' '.join(sorted(used))} from {len(sources)} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("chains", help="stitch report (chain, clock, flops, first, last)")
    trace_parser.add_argument("expected", help="output: chain, length, inverted")
    trace_parser.add_argument("nonscan", help="output: flops on no chain")
    models_parser = commands.add_parser("models")
    models_parser.add_argument("netlist")
    models_parser.add_argument("kit", help="folder of the kit's cell models")
    models_parser.add_argument("output")
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else models(arguments)


if __name__ == "__main__":
    sys.exit(main())
