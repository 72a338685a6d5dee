#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_case.py  Netlist whose clk_rd clock mux never selects scan_clk
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "netlist"))
from netlist import Netlist, NetlistError, rewire

good, bad = sys.argv[1:3]
netlist = Netlist(good)

# The chains stay whole, so the trace passes and only the shift itself can
# show that chains 0 and 1 get no scan_clk.
mux = "u_clock_rd/u_mux/u_cell"
if mux not in netlist.cells:
    raise NetlistError(f"no clock mux {mux}")
text = rewire(Path(good).read_text(), mux, "S", "1'b0")
Path(bad).write_text(text)
print(f"select of {mux} tied low")
