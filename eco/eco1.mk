# ----------------------------------------------------------------------------
# eco1.mk  Functional ECO 1 on release 1.0's final database
# ----------------------------------------------------------------------------
#
# These rules run from a checkout of commit 7b4a277, whose tree (rtl/, tb/,
# tests/, design.json) is release 1.0's and whose Makefile includes this
# file. The ECO's RTL and test changes are the patches in eco/patches,
# applied to a copy of the tree in build/eco1/src. That copy is synthesized as release 1.0 was; eco/cone.py
# takes the patch of each changed unit from the two netlists, and the ECO
# stages apply it to release 1.0's final database in build/eco1/pnr.

ECO_DIR      := build/eco1
SDC_COMMON   ?= sdc/aizawl_msd_common.tcl $(shell sed -n 's|^source \(/[^ ]*\)$$|\1|p' sdc/aizawl_msd_common.tcl)
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_PNR      := $(ECO_DIR)/pnr
ECO_VIEWS    := $(ECO_DIR)/views
ECO_REPORTS  := $(ECO_DIR)/reports
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_START    := build/pnr/6_final.odb
ECO_ENV       = PNR_DIR=$(ECO_PNR) FLOW_DIR=flow THREADS=$(THREADS)

# The patch stage's global placement repeats only at a fixed thread count
ECO_PATCH_THREADS ?= 3

.PHONY: eco1-src eco1-bench eco1-synth eco1 eco1-gds eco1-views eco1-clock-reports eco1-netsim \
        eco1-fifo-reset eco1-fifo-reset-case eco1-mutant-proofs eco1-mutant-proofs-case eco1-occ-timed \
        eco1-own-checks eco1-signoff

# ============================================================================
# Patched copy of the tree
# ============================================================================

