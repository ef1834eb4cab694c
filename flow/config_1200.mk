include $(dir $(DESIGN_CONFIG))config.mk

# 1.2 GHZ GRADE
# The 1.056 GHz grade's settings with the grade's constraints. The kit
# update is in force from synthesis on: its banned cells are never used,
# and the platform (PLATFORM_DIR) is a copy with the scaled wire values.
export SDC_FILE = $(FLOW_ROOT)/constraints/func_1200.sdc
export FLOW_SDC = $(SDC_FILE)

override export DONT_USE_CELLS = $(FLOW_DONT_USE) $(shell cat $(FLOW_BANNED_CELLS))
export FOOTPRINT_TCL        = $(FLOW_ROOT)/flow/dont_use.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/dont_use.tcl
