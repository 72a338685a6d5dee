# ----------------------------------------------------------------------------
# targets.mk  Timed clock controller runs on RTL and the final netlist
# ----------------------------------------------------------------------------

# Included after scripts/views/views.mk, whose database and SPEF it reads

OCC_TIMED_DIR     := build/occ_timed
OCC_TIMED_CORNERS := ss_100C_1v60 ff_n40C_1v95
OCC_TIMED_THREADS ?= 2
OCC_TIMED_SDF     := $(OCC_TIMED_CORNERS:%=$(OCC_TIMED_DIR)/aizawl_msd_%.sdf)

.PHONY: occ-timed occ-timed-sdf occ-timed-case

# The flow's own NETLIST is the synthesized one, so these targets set theirs.
# NETLIST=... on the command line still wins.
occ-timed occ-timed-case: NETLIST = build/pnr/6_final.v

# RTL, then the final netlist with the delays of each corner
occ-timed: $(OCC_TIMED_SDF)
	tests/occ/run_timed all $(NETLIST)

occ-timed-sdf: $(OCC_TIMED_SDF)

# The gate's latch replaced by an AND: a short first pulse and a runt third
occ-timed-case: $(OCC_TIMED_DIR)/aizawl_msd_ss_100C_1v60.sdf
	tests/occ/run_timed case occ_timed_latch_bypassed ss_100C_1v60 $(NETLIST)

# ============================================================================
# Delays
# ============================================================================

# The SDF waits on a stamp of the database, the corner's SPEF and Liberty
# and the scripts, so that it never asks for the flow or the views to be
# rebuilt. sdf.tcl refuses a SPEF older than the database.
$(OCC_TIMED_DIR)/stamps/sdf_%: FORCE
	@scripts/stamp $@ $(FINAL_DB) $(HANDOFF_DIR)/aizawl_msd_$*.spef $(VIEWS_DIR)/sky130_fd_sc_hd__$*.lib \
	  $(SRAM_LIBERTY) scripts/views/sdf.tcl $(VIEW_SCRIPTS) $(VIEW_SDC) sdc/aizawl_msd_flow.sdc

# One session per corner, as for the views
$(OCC_TIMED_SDF): $(OCC_TIMED_DIR)/aizawl_msd_%.sdf: $(OCC_TIMED_DIR)/stamps/sdf_%
	mkdir -p $(@D)/logs
	VIEW_CORNER=$* SDF_FILE=$@ FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(OCC_TIMED_THREADS) \
	  $(OPENROAD) -log $(@D)/logs/sdf_$*.log scripts/views/sdf.tcl || { rm -f $@; exit 1; }
