#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone.py  Functional patch of one unit: the new and changed registers of the
#          resynthesized netlist and their input cones, against the netlist
#          that the routed database was built from
# ----------------------------------------------------------------------------
#
# No tool computes a functional patch, so the patch is taken from the two
# synthesized netlists of the unit's module (with the instances of other
# modules inside it, such as synchronizers, flattened into it). Registers of
# the new netlist whose names the old one lacks are new; registers named on
# the command line are changed, since their next-state logic changed. Each
# input cone of a new or changed register is copied, gate by gate, back to
# register outputs, which the old netlist must also hold under the same
# names. Registers of the old netlist that the new one lacks are removed. The
# result is a JSON description that the ECO stage applies to the database.

import argparse
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "CLK_N"}
RESET_PINS = {"RESET_B", "SET_B"}


def constant(net):
    match = re.fullmatch(r"1'[hb]([01])", net)
    return None if not match else int(match.group(1))


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Module:
    """One module of a Yosys netlist, with the instances of other modules of
    the same netlist flattened into it (their cells named INSTANCE/CELL)."""

    def __init__(self, name, texts):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.cells = {}
        body = re.sub(r"\(\*.*?\*\)", "", texts[name], flags=re.S)
        header = re.match(r"\s*module\s+\S+\s*\((.*?)\)\s*;", body, flags=re.S)
        self.ports = [port.strip() for port in header.group(1).split(",")]
        submodules = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("module") or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "reg"):
                rest = statement.split(None, 1)[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest, flags=re.S)
                names = width.group(3) if width else rest
                for item in names.split(","):
                    item = item.strip()
                    if width:
                        self.widths[item] = (int(width.group(1)), int(width.group(2)))
                    if head == "input":
                        self.inputs.add(item)
                    elif head == "output":
                        self.outputs.add(item)
                continue
            if head == "assign":
                sys.exit(f"cone: assign in module {name} is not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                sys.exit(f"cone: unread statement in {name}: {statement[:120]}")
            master, cell, pins = match.groups()
            cell = cell.strip().lstrip("\\")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins):
                connections[pin] = expression.strip()
            if master in texts:
                submodules.append((master, cell, connections))
            else:
                self.cells[cell] = (master, connections)
        for master, cell, connections in submodules:
            child = Module(master, texts)
            mapping = {}
            for port in child.ports:
                if port not in connections:
                    continue
                bits = child.bits(port)
                outer = self.expand(connections[port])
                if len(bits) != len(outer):
                    sys.exit(f"cone: {cell}.{port} has {len(outer)} bits for {len(bits)}")
                mapping.update(zip(bits, outer))
            for child_cell, (child_master, pins) in child.cells.items():
                renamed = {}
                for pin, net in pins.items():
                    if net in mapping:
                        renamed[pin] = mapping[net]
                    elif constant(net) is not None:
                        renamed[pin] = net
                    else:
                        renamed[pin] = cell + "/" + net.lstrip("\\")
                self.cells[cell + "/" + child_cell] = (child_master, renamed)
        self.driver = {}
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (cell, pin)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        value = re.fullmatch(r"(\d+)'([hb])([0-9a-fA-F]+)", expression)
        if value:
            width = int(value.group(1))
            number = int(value.group(3), 16 if value.group(2) == "h" else 2)
            return [f"1'h{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        ranged = re.fullmatch(r"([^\s\[]+)\[(\d+):(\d+)\]", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if expression.startswith("\\") or re.fullmatch(r"\S+\[\d+\]", expression):
            return [expression]
        return self.bits(expression)

    def sequential(self, cell):
        return any(pin in CLOCK_PINS for pin in self.cells[cell][1])


def read_module(path, name):
    text = open(path).read()
    texts = {}
    for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule", text, flags=re.S | re.M):
        texts[match.group(1)] = match.group(0)
    if name not in texts:
        sys.exit(f"cone: no module {name} in {path}")
    return Module(name, texts)


def register_name(cell):
    return re.sub(r"\$.*$", "", cell.lstrip("\\"))


def base_name(cell):
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", cell.lstrip("\\"))


def db_name(prefix, name):
    name = name.lstrip("\\")
    return prefix + "/" + name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Functional patch of one unit from two synthesized netlists")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="instance path of the unit in the database")
    parser.add_argument("--changed", nargs="*", default=[], help="register names whose next state changed")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock inputs of the unit")
    parser.add_argument("--reset", nargs="+", default=["rst_n"], help="reset inputs of the unit")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    old = read_module(options.old, options.module)
    new = read_module(options.new, options.module)

    # A register is known by its RTL name and bit; the suffix that synthesis
    # appends names the flop's kind ($_DFF_PN0_, $_DFFE_PN0N_, ...) and may
    # change with the logic around it.
    old_regs = {register_name(cell): cell for cell in old.cells if old.sequential(cell)}
    new_regs = {register_name(cell): cell for cell in new.cells if new.sequential(cell)}
    added = sorted(new_regs[name] for name in set(new_regs) - set(old_regs))
    removed = sorted(old_regs[name] for name in set(old_regs) - set(new_regs))
    changed = sorted(new_regs[name] for name in set(new_regs) & set(old_regs) if base_name(name) in options.changed)
    missing = set(options.changed) - {base_name(cell) for cell in changed}
    if missing:
        sys.exit(f"cone: changed registers not found in both netlists: {sorted(missing)}")
    reset_ties = []
    for cell in changed:
        old_cell = old_regs[register_name(cell)]
        old_pins = set(old.cells[old_cell][1])
        new_pins = set(new.cells[cell][1])
        if old_pins - new_pins == {"RESET_B"} and not new_pins - old_pins:
            reset_ties.append(cell)
        elif old_pins != new_pins:
            sys.exit(f"cone: changed register {cell} is a {new.cells[cell][0]}, "
                     f"with other pins than the {old.cells[old_cell][0]} it was")
    added_set = set(added)

    prefix = options.instance
    new_nets = {}
    cone = []
    seen = set()

    def net_ref(net):
        value = constant(net)
        if value is not None:
            return {"const": value}
        if net in options.clock:
            return {"clock": net}
        if net in options.reset:
            return {"reset": net}
        if net in new.inputs or re.sub(r"\[\d+\]$", "", net) in new.inputs:
            # An input of the unit is found in the database through a cell of
            # the old netlist that reads it
            for cell, (master, pins) in sorted(old.cells.items()):
                for pin, other in sorted(pins.items()):
                    if other == net and pin not in OUTPUT_PINS:
                        return {"via": db_name(prefix, cell), "pin": pin}
            sys.exit(f"cone: input port {net} of {options.module} is read by no cell of the old netlist")
        if net not in new.driver:
            sys.exit(f"cone: net {net} has no driver in the new netlist")
        cell, pin = new.driver[net]
        if new.sequential(cell) and cell not in added_set:
            if register_name(cell) not in old_regs:
                sys.exit(f"cone: register {cell} of the new netlist is not in the old one")
            return {"reg": db_name(prefix, old_regs[register_name(cell)]), "pin": pin}
        if net not in new_nets:
            new_nets[net] = f"{prefix}/eco1_n{len(new_nets)}"
            visit(cell)
        return {"net": new_nets[net]}

    def visit(cell):
        if cell in seen:
            return
        seen.add(cell)
        master, pins = new.cells[cell]
        name = db_name(prefix, cell) if cell in added_set else f"{prefix}/eco1_{cell.replace('/', '_')}"
        entry = {"name": name, "master": master, "pins": {}}
        cone.append(entry)
        for pin, net in sorted(pins.items()):
            entry["pins"][pin] = net_ref(net)

    for cell in added:
        visit(cell)
    rewire = []
    for cell in changed:
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or pin in CLOCK_PINS or pin in RESET_PINS:
                continue
            rewire.append({"inst": db_name(prefix, old_regs[register_name(cell)]), "pin": pin, "to": net_ref(net)})
    # A changed register that lost its reset keeps its cell, the reset pin
    # held inactive
    for cell in reset_ties:
        rewire.append({"inst": db_name(prefix, old_regs[register_name(cell)]), "pin": "RESET_B", "to": {"const": 1}})

    for entry in cone:
        for pin, ref in entry["pins"].items():
            if pin in CLOCK_PINS and "clock" not in ref:
                sys.exit(f"cone: clock pin of {entry['name']} is not on a clock input")
            if pin in RESET_PINS and "reset" not in ref and "const" not in ref:
                sys.exit(f"cone: reset pin of {entry['name']} is not on a reset input")

    # Registers of the unit on each clock and reset input, by which the ECO
    # stage finds the nets that a new register joins
    peers = {}
    for cell in old_regs.values():
        for pin, net in old.cells[cell][1].items():
            if (pin in CLOCK_PINS and net in options.clock) or (pin in RESET_PINS and net in options.reset):
                peers.setdefault(net, []).append(db_name(prefix, cell))

    result = {
        "module": options.module,
        "peers": peers,
        "instance": prefix,
        "added_registers": [db_name(prefix, cell) for cell in added],
        "changed_registers": [db_name(prefix, old_regs[register_name(cell)]) for cell in changed],
        "reset_tied_registers": [db_name(prefix, old_regs[register_name(cell)]) for cell in reset_ties],
        "removed_registers": [db_name(prefix, cell) for cell in removed],
        "cells": cone,
        "rewire": rewire,
    }
    with open(options.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"cone: {options.module}: {len(added)} new, {len(changed)} changed ({len(reset_ties)} without reset), "
          f"{len(removed)} removed registers; {len(cone)} cells, {len(new_nets)} nets; {len(rewire)} pins rewired")


if __name__ == "__main__":
    main()
