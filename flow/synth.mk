# ----------------------------------------------------------------------------
# synth.mk  ORFS synthesis settings for aizawl_msd
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = sky130hd
export DESIGN_NAME = aizawl_msd

# ============================================================================
# Sources and constraints
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/sdc/aizawl_msd_flow.sdc

SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# ============================================================================
# Synthesis
# ============================================================================

# Units stay modules, so that instance paths match the constraints, cells can be counted per unit, and
# equal pipeline registers of the eight lanes are not merged into one.
export SYNTH_HIERARCHICAL = 1

# Map for delay: ABC_AREA selects the script that maps, buffers and sizes against delay, the generic
# adder map gives way to ABC's own adders, and synth's quick ABC pass is skipped. Against the stock
# settings this moved the merger from -9.0 to +3.8 ns at the slow corner before placement, for 39% more
# cells and 3% more cell area.
export ABC_AREA       = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Constants and unread outputs are carried across module boundaries before
# mapping (opt_hier), so that logic tied inside one unit is simplified there
# and not mapped to gates with a fixed output. Against run 7's netlist this
# left 78 such gates of 197 and 657 fewer cells.
export SYNTH_OPT_HIER = 1
