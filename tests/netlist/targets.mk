# ----------------------------------------------------------------------------
# targets.mk  Gate-level simulations of the block netlist
# ----------------------------------------------------------------------------

NETSIM_CHECKS := netsim scan-sim xsim occ-netlist
NETSIM_CASES  := netsim-cases scan-sim-cut scan-sim-crossed scan-sim-mux-stuck xsim-undriven occ-netlist-gate-closed

.PHONY: $(NETSIM_CHECKS) $(NETSIM_CASES) netsim-placed

# The flow's own NETLIST is the synthesized one, so these targets set theirs
# per target. NETLIST=... on the command line still wins.
$(NETSIM_CHECKS) $(NETSIM_CASES): NETLIST = build/pnr/6_final.v

# ============================================================================
# Checks on the netlist
# ============================================================================

netsim: scan-sim xsim occ-netlist

scan-sim:
	tests/netlist/run scan $(NETLIST)

xsim:
	tests/netlist/run xsim $(NETLIST)

occ-netlist:
	tests/netlist/run occ $(NETLIST)

# ============================================================================
# Bad netlists that the checks must reject
# ============================================================================

netsim-cases: scan-sim-cut scan-sim-crossed scan-sim-mux-stuck xsim-undriven occ-netlist-gate-closed

scan-sim-cut:
	tests/netlist/run_case scan_chain_cut scan $(NETLIST)

scan-sim-crossed:
	tests/netlist/run_case scan_chains_crossed scan $(NETLIST)

scan-sim-mux-stuck:
	tests/netlist/run_case scan_rd_mux_stuck scan $(NETLIST)

xsim-undriven:
	tests/netlist/run_case defect_valid_undriven xsim $(NETLIST)

occ-netlist-gate-closed:
	tests/netlist/run_case occ_core_gate_closed occ $(NETLIST)

# ============================================================================
# Placed netlist
# ============================================================================

# For runs before the final netlist exists: make netsim NETLIST=build/netsim/placed.v
netsim-placed:
	mkdir -p build/netsim
	cp build/pnr/4_place.odb build/netsim/4_place.odb
	NETSIM_DB=build/netsim/4_place.odb NETSIM_NETLIST=build/netsim/placed.v \
	    openroad -no_init -exit tests/netlist/placed_netlist.tcl