$(ECO_SRC)/stamp: FORCE
	@scripts/stamp $@ $(wildcard rtl/*.sv) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) eco/design_json.py \
	  $(shell find tests/fifo_reset tests/cases/fifo_* -type f 2>/dev/null | sort)

$(ECO_SRC)/design.json: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/tree
	mkdir -p $(ECO_SRC)/tree
	cp -r rtl tb tests design.json $(ECO_SRC)/tree/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC)/tree -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO_SRC)/tree/design.json $@ $(ECO_SRC)/tree

eco1-src: $(ECO_SRC)/design.json

# The patched bench, all its runs and the extra run release_in_walk, with the
# ECO's RTL
ECO_BENCH_RUNS = $(shell python3 -c 'import json;print(" ".join(a.split("=")[1] for a in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))') \
                 release_in_walk

eco1-bench: $(ECO_SRC)/design.json
	mkdir -p $(ECO_DIR)/bench
	verilator --binary --timing -Wno-fatal -j 4 --top-module aizawl_msd_tb \
	    -Mdir $(ECO_DIR)/bench -o Vaizawl_msd_tb -DFUNCTIONAL -DUNIT_DELAY= \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	    $$(python3 -c 'import json;d=json.load(open("$(ECO_SRC)/design.json"));print(" ".join(d["files"]+d["bench"]["files"]))') \
	    > $(ECO_DIR)/bench/build.log 2>&1 || { tail -20 $(ECO_DIR)/bench/build.log; exit 1; }
	status=0; for run in $(ECO_BENCH_RUNS); do \
	  echo "--- $$run"; \
	  $(ECO_DIR)/bench/Vaizawl_msd_tb +test=$$run +period_ns=10.0 > $(ECO_DIR)/bench/$$run.log 2>&1; \
	  grep -E "^(BENCH|FIGURE)|^drops:" $(ECO_DIR)/bench/$$run.log | tail -4; \
	  grep -q "^BENCH PASS" $(ECO_DIR)/bench/$$run.log || status=1; \
	done; exit $$status

# The event FIFO's one-side reset runs and their broken copies, on the
# patched FIFO, from the copy's own scripts
eco1-fifo-reset: $(ECO_SRC)/design.json
	cd $(ECO_SRC)/tree && tests/fifo_reset/run

eco1-fifo-reset-case: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC)/tree -f tests/fifo_reset/targets.mk fifo-reset-case

# The equivalence proofs of the merger's surviving mutants on release 1.1's
# merger, from the copy's own tests/formal (its miter holds release 1.1's
# registers equal), and the unequal mutants that they must reject. sby runs
# one process, so -j2 keeps to two threads.
eco1-mutant-proofs: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC)/tree -f tests/formal/targets.mk -j2 mutant-proofs

eco1-mutant-proofs-case: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC)/tree -f tests/formal/targets.mk mutant-proofs-case

# ============================================================================
# Synthesis of the patched tree, as release 1.0's
# ============================================================================

$(ECO_STAMPS)/synth: FORCE $(ECO_SRC)/stamp
	@scripts/stamp $@ $(ECO_SRC)/stamp flow/synth.mk flow/synth_clean.tcl flow/synth_names.py $(wildcard sdc/*) $(SDC_COMMON)

$(ECO_SYNTH)/aizawl_msd.v: $(ECO_STAMPS)/synth $(ECO_SRC)/design.json
	mkdir -p $(ECO_SYNTH)
	rm -f $(ECO_SYNTH)/results/sky130hd/aizawl_msd/base/1_synth.odb $(ECO_SYNTH)/results/sky130hd/aizawl_msd/base/1_2_yosys.v \
	  $(ECO_SYNTH)/results/sky130hd/aizawl_msd/base/1_1_yosys_canonicalize.rtlil
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/synth.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_SYNTH) NUM_CORES=$(SYNTH_THREADS) \
	  VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_SRC)/tree/rtl/*.sv)))" synth
	SYNTH_IN=$(ECO_SYNTH)/results/sky130hd/aizawl_msd/base/1_2_yosys.v SYNTH_OUT=$(ECO_SYNTH)/clean.v \
	  LIBERTY="$(SYNTH_LIBERTY)" yosys -q -l $(ECO_SYNTH)/clean.log -c flow/synth_clean.tcl
	python3 flow/synth_names.py $(ECO_SYNTH)/clean.v $@

eco1-synth: $(ECO_SYNTH)/aizawl_msd.v

# ============================================================================
# Patches of the changed units
# ============================================================================

# The merger's release bound (plan 5.11.1) and the event FIFO's count of
# entries flushed by a read-side reset. The changed registers are those
# whose next-state logic the patches change; the new ones follow from the
# netlists.
ECO_CONES := $(ECO_DIR)/cones/merger.json $(ECO_DIR)/cones/fifo.json

$(ECO_STAMPS)/cones: FORCE $(ECO_STAMPS)/synth
	@scripts/stamp $@ $(ECO_STAMPS)/synth eco/cone.py

$(ECO_DIR)/cones/merger.json: $(ECO_STAMPS)/cones build/synth/aizawl_msd.v $(ECO_SYNTH)/aizawl_msd.v
	mkdir -p $(@D)
	python3 eco/cone.py build/synth/aizawl_msd.v $(ECO_SYNTH)/aizawl_msd.v --module msd_merger --instance u_merger \
	  --changed bound_track bound_address bound_open walk_track_term walk_address_term --out $@

$(ECO_DIR)/cones/fifo.json: $(ECO_STAMPS)/cones build/synth/aizawl_msd.v $(ECO_SYNTH)/aizawl_msd.v
	mkdir -p $(@D)
	python3 eco/cone.py build/synth/aizawl_msd.v $(ECO_SYNTH)/aizawl_msd.v --module msd_event_fifo --instance u_fifo \
	  --clock clk_write clk_read --reset rst_write_n rst_read_n \
	  --changed room_record room_marker write_binary write_gray rd_drops read_gray u_read_pointer_sync/stage_1 --out $@

# ============================================================================
# Stages
# ============================================================================

# Each stage's stamp holds the content of its scripts and constraints and
# the previous stage's stamp, so a stage runs again only when they change,
# as release 1.0's stages do.
$(ECO_STAMPS)/eco1_1_patch: FORCE $(ECO_STAMPS)/cones $(STAGE_STAMPS)/6_final
	@scripts/stamp $@ $(ECO_STAMPS)/cones $(STAGE_STAMPS)/6_final eco/eco1_patch.tcl flow/scan.tcl $(FLOW_TCL) \
	  sdc/aizawl_msd_func.sdc $(SDC_COMMON)

$(ECO_STAMPS)/eco1_2_func: FORCE $(ECO_STAMPS)/eco1_1_patch
	@scripts/stamp $@ $(ECO_STAMPS)/eco1_1_patch eco/eco1_repair.tcl $(FLOW_TCL) sdc/aizawl_msd_func.sdc $(SDC_COMMON)

$(ECO_STAMPS)/eco1_3_shift: FORCE $(ECO_STAMPS)/eco1_2_func
	@scripts/stamp $@ $(ECO_STAMPS)/eco1_2_func sdc/aizawl_msd_shift.sdc $(SDC_COMMON)

$(ECO_STAMPS)/eco1_4_capture: FORCE $(ECO_STAMPS)/eco1_3_shift
	@scripts/stamp $@ $(ECO_STAMPS)/eco1_3_shift sdc/aizawl_msd_capture.sdc $(SDC_COMMON)

$(ECO_STAMPS)/eco1_5_route: FORCE $(ECO_STAMPS)/eco1_4_capture
	@scripts/stamp $@ $(ECO_STAMPS)/eco1_4_capture eco/eco1_route.tcl

$(ECO_STAMPS)/eco1_5_diodes: FORCE $(ECO_STAMPS)/eco1_5_route
	@scripts/stamp $@ $(ECO_STAMPS)/eco1_5_route eco/eco1_diodes.tcl

$(ECO_STAMPS)/eco1_6_repair: FORCE $(ECO_STAMPS)/eco1_5_diodes
	@scripts/stamp $@ $(ECO_STAMPS)/eco1_5_diodes flow/extract.tcl eco/eco1_clock_leaves.tcl eco/eco1_eco.tcl \
	  sdc/aizawl_msd_func.sdc $(SDC_COMMON)

$(ECO_STAMPS)/5_3_eco: FORCE $(ECO_STAMPS)/eco1_6_repair
	@scripts/stamp $@ $(ECO_STAMPS)/eco1_6_repair eco/eco1_reroute.tcl

$(ECO_STAMPS)/6_final: FORCE $(ECO_STAMPS)/5_3_eco
	@scripts/stamp $@ $(ECO_STAMPS)/5_3_eco flow/final.tcl

$(ECO_STAMPS)/6_gds: FORCE $(ECO_STAMPS)/6_final
	@scripts/stamp $@ $(ECO_STAMPS)/6_final flow/stream_gds.py $(GDS_LEFS) $(SRAM_GDS) $(CELL_GDS)

$(ECO_PNR)/eco1_1_patch.odb: $(ECO_STAMPS)/eco1_1_patch $(ECO_START) $(ECO_CONES)
	mkdir -p $(@D)
	rm -f $(ECO_PNR)/eco1_touched*.txt
	PNR_DIR=$(ECO_PNR) FLOW_DIR=flow THREADS=$(ECO_PATCH_THREADS) ECO_START=$(ECO_START) ECO_PATCHES="$(ECO_CONES)" \
	  SDC_FILE=sdc/aizawl_msd_func.sdc $(OPENROAD) -log $(ECO_PNR)/eco1_1_patch.log eco/eco1_patch.tcl

# Repair in function, then a hold pass in each test mode
$(ECO_PNR)/eco1_2_func.odb: $(ECO_STAMPS)/eco1_2_func $(ECO_PNR)/eco1_1_patch.odb
	$(ECO_ENV) ECO_FROM=eco1_1_patch ECO_TO=eco1_2_func SDC_FILE=sdc/aizawl_msd_func.sdc \
	  $(OPENROAD) -log $(ECO_PNR)/eco1_2_func.log eco/eco1_repair.tcl

$(ECO_PNR)/eco1_3_shift.odb: $(ECO_STAMPS)/eco1_3_shift $(ECO_PNR)/eco1_2_func.odb
	$(ECO_ENV) ECO_FROM=eco1_2_func ECO_TO=eco1_3_shift SDC_FILE=sdc/aizawl_msd_shift.sdc \
	  $(OPENROAD) -log $(ECO_PNR)/eco1_3_shift.log eco/eco1_repair.tcl

$(ECO_PNR)/eco1_4_capture.odb: $(ECO_STAMPS)/eco1_4_capture $(ECO_PNR)/eco1_3_shift.odb
	$(ECO_ENV) ECO_FROM=eco1_3_shift ECO_TO=eco1_4_capture SDC_FILE=sdc/aizawl_msd_capture.sdc \
	  $(OPENROAD) -log $(ECO_PNR)/eco1_4_capture.log eco/eco1_repair.tcl

$(ECO_PNR)/eco1_5_route_drt.odb: $(ECO_STAMPS)/eco1_5_route $(ECO_PNR)/eco1_4_capture.odb
	PNR_DIR=$(ECO_PNR) FLOW_DIR=flow THREADS=$(ROUTE_THREADS) ECO_FROM=eco1_4_capture ECO_TO=eco1_5_route_drt \
	  SDC_FILE=sdc/aizawl_msd_func.sdc $(OPENROAD) -log $(ECO_PNR)/eco1_5_route.log eco/eco1_route.tcl

# The antenna diodes numbered again, before the ECO stage repairs antennas
# (eco/eco1_diodes.tcl says why)
$(ECO_PNR)/eco1_5_route.odb: $(ECO_STAMPS)/eco1_5_diodes $(ECO_PNR)/eco1_5_route_drt.odb
	PNR_DIR=$(ECO_PNR) FLOW_DIR=flow ECO_FROM=eco1_5_route_drt ECO_TO=eco1_5_route \
	  $(OPENROAD) -log $(ECO_PNR)/eco1_5_diodes.log eco/eco1_diodes.tcl

# The repair stage repairs the routed database on its extraction
# (eco/eco1_eco.tcl says how it differs from release 1.0's flow/eco.tcl),
# after the clock leaves near the typical corner's clock-pin slew limit are
# listed (eco/eco1_clock_leaves.tcl, 10 ps under the 0.15 ns limit), and
# leaves the nets that it changes without wires.
ECO_LEAF_SLEW_NS = 0.140

$(ECO_PNR)/eco1_6_repair.odb: $(ECO_STAMPS)/eco1_6_repair $(ECO_PNR)/eco1_5_route.odb
	for corner in ss ff; do \
	  PNR_DIR=$(ECO_PNR) THREADS=$(THREADS) EXTRACT_STAGE=eco1_5_route EXTRACT_CORNER=$$corner \
	    $(OPENROAD) -log $(ECO_PNR)/eco1_5_route_extract_$$corner.log flow/extract.tcl || exit 1; \
	done
	$(ECO_ENV) ECO_FROM=eco1_5_route LEAF_SLEW_NS=$(ECO_LEAF_SLEW_NS) SDC_FILE=sdc/aizawl_msd_func.sdc \
	  $(OPENROAD) -log $(ECO_PNR)/eco1_clock_leaves.log eco/eco1_clock_leaves.tcl
	$(ECO_ENV) ECO_FROM=eco1_5_route ECO_TO=eco1_6_repair ECO_MARKERS=eco1_route_drc.rpt SDC_FILE=sdc/aizawl_msd_func.sdc \
	  $(OPENROAD) -log $(ECO_PNR)/eco1_6_repair.log eco/eco1_eco.tcl

# The route stage routes them (eco/eco1_reroute.tcl). Like release 1.0's
# ECO stage, it runs a second time, with the nets of the listed pins
# unrouted, when the detailed route stops on a pin without access.
ECO_REROUTE = PNR_DIR=$(ECO_PNR) FLOW_DIR=flow THREADS=$(ROUTE_THREADS) ECO_FROM=eco1_6_repair \
              SDC_FILE=sdc/aizawl_msd_func.sdc $(OPENROAD)

$(ECO_PNR)/5_3_eco.odb: $(ECO_STAMPS)/5_3_eco $(ECO_PNR)/eco1_6_repair.odb
	rm -f $(ECO_PNR)/eco_no_access.txt
	$(ECO_REROUTE) -log $(ECO_PNR)/5_3_eco.log eco/eco1_reroute.tcl || \
	  { test -s $(ECO_PNR)/eco_no_access.txt && $(ECO_REROUTE) -log $(ECO_PNR)/5_3_eco_again.log eco/eco1_reroute.tcl; }

$(ECO_PNR)/6_final.odb: $(ECO_STAMPS)/6_final $(ECO_PNR)/5_3_eco.odb
	PNR_DIR=$(ECO_PNR) THREADS=$(THREADS) FINAL_FROM=5_3_eco $(OPENROAD) -log $(ECO_PNR)/6_final.log flow/final.tcl

$(ECO_PNR)/6_final.gds: $(ECO_STAMPS)/6_gds $(ECO_PNR)/6_final.odb
	klayout -zz -r flow/stream_gds.py -rd routed_def=$(ECO_PNR)/6_final.def -rd out=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(CELL_GDS) $(SRAM_GDS)"

eco1: $(ECO_PNR)/6_final.odb
eco1-gds: $(ECO_PNR)/6_final.gds

# ============================================================================
# Views and own checks of the ECO's database
# ============================================================================

ECO_VIEW_VARS = FINAL_DB=$(ECO_PNR)/6_final.odb FINAL_GDS=$(ECO_PNR)/6_final.gds HANDOFF_DIR=$(ECO_VIEWS)

eco1-views: $(ECO_PNR)/6_final.gds
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) views

eco1-clock-reports: eco1-views
	mkdir -p $(ECO_REPORTS)/logs
	set -e; for mode in func shift capture; do \
	  for corner in ss ff; do \
	    spef=$(ECO_VIEWS)/aizawl_msd_$$( [ $$corner = ss ] && echo ss_100C_1v60 || echo ff_n40C_1v95 ).spef; \
	    REPORT_DB=$(ECO_PNR)/6_final.odb REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SPEF=$$spef \
	      REPORT_FILE=$(ECO_REPORTS)/insertion_$${mode}_$$corner.rpt \
	      openroad -no_init -exit scripts/insertion_report.tcl > $(ECO_REPORTS)/logs/insertion_$${mode}_$$corner.log 2>&1 \
	      || { grep '^FAIL' $(ECO_REPORTS)/logs/insertion_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	tclsh scripts/insertion_report.tcl table $(ECO_REPORTS) $(ECO_REPORTS)/insertion_delay.tsv "func shift capture" "ss ff"

eco1-netsim: $(ECO_PNR)/6_final.odb
	$(MAKE) --no-print-directory NETLIST=$(ECO_PNR)/6_final.v netsim

eco1-occ-timed: eco1-views
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) OCC_TIMED_DIR=$(ECO_DIR)/occ_timed NETLIST=$(ECO_PNR)/6_final.v occ-timed

eco1-own-checks: eco1-bench eco1-fifo-reset eco1-fifo-reset-case eco1-mutant-proofs eco1-mutant-proofs-case \
                 eco1-clock-reports eco1-netsim eco1-occ-timed
	CHECK_DB=$(ECO_PNR)/6_final.odb $(OPENROAD) -log $(ECO_REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

eco1-signoff: eco1-views
	signoff run signoff/aizawl_msd_eco1.toml -j 8
