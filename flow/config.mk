export DESIGN_NAME     = str_bank
export DESIGN_NICKNAME = str_bank
export PLATFORM        = asap7

FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
include $(FLOW_ROOT)/flow/cells.mk

# SYNTHESIS
# The netlist comes from our own synthesis step (SYNTH_NETLIST_FILES).
export VERILOG_FILES = $(FLOW_ROOT)/rtl/str_bank.sv
export SDC_FILE      = $(FLOW_ROOT)/constraints/func.sdc
export FLOW_SDC      = $(SDC_FILE)

# CELLS AND CORNERS
# The platform overwrites DONT_USE_CELLS, so ours is an override.
export ASAP7_USE_VT = $(FLOW_VT)
override export DONT_USE_CELLS = $(FLOW_DONT_USE)
export CORNER = WC
export CORNERS = slow fast

FLOW_MACROS = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES ?= 8

# FLOORPLAN
# Outline 4:1, from the synthesized cell area at 53% of the core (cells,
# taps and macros): 6,454 um2 of cells from the first full synthesis,
# 12,454 um2 of macros and 176 um2 of taps ('make outline'; runs/001).
export DIE_AREA  = 0 0 384.48 96.12
export CORE_AREA = 1.08 1.08 383.40 95.04

export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 2
export IO_CONSTRAINTS      = $(FLOW_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scan_swap.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn.tcl

# ROUTING LAYERS
# Signals stay on M2 to M7; M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_ASYNC_INPUTS = core_rst_n dec_rst_n
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/spares.tcl
# The flow clears the floorplan's variables before placement.
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/place_repair.tcl

# CLOCK TREE
# A root buffer at the west-edge pin and a trunk to the centre, clustering
# from the band heights and cells that the kit update allows (the Makefile
# passes its banned list as FLOW_BANNED_CELLS); clock_tree.tcl derives the
# tree's arguments. After the tree, the SRAM clock pins get their own early
# tree (sram_clock.tcl). Port budgets follow the tree, so the SDC is read
# again once it is built and timing is repaired after that (post_cts.tcl).
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl

# A hold margin of 20 ps buffered nearly every scan hop; 5 ps keeps the
# flow's hold within a few ps of sign-off's (runs/008).
export HOLD_SLACK_MARGIN = 5

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_report.tcl

export SKIP_REPORT_METRICS = 1
