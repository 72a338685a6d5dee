#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist.py  Scan chain trace and controller extraction
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal|^assign$")
INVERTER = re.compile(r"__(clk)?inv_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
SCAN_FLOP = re.compile(r"__se?df")

# Clock domain of each chain, and the mux at the root of each domain's tree
CHAIN_DOMAINS = ["clk_rd", "clk_rd", "clk_core", "clk_core", "clk_core", "clk_core", "clk_core", "clk_ring"]
ROOT_DOMAINS = {
    "u_clock_rd/u_mux/u_cell":   "clk_rd",
    "u_clock_core/u_mux/u_cell": "clk_core",
    "u_clock_ring/u_cell":       "clk_ring",
}


class NetlistError(Exception):
    pass


# ============================================================================
# Parser
# ============================================================================

class Netlist:
    def __init__(self, path, top="aizawl_msd"):
        self.ports = {}      # bit name -> direction
        self.cells = {}      # instance -> (cell, {pin: [bit, ...]})
        self.drivers = {}    # net -> (instance, pin)
        self.loads = {}      # net -> [(instance, pin), ...]
        self.order = []
        with open(path) as handle:
            text = handle.read()
        self._parse(text, top)
        self._connect()

    def _parse(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and tokens[position + 1] == top:
                found = True
                break
            position += 1
        if not found:
            raise NetlistError(f"module {top} not found")
        position = tokens.index(";", position) + 1

        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                self._declare_ports(statement)
            elif keyword == "assign":
                self._assign(statement)
            elif keyword != "wire":
                self._instance(statement)

    def _declare_ports(self, statement):
        direction = statement[0]
        rest = statement[1:]
        if rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            for name in rest[5:]:
                if name != ",":
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        else:
            for name in rest:
                if name != ",":
                    self.ports[name] = direction

    # Nets of a connection, one per bit, most significant first
    @staticmethod
    def _bits(tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
            elif token.startswith("\\"):
                bits.append(token[1:])
                index += 1
            elif "'" in token:
                width, value = token.split("'")
                radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if set(digits.lower()) & set("xz"):
                    bits += ["1'bx"] * int(width)
                else:
                    number = int(digits, radix)
                    bits += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
                index += 1
            elif index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    bits.append(f"{token}[{tokens[index + 2]}]")
                    index += 4
            else:
                bits.append(token)
                index += 1
        return bits

    # Each bit of an assign becomes a buffer named after the net it drives
    def _assign(self, statement):
        middle = statement.index("=")
        targets = self._bits(statement[1:middle])
        sources = self._bits(statement[middle + 1:])
        if len(targets) != len(sources):
            raise NetlistError("assign of unequal widths: " + " ".join(statement[:8]))
        for target, source in zip(targets, sources):
            name = f"assign {target}"
            self.cells[name] = ("assign", {"A": [source], "X": [target]})
            self.order.append(name)

    def _instance(self, statement):
        cell = statement[0]
        name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                cursor = index + 2
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                pins[pin] = self._bits(statement[start:cursor])
                index = cursor + 1
            else:
                index += 1
        self.cells[name] = (cell, pins)
        self.order.append(name)

    def _connect(self):
        for name, (cell, pins) in self.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if "'" in bit:
                        continue
                    if pin in OUTPUT_PINS:
                        if bit in self.drivers:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin(self, instance, pin):
        bits = self.cells[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None


# Port bits keep their bus syntax, and every other name that is not plain is escaped
def verilog_name(net, ports=()):
    if "'" in net or net in ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
        return net
    return "\\" + net + " "


# Points one pin of one instance at another net, in the netlist's text
def rewire(text, instance, pin, net, ports=()):
    name = re.escape(verilog_name(instance).rstrip())
    head = re.search(r"^\s*\S+\s+" + name + r"\s*\(", text, flags=re.M)
    if head is None:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.index(";", head.end())
    statement = text[head.end():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((?:[^()]|\([^()]*\))*\)")
    if len(connection.findall(statement)) != 1:
        raise NetlistError(f"pin {pin} of {instance} not found once")
    statement = connection.sub(lambda match: f".{pin}({verilog_name(net, ports)})", statement)
    return text[:head.end()] + statement + text[end:]


# Declares a new net ahead of the first wire of the module
def add_wire(text, net):
    first = re.search(r"^\s*wire\s", text, flags=re.M)
    if first is None:
        raise NetlistError("no wire declarations to add a net to")
    return text[:first.start()] + f" wire {verilog_name(net)};\n" + text[first.start():]


# ============================================================================
# Scan chains
# ============================================================================

# Back from a register's clock pin through the tree to the mux at its root
def clock_domain(netlist, instance):
    net = netlist.pin(instance, "CLK") or netlist.pin(instance, "CLK_N")
    for _ in range(256):
        if net is None or net not in netlist.drivers:
            return None
        source, _pin = netlist.drivers[net]
        if source in ROOT_DOMAINS:
            return ROOT_DOMAINS[source]
        cell = netlist.cells[source][0]
        if BUFFER.search(cell) or INVERTER.search(cell):
            net = netlist.pin(source, "A")
        elif CLOCK_GATE.search(cell):
            net = netlist.pin(source, "CLK")
        else:
            return None
    return None


# Scan inputs and output ports that a net reaches through buffers
def scan_loads(netlist, net, inverted, seen):
    found = []
    if net in netlist.ports and netlist.ports[net] == "output":
        found.append(("port", net, inverted))
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance][0]
        if pin == "SCD" and SCAN_FLOP.search(cell):
            found.append(("flop", instance, inverted))
        elif pin == "A" and (BUFFER.search(cell) or INVERTER.search(cell)):
            if instance in seen:
                continue
            seen.add(instance)
            output = netlist.pin(instance, "X") or netlist.pin(instance, "Y")
            found += scan_loads(netlist, output, inverted ^ bool(INVERTER.search(cell)), seen)
    return found


def trace_chain(netlist, index, used):
    net = f"scan_in[{index}]"
    if net not in netlist.ports:
        raise NetlistError(f"no port {net}")
    flops = []
    inversions = 0
    while True:
        found = [entry for entry in scan_loads(netlist, net, False, set())
                 if not (entry[0] == "port" and not entry[1].startswith("scan_out"))]
        if len(found) != 1:
            names = ", ".join(entry[1] for entry in found[:4]) or "nothing"
            raise NetlistError(f"after {len(flops)} registers the scan path reaches "
                               f"{len(found)} loads ({names})")
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return flops, name, inversions
        if name in used:
            raise NetlistError(f"register {name} is reached twice")
        used.add(name)
        flops.append(name)
        net = netlist.pin(name, "Q")
        if net is None:
            raise NetlistError(f"register {name} has no Q net")


# A chain that cannot be traced gets length 0, so that the simulation still
# runs and shows what the tester would see.
def report_chains(netlist, lengths_path):
    used = set()
    problems = 0
    lengths = []
    for index, expected in enumerate(CHAIN_DOMAINS):
        faults = []
        flops = []
        try:
            flops, end, inversions = trace_chain(netlist, index, used)
            domains = sorted({clock_domain(netlist, flop) or "unknown" for flop in flops})
            if end != f"scan_out[{index}]":
                faults.append(f"ends on {end}")
            if not flops:
                faults.append("no registers")
            if domains and domains != [expected]:
                faults.append(f"clocked by {'/'.join(domains)}, {expected} expected")
            if inversions % 2:
                faults.append("inverting scan path")
        except NetlistError as error:
            faults.append(str(error))
        length = 0 if faults else len(flops)
        lengths.append(length)
        if faults:
            problems += 1
            print(f"FAIL chain {index} {expected:<8} {'; '.join(faults)}")
        else:
            print(f"TRACE chain {index} {expected:<8} {length:5d} registers, scan_in[{index}] to scan_out[{index}]")

    scan_flops = [name for name, (cell, pins) in netlist.cells.items()
                  if SCAN_FLOP.search(cell) and "SCD" in pins]
    missing = [name for name in scan_flops if name not in used]
    if missing:
        problems += 1
        print(f"FAIL {len(missing)} of {len(scan_flops)} scan registers on no chain, e.g. {missing[0]}")
    else:
        print(f"TRACE all {len(scan_flops)} scan registers on a chain")

    with open(lengths_path, "w") as handle:
        for index, length in enumerate(lengths):
            handle.write(f"+length{index}={length}\n")
    return problems


# ============================================================================
# Controller extraction
# ============================================================================

# Block ports that each fast-domain controller may depend on
CONTROLLER_PORTS = {
    "u_clock_rd":   ["clk_rd", "occ_trigger_rd", "scan_clk", "scan_en", "test_mode"],
    "u_clock_core": ["clk_core", "occ_trigger_core", "scan_clk", "scan_en", "test_mode"],
}


# Every cell in the fan-in of a net, back to the ports
def fan_in(netlist, net):
    cells = set()
    ports = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in netlist.ports:
            ports.add(net)
            continue
        if "'" in net:
            continue
        if net not in netlist.drivers:
            raise NetlistError(f"net {net} has no driver")
        instance, _pin = netlist.drivers[net]
        if instance in cells:
            continue
        cells.add(instance)
        cell, pins = netlist.cells[instance]
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                pending += bits
    return cells, ports


def write_controller(netlist, prefix, handle):
    root = f"{prefix}/u_mux/u_cell"
    if root not in netlist.cells:
        raise NetlistError(f"no clock mux {root}")
    output = netlist.pin(root, "X")
    cells, ports = fan_in(netlist, output)
    allowed = CONTROLLER_PORTS[prefix]
    strays = sorted(ports - set(allowed))
    if strays:
        raise NetlistError(f"{prefix}: the clock output depends on ports {', '.join(strays)}")
    if not any(name.startswith(prefix + "/u_gate/") for name in cells):
        raise NetlistError(f"{prefix}: no clock gate in the fan-in of the clock output")

    nets = {output}
    for name in cells:
        for bits in netlist.cells[name][1].values():
            nets.update(bit for bit in bits if "'" not in bit)

    module = f"{prefix[2:]}_netlist"
    handle.write(f"module {module} (\n")
    for port in allowed:
        handle.write(f"  input  {port},\n")
    handle.write("  output clk_out\n);\n\n")
    for net in sorted(nets - set(allowed)):
        handle.write(f"  wire {verilog_name(net)};\n")
    handle.write(f"\n  assign clk_out = {verilog_name(output)};\n\n")
    for name in (name for name in netlist.order if name in cells):
        cell, pins = netlist.cells[name]
        if cell == "assign":
            handle.write(f"  assign {verilog_name(pins['X'][0])} = {verilog_name(pins['A'][0])};\n")
            continue
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections.append(f".{pin}({verilog_name(bits[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(verilog_name(bit) for bit in bits)}}})")
        handle.write(f"  {cell} {verilog_name(name)} ({', '.join(connections)});\n")
    handle.write("endmodule\n\n")
    return len(cells), sorted(ports)


def extract_controllers(netlist, path):
    with open(path, "w") as handle:
        handle.write("// Extracted from the netlist under test by tests/netlist/netlist.py\n\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for prefix in CONTROLLER_PORTS:
            count, ports = write_controller(netlist, prefix, handle)
            print(f"EXTRACT {prefix}: {count} cells, ports {' '.join(ports)}")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["chains", "controllers"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        if arguments.action == "chains":
            return 1 if report_chains(netlist, arguments.output) else 0
        extract_controllers(netlist, arguments.output)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {arguments.action}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
