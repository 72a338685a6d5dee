#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_case.py  Netlist with scan chain 3 cut halfway
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "netlist"))
from netlist import Netlist, add_wire, rewire, trace_chain

good, bad = sys.argv[1:3]
netlist = Netlist(good)

# The middle register's scan input is left undriven
flops, _end, _inversions = trace_chain(netlist, 3, set())
position = len(flops) // 2
text = Path(good).read_text()
text = rewire(text, flops[position], "SCD", "scan_chain_cut_open")
text = add_wire(text, "scan_chain_cut_open")
Path(bad).write_text(text)
print(f"chain 3 cut ahead of register {position + 1} of {len(flops)}, {flops[position]}")
