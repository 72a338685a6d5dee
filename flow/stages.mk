# ----------------------------------------------------------------------------
# stages.mk  Floorplan, grid, placement and repair stages
# ----------------------------------------------------------------------------

PNR_DIR    ?= build/pnr
VIEWS_DIR  ?= build/kit
NETLIST    ?= build/synth/aizawl_msd.v
SDC_FILE   ?= sdc/aizawl_msd_func.sdc
THREADS    ?= 4
OPENROAD   ?= openroad -no_init -exit

SRAM       := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(VIEWS_DIR)/$(SRAM).lef $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
CELL_KIT   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CELL_VIEWS := $(VIEWS_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

FLOW_TCL   := flow/common.tcl flow/settings.tcl

export PNR_DIR VIEWS_DIR NETLIST SDC_FILE THREADS

.PHONY: floorplan pdn place check-floorplan check-floorplan-case check-floorplan-routed-case

floorplan: $(PNR_DIR)/2_floorplan.odb
pdn:       $(PNR_DIR)/3_pdn.odb
place:     $(PNR_DIR)/4_place.odb

# ============================================================================
# Run-time views
# ============================================================================

# The kit's LEF has no antenna values, so the router cannot protect its
# inputs: each input pin gets a gate area in this copy.
$(VIEWS_DIR)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The 0.04 ns slew limit on address and mask pins stops repair_design at the
# slow corner, and no cell meets it; the SDC holds those pins to its own limit.
$(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# scan_replace reads dont-use only from Liberty and otherwise picks the scan
# flops with an extra Q_N output, up to 12% larger than their Q-only twins.
$(VIEWS_DIR)/sky130_fd_sc_hd__%.lib: $(CELL_KIT)/sky130_fd_sc_hd__%.lib
	mkdir -p $(@D)
	sed -E '/cell \("sky130_fd_sc_hd__(sdf[a-z]bp|sedfxbp)_[0-9]+"\)/a\        dont_use : true ;' $< > $@

# ============================================================================
# Stages
# ============================================================================

# Each stage waits on a stamp that holds the hash of its inputs, and the
# stamp is rewritten only when that hash moves, so a stage is redone when
# its inputs' content changes and not when their dates do.
STAGE_STAMPS := $(PNR_DIR)/stamps

$(STAGE_STAMPS)/2_floorplan: FORCE $(NETLIST) $(SRAM_VIEWS) $(CELL_VIEWS)
	@scripts/stamp $@ $(NETLIST) $(SDC_FILE) $(SDC_COMMON) $(SRAM_VIEWS) $(CELL_VIEWS) $(FLOW_TCL) \
	  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl

$(STAGE_STAMPS)/3_pdn: FORCE $(STAGE_STAMPS)/2_floorplan
	@scripts/stamp $@ $(STAGE_STAMPS)/2_floorplan $(FLOW_TCL) flow/pdn.tcl

$(STAGE_STAMPS)/4_1_global_place: FORCE $(STAGE_STAMPS)/3_pdn
	@scripts/stamp $@ $(STAGE_STAMPS)/3_pdn $(FLOW_TCL) flow/place.tcl

$(STAGE_STAMPS)/4_place: FORCE $(STAGE_STAMPS)/4_1_global_place
	@scripts/stamp $@ $(STAGE_STAMPS)/4_1_global_place $(FLOW_TCL) flow/repair.tcl flow/scan.tcl

$(PNR_DIR)/2_floorplan.odb: $(STAGE_STAMPS)/2_floorplan
	mkdir -p $(@D)
	$(OPENROAD) -log $(PNR_DIR)/2_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/3_pdn.odb: $(STAGE_STAMPS)/3_pdn $(PNR_DIR)/2_floorplan.odb
	$(OPENROAD) -log $(PNR_DIR)/3_pdn.log flow/pdn.tcl

$(PNR_DIR)/4_1_global_place.odb: $(STAGE_STAMPS)/4_1_global_place $(PNR_DIR)/3_pdn.odb
	$(OPENROAD) -log $(PNR_DIR)/4_1_global_place.log flow/place.tcl

$(PNR_DIR)/4_place.odb: $(STAGE_STAMPS)/4_place $(PNR_DIR)/4_1_global_place.odb
	$(OPENROAD) -log $(PNR_DIR)/4_place.log flow/repair.tcl

.PHONY: FORCE

# Run-time views made by pattern rules are kept, not removed as intermediates
.SECONDARY:
FORCE:

# ============================================================================
# Floorplan and scan check
# ============================================================================

check-floorplan: $(PNR_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The case turns the west column to R0 in the settings: the check must fail,
# and on that item.
check-floorplan-case: $(PNR_DIR)/4_place.odb
	CHECK_SETTINGS=tests/cases/check_floorplan_rotated/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_case.log; \
	  status=$$?; cat $(PNR_DIR)/check_floorplan_case.log; \
	  test $$status -ne 0 && grep -q '^FAIL settings orientation .*west column R0' $(PNR_DIR)/check_floorplan_case.log

# On a routed database: a copy of the final database with one signal wire
# on met5, which the check must fail on its signal wire item
check-floorplan-routed-case: $(PNR_DIR)/6_final.odb
	CASE_FROM=$(PNR_DIR)/6_final.odb CASE_TO=$(PNR_DIR)/check_floorplan_met5.odb \
	  $(OPENROAD) tests/cases/check_floorplan_met5_wire/make_db.tcl
	CHECK_DB=$(PNR_DIR)/check_floorplan_met5.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_routed_case.log; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(PNR_DIR)/check_floorplan_routed_case.log; \
	  test $$status -ne 0 && grep -q '^FAIL signal wires *[1-9][0-9]* signal wire shapes above met4' $(PNR_DIR)/check_floorplan_routed_case.log

# ============================================================================
# Clock trees
# ============================================================================

.PHONY: cts

cts: $(PNR_DIR)/5_cts.odb

$(STAGE_STAMPS)/5_cts: FORCE $(STAGE_STAMPS)/4_place
	@scripts/stamp $@ $(STAGE_STAMPS)/4_place $(FLOW_TCL) flow/cts.tcl flow/hold.tcl \
	  sdc/aizawl_msd_shift.sdc sdc/aizawl_msd_capture.sdc $(SDC_COMMON)

# The tree is built and repaired in function, then each test mode gets a
# hold pass on the same database.
$(PNR_DIR)/5_cts.odb: $(STAGE_STAMPS)/5_cts $(PNR_DIR)/4_place.odb
	$(OPENROAD) -log $(PNR_DIR)/5_cts.log flow/cts.tcl
	SDC_FILE=sdc/aizawl_msd_shift.sdc $(OPENROAD) -log $(PNR_DIR)/5_cts_shift.log flow/hold.tcl
	SDC_FILE=sdc/aizawl_msd_capture.sdc $(OPENROAD) -log $(PNR_DIR)/5_cts_capture.log flow/hold.tcl

# ============================================================================
# Routing and the final database
# ============================================================================

.PHONY: route eco size final gds

ROUTE_THREADS ?= 8
SRAM_GDS      := $(SRAM_KIT)/gds/$(SRAM).gds
CELL_GDS      := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
GDS_LEFS      := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                 $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                 $(VIEWS_DIR)/$(SRAM).lef

route: $(PNR_DIR)/5_2_route.odb
eco:   $(PNR_DIR)/5_3_eco.odb
size:  $(PNR_DIR)/5_4_size.odb
final: $(PNR_DIR)/6_final.odb
gds:   $(PNR_DIR)/6_final.gds

$(STAGE_STAMPS)/5_1_grt: FORCE $(STAGE_STAMPS)/5_cts
	@scripts/stamp $@ $(STAGE_STAMPS)/5_cts $(FLOW_TCL) flow/global_route.tcl

$(STAGE_STAMPS)/5_2_route: FORCE $(STAGE_STAMPS)/5_1_grt
	@scripts/stamp $@ $(STAGE_STAMPS)/5_1_grt $(FLOW_TCL) flow/detail_route.tcl

$(STAGE_STAMPS)/5_3_eco: FORCE $(STAGE_STAMPS)/5_2_route
	@scripts/stamp $@ $(STAGE_STAMPS)/5_2_route $(FLOW_TCL) flow/extract.tcl flow/eco.tcl

$(STAGE_STAMPS)/5_4_size: FORCE $(STAGE_STAMPS)/5_3_eco
	@scripts/stamp $@ $(STAGE_STAMPS)/5_3_eco $(FLOW_TCL) flow/extract.tcl flow/eco_size.tcl flow/eco_route.tcl

$(STAGE_STAMPS)/6_final: FORCE $(STAGE_STAMPS)/5_4_size
	@scripts/stamp $@ $(STAGE_STAMPS)/5_4_size $(FLOW_TCL) flow/final.tcl

$(STAGE_STAMPS)/6_gds: FORCE $(STAGE_STAMPS)/6_final
	@scripts/stamp $@ $(STAGE_STAMPS)/6_final flow/stream_gds.py $(GDS_LEFS) $(SRAM_GDS) $(CELL_GDS)

$(PNR_DIR)/5_1_grt.odb: $(STAGE_STAMPS)/5_1_grt $(PNR_DIR)/5_cts.odb
	$(OPENROAD) -log $(PNR_DIR)/5_1_grt.log flow/global_route.tcl

# Detailed routing runs at a thread count of its own, pinned, since its
# result repeats only at a fixed count.
$(PNR_DIR)/5_2_route.odb: $(STAGE_STAMPS)/5_2_route $(PNR_DIR)/5_1_grt.odb
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(PNR_DIR)/5_2_route.log flow/detail_route.tcl

# The fixes that the routed database still needs, as a script on it
# A route that stops on pins without access points lists them, and the
# stage runs again with their nets' wires destroyed first, for as long as
# each run lists a new pin and at most six times.
$(PNR_DIR)/5_3_eco.odb: $(STAGE_STAMPS)/5_3_eco $(PNR_DIR)/5_2_route.odb
	for corner in ss ff; do \
	  EXTRACT_STAGE=5_2_route EXTRACT_CORNER=$$corner \
	    $(OPENROAD) -log $(PNR_DIR)/5_2_route_extract_$$corner.log flow/extract.tcl || exit 1; \
	done
	rm -f $(PNR_DIR)/eco_no_access.txt
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(PNR_DIR)/5_3_eco.log flow/eco.tcl && exit 0; \
	for again in 1 2 3 4 5; do \
	  listed=$$(cat $(PNR_DIR)/eco_no_access.txt 2>/dev/null | wc -l); \
	  test $$listed -gt $${last:-0} || exit 1; \
	  last=$$listed; \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(PNR_DIR)/5_3_eco_again_$$again.log flow/eco.tcl && exit 0; \
	done; exit 1

# Sizing on the ECO stage's own extraction, with the same reruns on pins
# without access points, listed in a file of its own
$(PNR_DIR)/5_4_size.odb: $(STAGE_STAMPS)/5_4_size $(PNR_DIR)/5_3_eco.odb
	for corner in ss ff; do \
	  EXTRACT_STAGE=5_3_eco EXTRACT_CORNER=$$corner \
	    $(OPENROAD) -log $(PNR_DIR)/5_3_eco_extract_$$corner.log flow/extract.tcl || exit 1; \
	done
	rm -f $(PNR_DIR)/5_4_size_no_access.txt
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(PNR_DIR)/5_4_size.log flow/eco_size.tcl && exit 0; \
	for again in 1 2 3 4 5; do \
	  listed=$$(cat $(PNR_DIR)/5_4_size_no_access.txt 2>/dev/null | wc -l); \
	  test $$listed -gt $${last:-0} || exit 1; \
	  last=$$listed; \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(PNR_DIR)/5_4_size_again_$$again.log flow/eco_size.tcl && exit 0; \
	done; exit 1

$(PNR_DIR)/6_final.odb: $(STAGE_STAMPS)/6_final $(PNR_DIR)/5_4_size.odb
	FINAL_FROM=5_4_size $(OPENROAD) -log $(PNR_DIR)/6_final.log flow/final.tcl

$(PNR_DIR)/6_final.gds: $(STAGE_STAMPS)/6_gds $(PNR_DIR)/6_final.odb
	klayout -zz -r flow/stream_gds.py -rd routed_def=$(PNR_DIR)/6_final.def -rd out=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(CELL_GDS) $(SRAM_GDS)"
