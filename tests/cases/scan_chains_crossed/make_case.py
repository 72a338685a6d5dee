#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_case.py  Netlist with chains 2 and 3 crossed midway
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "netlist"))
from netlist import Netlist, rewire, trace_chain

good, bad = sys.argv[1:3]
netlist = Netlist(good)

# The two registers at the same position swap their scan inputs, so each
# chain's tail moves to the other scan_out
used = set()
chain_2, _end, _inversions = trace_chain(netlist, 2, used)
chain_3, _end, _inversions = trace_chain(netlist, 3, used)
position = min(len(chain_2), len(chain_3)) // 3
first = chain_2[position]
second = chain_3[position]
first_input = netlist.pin(first, "SCD")
second_input = netlist.pin(second, "SCD")

text = Path(good).read_text()
text = rewire(text, first, "SCD", second_input, netlist.ports)
text = rewire(text, second, "SCD", first_input, netlist.ports)
Path(bad).write_text(text)
print(f"scan inputs of register {position + 1} swapped between chains 2 ({first}) and 3 ({second})")
