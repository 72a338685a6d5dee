#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timed_netlist.py  Netlist, delays and clock probes for timed runs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "netlist"))
from netlist import BUFFER, INVERTER, Netlist, NetlistError, fan_in

# Mux at the root of each fast domain's tree, in the bench's domain order
ROOTS = ["u_clock_rd/u_mux/u_cell", "u_clock_core/u_mux/u_cell"]
CLOCK_PINS = {"CLK", "clk0", "clk1"}
NETWORK_PORTS = ["clk_rd", "clk_core", "scan_clk", "test_mode", "scan_en", "occ_trigger_rd", "occ_trigger_core"]


# ============================================================================
# Names
# ============================================================================

# Icarus splits an SDF instance path at every '.', escaped or not, so the
# generate-block dots in flat instance names become '_' in both the netlist
# and the SDF that it simulates.
def plain_dots(name):
    return name.replace(".", "_")


def simulated_name(net):
    if "'" in net or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
        return net
    return "\\" + plain_dots(net) + " "


# ============================================================================
# Clock network
# ============================================================================

# Every clock pin behind a root mux, through the tree's buffers and
# inverters. A load of any other kind is an error, so that nothing on the
# tree goes unwatched.
def tree(netlist, root):
    if root not in netlist.cells:
        raise NetlistError(f"no clock mux {root}")
    sinks = []
    cells = set()
    pending = [(netlist.pin(root, "X"), False)]
    while pending:
        net, inverted = pending.pop()
        for instance, pin in sorted(netlist.loads.get(net, [])):
            cell = netlist.cells[instance][0]
            if pin == "A" and (BUFFER.search(cell) or INVERTER.search(cell)):
                if instance in cells:
                    continue
                cells.add(instance)
                output = netlist.pin(instance, "X") or netlist.pin(instance, "Y")
                pending.append((output, inverted ^ bool(INVERTER.search(cell))))
            elif pin in CLOCK_PINS:
                if inverted:
                    raise NetlistError(f"{instance}/{pin} takes the inverted clock of {root}")
                sinks.append((instance, pin))
            else:
                raise NetlistError(f"the tree of {root} reaches {cell} {instance} at {pin}")
    if not sinks:
        raise NetlistError(f"no clock pin behind {root}")
    return cells, sorted(sinks)


