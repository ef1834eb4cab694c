include $(dir $(DESIGN_CONFIG))config.mk

# 20-CARRIER DERIVATIVE
# The 1.056 GHz block's settings for the top of 20 carriers. The kit update
# is in force from synthesis on: its banned cells are never used, and the
# platform (PLATFORM_DIR) is a copy with the scaled wire values.
export DESIGN_NAME     = str_bank_n20
export DESIGN_NICKNAME = str_bank_n20
export VERILOG_FILES   = $(FLOW_ROOT)/rtl/str_bank_n20.sv

override export DONT_USE_CELLS = $(FLOW_DONT_USE) $(shell cat $(FLOW_BANNED_CELLS))

# Every instance path starts with the bank's instance under the top.
export BANK_PREFIX = u_bank.

# FLOORPLAN
# The first synthesis gives 7,803 um2 of cells, with 15,263 um2 of macros
# and about 214 um2 of taps ('make n20-outline'). At 53% that is a core of
# 422.3 by 104.0 um, 2 um narrower than the macro row with its halos (424.26
# um), so the row sets the core's width: 7,860 sites (424.44 um) by 387 rows
# (104.49 um), and a 4:1 die around it. Utilization is then 52.5%.
export DIE_AREA  = 0 0 426.60 106.65
export CORE_AREA = 1.08 1.08 425.52 105.57

# The first build dropped 2.34% on VDD at the FIFO macro in the south-west
# corner (run 035), 0.16% under the block's share, as the grade did before
# its M6 straps. The grade's extra VDD straps on M6 over the south band
# carry the current sideways beside M8 (flow/pdn.tcl).
export PDN_SOUTH_VDD_STRAPS = 6

# Pins from release 1.0's frame, mapped onto the new edges. The footprint
# script also sets the cell bar, which the floorplan step's repair needs.
export FRAME_PINS    = $(FLOW_ROOT)/tests/cases/check_frame/release-1.0/str_bank_frame.def
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/n20_pins.tcl

# PLACEMENT
# Hold is repaired with the block's margin of 5 ps (flow/config.mk). Run
# 035's 10 ps answered a disagreement at the in_data port registers that
# came from the estimates' wire values; with the extraction rules in the
# estimates the repair's estimate and sign-off agree on that class within
# the margin (doc/plan.rst, "Hold repair and its margin").

# The macro row reaches the core's ends, so there are no end columns, and
# the FIFO pair's gap gets a spare group of its own (flow/spares.tcl).
export SPARE_MACRO_GAPS = 1
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/flow/frame_pins_placed.tcl
# Every pin is fixed before placement, so the flow skips its placement
# without pins. The chains are stitched after the placement with pins, and
# each starts and ends beside its own pins.
export SCAN_PINS_FIXED = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_spares.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_ROOT)/flow/dont_use.tcl

# ESTIMATES
# Every stage estimates wires with the extraction rules that sign-off
# extracts with, in place of the wire values alone (doc/plan.rst, "Hold
# repair and its margin").
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/tools/layer_parasitics.tcl

# CLOCK TREE
# Once the tree is built, each scan chain is ordered leaf by leaf before
# timing repair (flow/scan_order.tcl).
export SCAN_TREE_ORDER = 1

# The register trunk and the SRAM clock group keep four spacings on M4 to
# M7: the estimates price them without neighbours, and at two spacings the
# router ran signal wires beside them (flow/sram_clock.tcl, runs/046).
export CLOCK_TRUNK_SPACING = 4

# ROUTING
# The repair on the global routes aims for 40 ps of setup slack
# (flow/grt_setup_margin.tcl).
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_ROOT)/flow/grt_setup_margin.tcl
export GRT_SETUP_SLACK_MARGIN = 40

# Each design repair fixes slew to 10% under the limit. Two write-data nets
# of the window macros, each from one buffer to six macros along the row,
# met the 320 ps limit by the repair's estimate and read 323.9 ps at
# sign-off's extraction (runs/051).
export SLEW_MARGIN = 10

# Clock nets are routed globally on M6 and M7, where the router lays the
# long ones in the end. From M4 the global-route estimate, on which the
# last hold repair runs, clocked the SRAMs early and read their inputs'
# hold above sign-off (runs/046).
export MIN_CLK_ROUTING_LAYER = M6
