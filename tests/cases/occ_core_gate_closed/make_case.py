#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_case.py  Netlist whose clk_core controller gives no capture pulse
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "netlist"))
from netlist import Netlist, NetlistError, rewire

good, bad = sys.argv[1:3]
netlist = Netlist(good)

# The register behind the gate's enable takes a constant 0. Its set while
# test_mode is low still opens the gate in func, so only capture loses its
# pulses.
enable = netlist.pin("u_clock_core/u_gate/u_cell", "GATE")
instance, _pin = netlist.drivers[enable]
if "D" not in netlist.cells[instance][1]:
    raise NetlistError(f"the gate enable comes from {netlist.cells[instance][0]}, not a register")

text = rewire(Path(good).read_text(), instance, "D", "1'b0")
Path(bad).write_text(text)
print(f"data input of {instance} tied low")
