# ----------------------------------------------------------------------------
# views.mk  Hand-off views and layout reports of the final database
# ----------------------------------------------------------------------------

# Included after flow/stages.mk, whose rules make the run-time kit views

FINAL_DB       ?= build/pnr/6_final.odb
FINAL_GDS      ?= build/pnr/6_final.gds
HANDOFF_DIR    ?= build/views
VIEW_THREADS   ?= 1

VIEW_CORNERS   := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_MODES     := func shift capture
REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95

VIEW_SCRIPTS   := scripts/views/corners.tcl flow/common.tcl flow/settings.tcl
VIEW_SDC       := $(SDC_COMMON) $(VIEW_MODES:%=sdc/aizawl_msd_%.sdc)
SRAM_LIBERTY   := $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
VIEW_OPENROAD   = FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(VIEW_THREADS) \
                  $(OPENROAD) -log $(HANDOFF_DIR)/logs/$(1).log

NETLIST_VIEWS := $(HANDOFF_DIR)/aizawl_msd.lef $(HANDOFF_DIR)/aizawl_msd.v $(HANDOFF_DIR)/aizawl_msd.pwr.v

VIEW_FILES := \
  $(HANDOFF_DIR)/aizawl_msd.gds \
  $(NETLIST_VIEWS) \
  $(VIEW_CORNERS:%=$(HANDOFF_DIR)/aizawl_msd_%.spef) \
  $(VIEW_CORNERS:%=$(HANDOFF_DIR)/aizawl_msd_%.lib) \
  $(VIEW_MODES:%=$(HANDOFF_DIR)/aizawl_msd_%.sdc)

LATENCY_PARTS := $(foreach mode,$(VIEW_MODES),$(REPORT_CORNERS:%=$(HANDOFF_DIR)/reports/latency/$(mode)/%.tsv))

.PHONY: views view-reports views-cases

views: $(VIEW_FILES) view-reports

view-reports: $(HANDOFF_DIR)/reports/utilization.txt $(HANDOFF_DIR)/reports/clock_latency.tsv

# ============================================================================
# Layout
# ============================================================================

$(HANDOFF_DIR)/aizawl_msd.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(NETLIST_VIEWS) &: $(FINAL_DB) scripts/views/abstract.tcl $(VIEW_SCRIPTS)
	mkdir -p $(HANDOFF_DIR)/logs
	$(call VIEW_OPENROAD,abstract) scripts/views/abstract.tcl || { rm -f $(NETLIST_VIEWS); exit 1; }

# ============================================================================
# Parasitics and timing models
# ============================================================================

$(HANDOFF_DIR)/aizawl_msd_%.spef: $(FINAL_DB) scripts/views/spef.tcl $(VIEW_SCRIPTS)
	mkdir -p $(@D)/logs
	VIEW_CORNER=$* $(call VIEW_OPENROAD,spef_$*) scripts/views/spef.tcl || { rm -f $@; exit 1; }

# Each corner in a session of its own: with several corners loaded, the
# model of a fast corner takes the slow corner's delays. The function
# constraints are read without the driving cell on the clock ports.
$(HANDOFF_DIR)/aizawl_msd_%.lib: $(HANDOFF_DIR)/aizawl_msd_%.spef $(VIEWS_DIR)/sky130_fd_sc_hd__%.lib \
                                 $(SRAM_LIBERTY) $(VIEW_SDC) scripts/views/liberty.tcl \
                                 scripts/views/clock_drivers.tcl $(VIEW_SCRIPTS)
	VIEW_CORNER=$* $(call VIEW_OPENROAD,liberty_$*) scripts/views/liberty.tcl || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/aizawl_msd_%.sdc: $(REPORT_CORNERS:%=$(HANDOFF_DIR)/aizawl_msd_%.spef) $(CELL_VIEWS) \
                                 $(SRAM_LIBERTY) $(VIEW_SDC) scripts/views/sdc.tcl $(VIEW_SCRIPTS)
	VIEW_MODE=$* $(call VIEW_OPENROAD,sdc_$*) scripts/views/sdc.tcl || { rm -f $@; exit 1; }

# ============================================================================
# Reports
# ============================================================================

$(HANDOFF_DIR)/reports/utilization.txt: $(FINAL_DB) scripts/views/utilization.tcl $(VIEW_SCRIPTS)
	mkdir -p $(HANDOFF_DIR)/logs
	$(call VIEW_OPENROAD,utilization) scripts/views/utilization.tcl || { rm -f $@; exit 1; }