# The controllers with everything in their fan-in, the trees and the clock
# pins at their ends. The delays come from the whole block's SDF, so the
# loads left out still shape every edge.
def write_network(netlist, path):
    cells = set()
    ports = set()
    sinks = []
    for root in ROOTS:
        logic, reached = fan_in(netlist, netlist.pin(root, "X"))
        buffers, ends = tree(netlist, root)
        cells |= logic | buffers | {instance for instance, _pin in ends}
        ports |= reached
        sinks.append(ends)
    if ports != set(NETWORK_PORTS):
        raise NetlistError(f"the clock network reaches ports {', '.join(sorted(ports))}")

    nets = set()
    for name in cells:
        for bits in netlist.cells[name][1].values():
            nets.update(bit for bit in bits if "'" not in bit)
    for names in (cells, nets):
        if len({plain_dots(name) for name in names}) != len(names):
            raise NetlistError("two names of the clock network become one once their dots are replaced")

    lines = ["// Clock network of aizawl_msd, extracted by tests/occ/timed_netlist.py", "",
             "`timescale 1ns/1ps", "", "module aizawl_msd_clock_network ("]
    lines.append(",\n".join(f"  input {port}" for port in NETWORK_PORTS))
    lines.append(");")
    lines.append("")
    lines += [f"  wire {simulated_name(net)};" for net in sorted(nets - ports)]
    lines.append("")
    for name in (name for name in netlist.order if name in cells):
        cell, pins = netlist.cells[name]
        if cell == "assign":
            lines.append(f"  assign {simulated_name(pins['X'][0])} = {simulated_name(pins['A'][0])};")
            continue
        connections = []
        for pin, bits in pins.items():
            joined = ", ".join(simulated_name(bit) for bit in bits)
            connections.append(f".{pin}({joined})" if len(bits) == 1 else f".{pin}({{{joined}}})")
        lines.append(f"  {cell} {simulated_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return cells, sinks


# ============================================================================
# Clock probes
# ============================================================================

def verilog_path(instance, pin):
    return f"dut.{simulated_name(instance)}.{pin}"


# Probe 0 and 1 are the controllers' outputs, clock pins follow from 2 on.
# The count goes in a file of its own, since the bench sizes its tables by
# it before the probes can refer to them.
def write_probes(sinks, folder):
    lines = ["// Generated by tests/occ/timed_netlist.py", ""]
    names = []
    number = 2
    for domain, ends in enumerate(sinks):
        for instance, pin in ends:
            signal = verilog_path(instance, pin)
            lines.append(f"always @({signal}) probe_edge({number}, {signal});")
            names.append((number, domain, f"{instance}/{pin}"))
            number += 1
    lines.append("")
    lines.append("initial begin : probe_table")
    for probe, domain, name in names:
        lines.append(f"  probe_domain[{probe}] = {domain};")
        lines.append(f"  probe_name[{probe}] = \"{name}\";")
    lines.append("end")
    Path(folder / "probes.vh").write_text("\n".join(lines) + "\n")
    Path(folder / "probe_count.vh").write_text(f"// Generated by tests/occ/timed_netlist.py\n\nlocalparam int PROBES = {number};\n")


# ============================================================================
# Delays
# ============================================================================

SDF_CELL = "\n (CELL\n"
TIE = re.compile(r"__conb_")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def sdf_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Instance of an SDF pin path, or None for a block port
def sdf_instance(path):
    for index in range(len(path) - 1, 0, -1):
        if path[index] == "." and path[index - 1] != "\\":
            return sdf_unescape(path[:index])
    return None


# Keeps the delays of the kept cells and of the wires between them. The
# SRAM's own arcs are dropped: the model has no specify block, and Icarus
# stops reading the file at their bus pins. Their clock wires stay.
def filter_sdf(source, target, netlist, cells):
    # The file's closing parenthesis is held apart, since it would go with
    # the last cell's block when that cell is left out (run 8)
    text = Path(source).read_text().rstrip()
    if not text.endswith(")"):
        raise NetlistError(f"{source} does not end with the DELAYFILE's closing parenthesis")
    text = text[:-1]
    blocks = text.split(SDF_CELL)
    kept = [blocks[0]]
    counts = {"cells": 0, "wires": 0, "SRAM cells left out": 0, "cells left out": 0, "wires left out": 0}
    found = set()
    for block in blocks[1:]:
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if match is None:
            raise NetlistError("an SDF cell without INSTANCE")
        instance = sdf_unescape(match.group(1).strip())
        if instance == "":
            lines = []
            for line in block.split("\n"):
                fields = line.split()
                if len(fields) > 2 and fields[0] == "(INTERCONNECT":
                    ends = [sdf_instance(fields[1]), sdf_instance(fields[2])]
                    if all(end is None or end in cells for end in ends):
                        counts["wires"] += 1
                    else:
                        counts["wires left out"] += 1
                        continue
                lines.append(line)
            block = "\n".join(lines).replace('(CELLTYPE "aizawl_msd")', '(CELLTYPE "aizawl_msd_clock_network")')
            kept.append(block)
        elif instance in cells and netlist.cells[instance][0] == SRAM:
            counts["SRAM cells left out"] += 1
            found.add(instance)
        elif instance in cells:
            if re.search(r"\(IOPATH [^()]*\[", block):
                raise NetlistError(f"{instance} has a bus pin in an IOPATH, which Icarus cannot parse")
            counts["cells"] += 1
            found.add(instance)
            kept.append(block)
        else:
            counts["cells left out"] += 1
    # Tie cells have no arcs, so no delays
    missing = sorted(name for name in cells - found if not TIE.search(netlist.cells[name][0]))
    if missing:
        raise NetlistError(f"the SDF has no delays for {len(missing)} cells of the clock network, e.g. {missing[0]}")
    Path(target).write_text(SDF_CELL.join(kept).replace("\\.", "_").rstrip() + "\n)\n")
    return counts


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("sdf", nargs="*")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    try:
        netlist = Netlist(arguments.netlist)
        cells, sinks = write_network(netlist, folder / "aizawl_msd_clock_network.v")
        write_probes(sinks, folder)
        print(f"PREPARE network: {len(cells)} cells; clock pins {len(sinks[0])} on clk_rd, {len(sinks[1])} on clk_core")
        for sdf in arguments.sdf:
            counts = filter_sdf(sdf, folder / Path(sdf).name, netlist, cells)
            print(f"PREPARE {Path(sdf).name}: " + ", ".join(f"{value} {key}" for key, value in counts.items()))
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL prepare: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
