#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_case.py  Netlist with the defect_valid register's input undriven
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "netlist"))
from netlist import BUFFER, Netlist, NetlistError, add_wire, rewire

good, bad = sys.argv[1:3]
netlist = Netlist(good)

# Back from the port through buffers to the register that drives it. Its
# reset still holds the output low, so only the watch after release can
# see the fault.
net = "defect_valid"
while True:
    instance, _pin = netlist.drivers[net]
    cell, pins = netlist.cells[instance]
    if "D" in pins:
        break
    if not BUFFER.search(cell):
        raise NetlistError(f"defect_valid is driven through {cell}, not a buffer")
    net = netlist.pin(instance, "A")

text = Path(good).read_text()
text = rewire(text, instance, "D", "defect_valid_open")
text = add_wire(text, "defect_valid_open")
Path(bad).write_text(text)
print(f"data input of {instance} ({cell}) left undriven")