# One session per mode and corner, named by the part's folder and file. The
# table also gives the latency per clock pin (clock_latency_ports.tsv).
$(LATENCY_PARTS): $(HANDOFF_DIR)/reports/latency/%.tsv: $(REPORT_CORNERS:%=$(HANDOFF_DIR)/aizawl_msd_%.spef) \
                  $(CELL_VIEWS) $(SRAM_LIBERTY) $(VIEW_SDC) scripts/views/clock_latency.tcl \
                  scripts/views/clock_drivers.tcl $(VIEW_SCRIPTS)
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	VIEW_MODE=$(*D) VIEW_CORNER=$(*F) LATENCY_TABLE=$@ $(call VIEW_OPENROAD,latency_$(*D)_$(*F)) \
	  scripts/views/clock_latency.tcl || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/reports/clock_latency.tsv: $(LATENCY_PARTS) scripts/views/clock_latency_table.tcl
	tclsh scripts/views/clock_latency_table.tcl $(HANDOFF_DIR)/reports "$(VIEW_MODES)" "$(REPORT_CORNERS)" \
	  || { rm -f $@; exit 1; }

# ============================================================================
# Bad-input cases
# ============================================================================

# Each report must fail, with its FAIL line, on a database made wrong by
# the case's own script
VIEW_CASES := $(HANDOFF_DIR)/cases

views-cases: $(FINAL_DB) $(CELL_VIEWS) $(SRAM_LIBERTY) $(REPORT_CORNERS:%=$(HANDOFF_DIR)/aizawl_msd_%.spef)
	rm -rf $(VIEW_CASES)
	mkdir -p $(VIEW_CASES)/latency $(VIEW_CASES)/utilization $(VIEW_CASES)/insertion $(VIEW_CASES)/sdc $(HANDOFF_DIR)/logs
	CASE_DB=$(VIEW_CASES)/latency/case.odb $(call VIEW_OPENROAD,case_latency) \
	  tests/cases/latency_clock_buffer_removed/make_case.tcl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FINAL_DB=$(VIEW_CASES)/latency/case.odb HANDOFF_DIR=$(VIEW_CASES)/latency \
	  $(VIEW_CASES)/latency/reports/latency/func/ss_100C_1v60.tsv > $(VIEW_CASES)/latency.out 2>&1; \
	  status=$$?; grep -E '^(FAIL|Removing)' $(VIEW_CASES)/latency.out $(HANDOFF_DIR)/logs/case_latency.log; \
	  test $$status -ne 0 && grep -q '^FAIL clock latency: func ss_100C_1v60: no clock reaches ' $(VIEW_CASES)/latency.out
	REPORT_DB=$(VIEW_CASES)/latency/case.odb REPORT_MODE=func REPORT_CORNER=ss \
	  REPORT_SPEF=$(VIEW_CASES)/latency/aizawl_msd_ss_100C_1v60.spef REPORT_FILE=$(VIEW_CASES)/insertion/insertion_func_ss.rpt \
	  $(OPENROAD) scripts/insertion_report.tcl > $(VIEW_CASES)/insertion.out 2>&1; \
	  status=$$?; grep '^FAIL' $(VIEW_CASES)/insertion.out; \
	  test $$status -ne 0 && grep -q '^FAIL insertion delay: func: .* is reached from no clock port' $(VIEW_CASES)/insertion.out
	for corner in $(REPORT_CORNERS); do ln -sf $(abspath $(HANDOFF_DIR))/aizawl_msd_$$corner.spef $(VIEW_CASES)/sdc/; done
	VIEW_MODE=func VIEW_SDC_DIR=tests/cases/sdc_exception_without_reason \
	  FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(VIEW_CASES)/sdc THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/case_sdc.log scripts/views/sdc.tcl > $(VIEW_CASES)/sdc.out 2>&1; \
	  status=$$?; grep '^FAIL' $(VIEW_CASES)/sdc.out; \
	  test $$status -ne 0 && grep -q '^FAIL sdc view: aizawl_msd_func.sdc line [0-9]* has no reason beside it' $(VIEW_CASES)/sdc.out
	CASE_DB=$(VIEW_CASES)/utilization/case.odb $(call VIEW_OPENROAD,case_utilization) \
	  tests/cases/utilization_no_cell_area/make_case.tcl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FINAL_DB=$(VIEW_CASES)/utilization/case.odb HANDOFF_DIR=$(VIEW_CASES)/utilization \
	  $(VIEW_CASES)/utilization/reports/utilization.txt > $(VIEW_CASES)/utilization.out 2>&1; \
	  status=$$?; grep '^FAIL' $(VIEW_CASES)/utilization.out; \
	  test $$status -ne 0 && grep -q '^FAIL utilization: .* carries no synthesized cell area' $(VIEW_CASES)/utilization.out
