include $(dir $(DESIGN_CONFIG))config.mk

# 1.2 GHZ GRADE
# The 1.056 GHz grade's settings and constraints, with the core period that
# the grade's make gives them (CORE_PERIOD). The kit update is in force from
# synthesis on: its banned cells are never used, and the platform
# (PLATFORM_DIR) is a copy with the scaled wire values.
override export DONT_USE_CELLS = $(FLOW_DONT_USE) $(shell cat $(FLOW_BANNED_CELLS))

# FLOORPLAN
# Every signal pin where release 1.0's frame has it, the same slot as the
# 1.056 GHz grade. The footprint script also sets the cell bar, which the
# floorplan step's repair needs (flow/dont_use.tcl).
export FRAME_PINS    = $(FLOW_ROOT)/tests/cases/check_frame/release-1.0/str_bank_frame.def
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/frame_pins.tcl

# Extra VDD straps on M6 over the south band, where the FIFO corner had the
# grade's largest drop (flow/pdn.tcl).
export PDN_SOUTH_VDD_STRAPS = 6

# PLACEMENT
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

# Clock nets are routed globally on M6 and M7, where the router lays the
# long ones in the end. From M4 the global-route estimate, on which the
# last hold repair runs, clocked the SRAMs early and read their inputs'
# hold above sign-off (runs/046).
export MIN_CLK_ROUTING_LAYER = M6
