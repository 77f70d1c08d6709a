#!/usr/bin/env python3
"""Expected length and polarity of every lns_engine scan chain, for the shift testbench.

A chain order file has one line per cell, in shift order: the chain's scan_in
bit first, the instance name last, anything between them ignored, and '#'
starting a comment. The engine's file lists the top's own chains. Engine
chain k below 4 x (slice chains) runs through slice k // (slice chains), as
the RTL connects them. Each SDFH flop is one stage and inverts, a listed
inverter inverts once more, and a buffer or a lockup latch changes nothing.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
SLICES = 4


class CheckError(Exception):
    pass


def read_netlist(path, top):
    """Cells of module top by instance name, and its ports as (direction, name, msb, lsb)."""
    cells = {}
    ports = []
    inside = False
    try:
        netlist = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                ports.append((direction, name, msb, lsb))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                cells[name.replace("\\[", "[").replace("\\]", "]")] = match.group(1)
    if not ports:
        raise CheckError(f"{path} has no module {top}")
    return cells, ports


def read_order(path, cells):
    """Chains of one level: {bit: [stages, inversions, listed flops]}."""
    chains = {}
    try:
        order = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the chain order {path}: {error.strerror}")
    # Two layouts: the slice writes 'CHAIN POSITION INSTANCE' a line, the top
    # a line 'chain CHAIN ...' followed by the chain's instances, indented.
    with order:
        current = None
        for number, line in enumerate(order, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) > 1 and fields[1].isdigit():
                current = int(fields[1])
                continue
            if len(fields) == 1 and line[0].isspace() and current is not None:
                bit = current
            elif len(fields) >= 2 and fields[0].isdigit():
                bit = int(fields[0])
            else:
                raise CheckError(f"{path} line {number} is not 'CHAIN ... INSTANCE' nor an instance of a chain: {line.strip()}")
            # The layout writes brackets inside a name escaped, the netlist not.
            name = fields[-1].replace("\\[", "[").replace("\\]", "]")
            cell = cells.get(name)
            if cell is None:
                raise CheckError(f"{path} line {number}: {name} is not in the netlist")
            chain = chains.setdefault(bit, [0, 0, []])
            if cell.startswith("SDFH"):
                chain[0] += 1
                chain[1] += 1
                chain[2].append(name)
            elif cell.startswith("INV"):
                chain[1] += 1
            elif not cell.startswith(("BUF", "HB", "DLL", "DHL")):
                raise CheckError(f"{path} line {number}: {name} is a {cell}, which a chain cannot hold")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def unchained(cells, chains, level):
    listed = set()
    for _, _, flops in chains.values():
        for name in flops:
            if name in listed:
                raise CheckError(f"{level}: {name} stands in two places of the chain order")
            listed.add(name)
    return sorted(name for name, cell in cells.items() if cell.startswith("SDF") and name not in listed)


def port_width(ports, name):
    for _, port, msb, lsb in ports:
        if port == name:
            return abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
    raise CheckError(f"lns_engine has no port {name}")


def write_instance(path, ports):
    """The engine with scan enabled, both clocks driven, resets released and data inputs at 0."""
    driven = {
        "clk_core": "clock",
        "clk_reg": "clock",
        "scan_en": "1'b1",
        "test_mode": "1'b1",
        "rst_core_n": "1'b1",
        "rst_reg_n": "1'b1",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    }
    lines = []
    for direction, name, _, _ in ports:
        if name in driven:
            lines.append(f"  .{name}({driven[name]})")
        elif direction == "input":
            lines.append(f"  .{name}('0)")
        else:
            lines.append(f"  .{name}()")
    with open(path, "w") as instance:
        instance.write("lns_engine dut (\n" + ",\n".join(lines) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--arguments", required=True, help="simulator arguments to write")
    parser.add_argument("--instance", required=True, help="testbench include to write")
    args = parser.parse_args()

    try:
        engine_cells, engine_ports = read_netlist(args.engine_netlist, "lns_engine")
        slice_cells, _ = read_netlist(args.slice_netlist, "lns_slice")
        engine_chains = read_order(args.engine_chains, engine_cells)
        slice_chains = read_order(args.slice_chains, slice_cells)

        missing = unchained(slice_cells, slice_chains, "lns_slice") + unchained(engine_cells, engine_chains, "lns_engine")
        if missing:
            raise CheckError(f"{len(missing)} scan flops are in no chain, such as {', '.join(missing[:3])}")

        width = port_width(engine_ports, "scan_in")
        if port_width(engine_ports, "scan_out") != width:
            raise CheckError("scan_in and scan_out of lns_engine differ in width")
        slice_count = len(slice_chains)
        if sorted(slice_chains) != list(range(slice_count)):
            raise CheckError(f"the slice chains are numbered {sorted(slice_chains)}")

        expected = []
        for bit in range(width):
            if bit in engine_chains:
                stages, inversions, _ = engine_chains[bit]
                source = "top"
            elif bit < SLICES * slice_count:
                stages, inversions, _ = slice_chains[bit % slice_count]
                source = f"u_slice{bit // slice_count} chain {bit % slice_count}"
            else:
                raise CheckError(f"scan_in[{bit}] has no chain order")
            if stages == 0:
                raise CheckError(f"chain {bit} holds no flop")
            expected.append((stages, inversions % 2))
            print(f"chain {bit:2d}: {source}, {stages} flops, {'inverted' if inversions % 2 else 'upright'}")
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    with open(args.arguments, "w") as arguments:
        arguments.write(f"-G CHAINS={width}\n")
        for bit, (stages, inverted) in enumerate(expected):
            arguments.write(f"+length{bit}={stages} +inverted{bit}={inverted}\n")
    write_instance(args.instance, engine_ports)
    return 0


if __name__ == "__main__":
    sys.exit(main())
