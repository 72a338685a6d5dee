#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_case.py  Netlist whose clk_core gate has no latch
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "netlist"))
from netlist import Netlist, NetlistError, verilog_name

good, bad = sys.argv[1:3]
netlist = Netlist(good)

# An AND of the clock and the enable takes the gate's place. The enable
# changes just after a rising edge, so the first pulse starts late and a
# runt follows the second.
gate = "u_clock_core/u_gate/u_cell"
clock = netlist.pin(gate, "CLK")
enable = netlist.pin(gate, "GATE")
output = netlist.pin(gate, "GCLK")
if None in (clock, enable, output):
    raise NetlistError(f"{gate} is not a clock gate with CLK, GATE and GCLK")

text = Path(good).read_text()
name = re.escape(verilog_name(gate).rstrip())
statement = re.compile(r"^\s*\S+\s+" + name + r"\s*\([^;]*;", flags=re.M)
if len(statement.findall(text)) != 1:
    raise NetlistError(f"{gate} not found once in the text")
replacement = (f" sky130_fd_sc_hd__and2_4 {verilog_name(gate)}(.A({verilog_name(clock)}), "
               f".B({verilog_name(enable)}), .X({verilog_name(output)}));")
Path(bad).write_text(statement.sub(lambda match: replacement, text))
print(f"{gate} replaced by an AND of {clock} and {enable}")
