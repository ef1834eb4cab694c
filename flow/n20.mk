# 20-CARRIER DERIVATIVE
# Release 3.3's function at 20 carriers, a new implementation on the kit as
# updated. It runs the frozen block's rules in a make of its own, as the 1.2
# GHz grade does, with its top, sources, settings and build folder on the
# command line, so the released configurations build exactly as before.
N20_DIR      ?= build/n20
N20_TOP       = str_bank_n20
N20_BUILD     = $(N20_DIR)/flow
N20_DESIGN    = $(N20_DIR)/design.json
N20_RTL      := $(FIX2_RTL) rtl/str_bank_n20.sv
N20_RESULTS   = $(N20_BUILD)/orfs/results/asap7/$(N20_TOP)/base
N20_DEF       = $(N20_BUILD)/$(N20_TOP)_final.def
N20_VIEWS     = $(N20_DIR)/views
N20_PLATFORM  = $(N20_DIR)/platform
N20_LAYOUT_SOURCE ?= fix2-source
# The groups follow the placed control logic: 57 in release 3.3, 58 in
# release 4.0 and 56 with the rule for entries with B = 0 (runs/051).
N20_SPARE_GROUPS = 56
N20_CHECKS    = check-latency check-vt check-scan check-xprop check-floorplan check-clock-tree check-spares \
                check-pin-order

# The banned list is read when a recipe runs, after eco-kit has derived it
# from the installed platform (KIT_PLATFORM_DIR), never from the copy.
N20_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) KIT_PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP=$(N20_TOP) FLOW_BUILD=$(N20_BUILD) FLOW_CONFIG=flow/config_n20.mk \
  FLOW_HOOKS='flow/n20_pins.tcl flow/frame_pins_placed.tcl flow/dont_use.tcl tools/layer_parasitics.tcl' \
  PLATFORM_DIR=$(CURDIR)/$(N20_PLATFORM) RTL='$(N20_RTL)' CHECK_RTL='$(N20_RTL)' \
  VIEWS=$(N20_VIEWS) CHECK_DIR=$(N20_DIR)/checks XPROP_DIR=$(N20_DIR)/checks/xprop \
  CLOCK_DIR=$(N20_DIR)/checks/clock SPARE_REACH_SDC=$(FUNC_SDC) CHECK_CARRIERS=20 \
  SPARE_CONFIG='flow/config.mk flow/config_n20.mk' SPARE_GROUPS=$(N20_SPARE_GROUPS) BANK_PREFIX=u_bank. \
  OWN_CHECKS='$(N20_CHECKS)' CHECK_DEFINES='STR_TOP=$(N20_TOP) NUM_CARRIERS=20' \
  LATENCY_CASE=tests/cases/n20/single_burst XPROP_CASE=tests/cases/n20/single_burst \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE) $(shell cat $(ECO_KIT)/banned_cells.txt)'

.PHONY: n20-platform n20-synth n20-outline n20-place n20-final n20-views n20-early n20-signoff ci-n20 \
        n20-checks n20-check-banned n20-check-context n20-check-floorplan n20-ci-flow n20-equivalence \
        n20-picture

# KIT AS UPDATED
# The grade's kind of platform copy, in a folder of its own.
n20-platform: $(N20_PLATFORM)/setRC.tcl

$(N20_PLATFORM)/setRC.tcl: $(ECO_KIT)/swaps.tcl
	rm -rf $(N20_PLATFORM)
	mkdir -p $(N20_DIR)
	cp -rs $(FLOW_HOME)/platforms/asap7 $(N20_PLATFORM)
	rm $(N20_PLATFORM)/setRC.tcl $(N20_PLATFORM)/rcx_patterns.rules
	cp $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(N20_PLATFORM)/

# LAYOUT
n20-synth: $(N20_LAYOUT_SOURCE) n20-platform
	$(N20_MAKE) synth

n20-outline: $(N20_LAYOUT_SOURCE) n20-platform
	$(N20_MAKE) outline

