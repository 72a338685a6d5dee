# ----------------------------------------------------------------------------
# synth_rules.mk  Synthesis of aizawl_msd into build/synth
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
SYNTH_DIR    := build/synth
SYNTH_THREADS = 4

SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/synth.mk \
             WORK_HOME=$(CURDIR)/$(SYNTH_DIR) \
             NUM_CORES=$(SYNTH_THREADS)

SYNTH_RESULTS = $(SYNTH_DIR)/results/sky130hd/aizawl_msd/base
SYNTH_INPUTS  = $(wildcard rtl/*.sv) $(wildcard sdc/*) $(SDC_COMMON) flow/synth.mk flow/synth_clean.tcl flow/synth_names.py

.PHONY: synth
synth: $(SYNTH_DIR)/aizawl_msd.v $(SYNTH_DIR)/cells.txt

# ORFS writes 1_synth.sdc from the mode file, but does not track the shared file it sources, so the
# database step is always redone here.
# Redone when the sources' content changes, not their dates (scripts/stamp)
$(SYNTH_DIR)/stamp: FORCE
	@scripts/stamp $@ $(SYNTH_INPUTS)

SYNTH_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# ORFS keeps module boundaries, so logic behind outputs that a parent leaves
# unread stays; flow/synth_clean.tcl removes it across the boundaries.
$(SYNTH_DIR)/aizawl_msd.v: $(SYNTH_DIR)/stamp
	rm -f $(SYNTH_RESULTS)/1_synth.odb $(SYNTH_RESULTS)/1_2_yosys.v $(SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil
	TMPDIR=/tmp $(SYNTH_ORFS) synth
	SYNTH_IN=$(SYNTH_RESULTS)/1_2_yosys.v SYNTH_OUT=$(SYNTH_DIR)/clean.v LIBERTY="$(SYNTH_LIBERTY)" \
	  yosys -q -l $(SYNTH_DIR)/clean.log -c flow/synth_clean.tcl
	python3 flow/synth_names.py $(SYNTH_DIR)/clean.v $@

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/aizawl_msd.v scripts/cell_count
	python3 scripts/cell_count $< --top aizawl_msd > $@.partial
	mv $@.partial $@