n20-place: $(N20_LAYOUT_SOURCE) n20-platform
	$(N20_MAKE) place

n20-final: n20-place
	$(N20_MAKE) final

n20-views: n20-final
	$(N20_MAKE) views

# OWN CHECKS
# The frozen block's own checks on the derivative's build, with the pin
# order held to release 1.0's frame in place of its positions, then the
# banned cells, the timing model in a top level, and the latency check on
# the bursts that follow a missing second beat. The scan shift and the
# floorplan check read the routed netlist and DEF, since the chains are
# ordered again once the tree is built (flow/scan_order.tcl).
n20-checks: n20-platform
	@failed=0; \
	$(N20_MAKE) checks SCAN_NETLIST=$(N20_BUILD)/$(N20_TOP)_final.v FLOORPLAN_DEF=$(N20_BUILD)/$(N20_TOP)_final.def \
	  || failed=$$((failed + 1)); \
	for check in n20-check-banned n20-check-context; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	for run in missing_beat_latency missing_beat_next; do \
	  $(N20_MAKE) check-latency LATENCY_CASE=tests/cases/n20/$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of 5 groups of the derivative's own checks failed"; \
	[ $$failed -eq 0 ]

n20-check-banned:
	python3 scripts/check_banned.py --banned $(ECO_KIT)/banned_cells.txt $(N20_DEF)

# The context top with the derivative in place of the bank.
$(N20_DIR)/context_top.v: tests/context/str_bank_top.v
	@mkdir -p $(@D)
	sed 's/^  str_bank u_block (/  $(N20_TOP) u_block (/' $< > $@
	grep -q '^  $(N20_TOP) u_block (' $@

n20-check-context: n20-platform $(N20_DIR)/context_top.v
	$(N20_MAKE) context-check CONTEXT_VIEWS=$(N20_VIEWS) CONTEXT_DIR=$(N20_DIR)/context \
	  CONTEXT_TOP=$(N20_DIR)/context_top.v

# SIGN-OFF
n20-signoff: n20-source n20-views
	@status=0; \
	signoff run signoff/$(N20_TOP).toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(N20_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) n20-checks || status=1; \
	exit $$status

# CI
ci-n20: n20-source
	signoff run signoff/$(N20_TOP).toml --only lock,design,bench,faults -j $(FLOW_THREADS) --out $(N20_DIR)/signoff-bench

n20-check-floorplan: n20-place
	$(N20_MAKE) check-floorplan

n20-ci-flow: n20-place
	$(N20_MAKE) ci-flow

n20-equivalence: n20-place
	$(N20_MAKE) equivalence

n20-early: n20-source n20-place
	signoff run signoff/$(N20_TOP).toml --early $(N20_BUILD)/$(N20_TOP)_placed.def -j $(FLOW_THREADS) \
	  --out $(N20_DIR)/signoff-early

# PICTURE
n20-picture: n20-final
	$(N20_MAKE) picture


# PIN ORDER
# The derivative keeps release 1.0's pin sides and order, not its positions.
# The frame's bad input, with two north pins exchanged, must fail.
PIN_ORDER_DEF ?= $(FLOW_BUILD)/$(TOP)_final.def

.PHONY: check-pin-order check-pin-order-bad-input

check-pin-order:
	python3 scripts/check_pin_order.py $(PIN_ORDER_DEF) --reference $(FRAME_REFERENCE)

check-pin-order-bad-input:
	@if python3 scripts/check_pin_order.py tests/cases/check_frame/pin_moved.def --reference $(FRAME_REFERENCE) \
	     > $(CHECK_DIR)/pin_order_bad.log 2>&1; then \
	  echo "pin order, pin_moved: passed, but must fail"; exit 1; \
	else echo "pin order, pin_moved: fails, $$(grep '^FAIL' $(CHECK_DIR)/pin_order_bad.log | head -1)"; fi
