# OWN CHECKS
# The targets that the sign-off command does not measure. Each check prints
# its FIGURE, and fails on a miss and whenever it cannot run. The four-state
# check is in tools/checks.mk, and utilization at the outline is part of
# check-floorplan.
CHECK_DIR          = build/checks
CHECK_THREADS      = 4
CHECK_RTL         := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_MACRO_MODELS = tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x34.v tb/macros/fakeregfile_64x64.v
CHECK_RTL_MODELS   = $(CHECK_MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.v
CHECK_CELL_MODELS  = $(CHECK_DIR)/cells/asap7_cells_L.v $(CHECK_DIR)/cells/asap7_cells_SL.v
CHECK_LEFS        ?= $(LAYOUT_LEFS)
CHECK_DEFINES     ?=

LATENCY_CASE ?= tests/cases/single_burst
VT_DESIGN    ?= $(FLOW_BUILD)/$(TOP)_final.def
SCAN_NETLIST ?= $(FLOW_BUILD)/$(TOP)_placed.v
SPARE_DEF    ?= $(FLOW_BUILD)/$(TOP)_final.def

OWN_CHECKS = check-latency check-vt check-scan check-xprop check-floorplan check-clock-tree check-spares \
             check-frame

.PHONY: checks check-latency check-vt check-scan check-frame check-spares check-spares-bad-inputs \
        check-spares-fix-bad-inputs check-flow-bad-inputs check-bad-inputs

checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(OWN_CHECKS)) own checks failed"; \
	[ $$failed -eq 0 ]

# CELL MODELS
# The kit's models under the LVT and SLVT names, outside the repository.
$(CHECK_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --out $(CHECK_DIR)/cells

# LATENCY
# A probe bench on the RTL, from the last preamble beat at in_data to the
# egress write of the burst's first record.
LATENCY_BIN = $(CHECK_DIR)/latency/Vstr_latency_tb

$(LATENCY_BIN): $(CHECK_RTL) $(CHECK_RTL_MODELS) tests/latency/str_latency_tb.sv
	@mkdir -p $(CHECK_DIR)/latency
	verilator --binary --timing --assert -Wno-fatal -j $(CHECK_THREADS) --top-module str_latency_tb \
	  $(addprefix +define+,$(CHECK_DEFINES)) -Mdir $(CHECK_DIR)/latency/obj -o ../Vstr_latency_tb $^ \
	  > $(CHECK_DIR)/latency/build.log 2>&1 || (tail -30 $(CHECK_DIR)/latency/build.log; exit 1)

check-latency: $(LATENCY_BIN)
	python3 scripts/check_latency.py --binary $(LATENCY_BIN) --case $(LATENCY_CASE) \
	  --log $(CHECK_DIR)/latency/$(notdir $(LATENCY_CASE)).log

# SLVT SHARE
check-vt:
	python3 scripts/check_vt_share.py $(VT_DESIGN)

# SCAN SHIFT
check-scan: $(CHECK_CELL_MODELS)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --lef $(CHECK_LEFS) \
	  --models $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(addprefix --define ,$(CHECK_DEFINES)) --out $(CHECK_DIR)/scan

# SPARE CELLS
# The groups of the flow's manifest (SPARE_MANIFEST) against the DEF, with
# the flow's reach (SPARE_REACH) and the kit update's banned list. The
# manifest must hold the configuration's group count (SPARE_GROUPS), and
# every register its second group within the reach less SPARE_REACH_MARGIN
# (um). Release 1.1 laid 48 groups with no margin.
SPARE_GROUPS       ?= 48
SPARE_REACH_MARGIN ?= 0
SPARE_CONFIG       ?= flow/config.mk
SPARE_BAD_DEF     ?= $(FLOW_BUILD)/$(TOP)_placed.def
SPARE_BAD_DIR      = $(CHECK_DIR)/spares_bad
SPARE_FIX_BAD_DEF ?= $(ECO_DEF)
SPARE_FIX_BAD_DIR  = $(CHECK_DIR)/spares_fix_bad

# $(call check_spares,DEF,OPTIONS)
check_spares = python3 scripts/check_spares.py $(1) --lef $(CHECK_LEFS) --manifest $(SPARE_MANIFEST) \
  --reach $(SPARE_REACH) --banned $(ECO_KIT)/banned_cells.txt --groups $(SPARE_GROUPS) \
  --margin $(SPARE_REACH_MARGIN) --config $(SPARE_CONFIG) $(2)

check-spares: $(ECO_KIT)/swaps.tcl
	$(call check_spares,$(SPARE_DEF))

# Each bad copy must fail on its own item, and the DEF that they are made
# from must pass against itself as the frozen one. The copy without a group
# is checked with a manifest without it too, so that only the held count
# catches it. A reach 0.5 um above the DEF's farthest second group must fail
# with 1 um in hand.
check-spares-bad-inputs: $(ECO_KIT)/swaps.tcl
	@mkdir -p $(SPARE_BAD_DIR); failed=0; \
	python3 tests/cases/check_spares/mutate.py $(SPARE_BAD_DEF) --manifest $(SPARE_MANIFEST) \
	  --out $(SPARE_BAD_DIR) || exit 1; \
	for run in removed_group:count floating_input:inputs banned_cell:cells moved:frozen; do \
	  design=$${run%%:*}; item=$${run##*:}; log=$(SPARE_BAD_DIR)/$$design.log; \
	  if $(call check_spares,$(SPARE_BAD_DIR)/$$design.def,--frozen $(SPARE_BAD_DEF)) > $$log 2>&1; then \
	    echo "$$design: passed, but must fail"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL: $$item: " $$log; then \
	    echo "$$design: fails, $$(grep "^FAIL: $$item: " $$log | head -1)"; \
	  else \
	    echo "$$design: fails, but not on $$item: $$(grep '^FAIL' $$log | head -1)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(call check_spares,$(SPARE_BAD_DEF),--frozen $(SPARE_BAD_DEF)) > $(SPARE_BAD_DIR)/good.log 2>&1 \
	  && echo "good: passes" || { echo "good: fails, but must pass"; failed=$$((failed + 1)); }; \
	if $(call check_spares,$(SPARE_BAD_DIR)/removed_group.def,--manifest $(SPARE_BAD_DIR)/removed_group.txt) \
	     > $(SPARE_BAD_DIR)/removed_listed.log 2>&1; then \
	  echo "removed_listed: passed, but must fail"; failed=$$((failed + 1)); \
	else \
	  echo "removed_listed: fails, $$(grep '^FAIL' $(SPARE_BAD_DIR)/removed_listed.log | head -1)"; \
	  grep -q '^FAIL: count: the manifest holds' $(SPARE_BAD_DIR)/removed_listed.log || failed=$$((failed + 1)); \
	fi; \
	second=$$(sed -n 's/^FIGURE spare_second_max_um \([0-9.]*\).*/\1/p' $(SPARE_BAD_DIR)/good.log); \
	echo "set spare_reach_um $$(python3 -c "print(round($${second:-0} + 0.5, 2))")" > $(SPARE_BAD_DIR)/near_reach.tcl; \
	if $(call check_spares,$(SPARE_BAD_DEF),--reach $(SPARE_BAD_DIR)/near_reach.tcl --margin 1.0) \
	     > $(SPARE_BAD_DIR)/near_reach.log 2>&1; then \
	  echo "near_reach: passed, but must fail"; failed=$$((failed + 1)); \
	else \
	  echo "near_reach: fails, $$(grep '^FAIL' $(SPARE_BAD_DIR)/near_reach.log | head -1)"; \
	  grep -q '^FAIL: reach: ' $(SPARE_BAD_DIR)/near_reach.log || failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ]

# A metal-only fix made from the ECO'd DEF, with its list of used spares, must
# pass against that DEF as the frozen one. Each bad copy or list (design:list)
# must fail on its own item.
check-spares-fix-bad-inputs: $(ECO_KIT)/swaps.tcl
	@mkdir -p $(SPARE_FIX_BAD_DIR); failed=0; \
	python3 tests/cases/check_spares/rewire.py $(SPARE_FIX_BAD_DEF) --out $(SPARE_FIX_BAD_DIR) || exit 1; \
	for run in moved:used:frozen unlisted:used:unlisted still_tied:used:used fixed:not_spare:used fixed:wrong_cell:used; do \
	  design=$${run%%:*}; list=$${run#*:}; list=$${list%%:*}; item=$${run##*:}; \
	  label=$$design-$$list; log=$(SPARE_FIX_BAD_DIR)/$$label.log; \
	  if $(call check_spares,$(SPARE_FIX_BAD_DIR)/$$design.def,--frozen $(SPARE_FIX_BAD_DEF) \
	       --used $(SPARE_FIX_BAD_DIR)/$$list.txt) > $$log 2>&1; then \
	    echo "$$label: passed, but must fail"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL: $$item: " $$log; then \
	    echo "$$label: fails, $$(grep "^FAIL: $$item: " $$log | head -1)"; \
	  else \
	    echo "$$label: fails, but not on $$item: $$(grep '^FAIL' $$log | head -1)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(call check_spares,$(SPARE_FIX_BAD_DIR)/fixed.def,--frozen $(SPARE_FIX_BAD_DEF) \
	  --used $(SPARE_FIX_BAD_DIR)/used.txt) > $(SPARE_FIX_BAD_DIR)/good.log 2>&1 \
	  && echo "fixed-used: passes, $$(grep spare_short_registers $(SPARE_FIX_BAD_DIR)/good.log)" \
	  || { echo "fixed-used: fails, but must pass"; failed=$$((failed + 1)); }; \
	[ $$failed -eq 0 ]

# RELEASE FRAME
# Outline, pins and macros as release 1.0 delivered them, from the frame that
# scripts/check_frame.py extracted from its routed DEF.
FRAME_DEF       ?= $(FLOW_BUILD)/$(TOP)_final.def
FRAME_REFERENCE  = tests/cases/check_frame/release-1.0/str_bank_frame.def

check-frame:
	@failed=0; \
	python3 scripts/check_frame.py $(FRAME_DEF) --reference $(FRAME_REFERENCE) || failed=1; \
	python3 scripts/check_macros.py $(FRAME_DEF) --reference $(FRAME_REFERENCE) --lef $(CHECK_LEFS) || failed=1; \
	[ $$failed -eq 0 ]

# BAD INPUTS
# Every check must fail on each of these, and the scan check must pass on
# the small netlist that the bad ones are made from.
# $(call must_fail,LABEL,COMMAND)
define must_fail
if $(2) > $(CHECK_DIR)/bad/$(1).log 2>&1; then \
  echo "$(1): passed, but must fail"; failed=$$((failed + 1)); \
else \
  echo "$(1): fails, $$(grep -E 'FAIL|ERROR' $(CHECK_DIR)/bad/$(1).log | head -1)"; \
fi;
endef

# $(call must_fail_on,LABEL,PATTERN,COMMAND): as must_fail, on a FAIL line
# that matches PATTERN
define must_fail_on
if $(3) > $(CHECK_DIR)/bad/$(1).log 2>&1; then \
  echo "$(1): passed, but must fail"; failed=$$((failed + 1)); \
elif grep '^FAIL' $(CHECK_DIR)/bad/$(1).log | grep -qE '$(2)'; then \
  echo "$(1): fails, $$(grep '^FAIL' $(CHECK_DIR)/bad/$(1).log | grep -E '$(2)' | head -1)"; \
else \
  echo "$(1): fails, but not on '$(2)': $$(grep -E 'FAIL|ERROR|Error' $(CHECK_DIR)/bad/$(1).log | head -1)"; \
  failed=$$((failed + 1)); \
fi;
endef

# UNUSED SPARE FLOPS
# The scan, floorplan, flow and clock tree checks leave out a spare flop only
# while its clock is on a spare TIELOx1. The script copies a built DEF or
# database with one such flop changed: renamed held_flop (held_flop), its
# clock on core_clk (clocked_spare), on a tie cell outside the spare groups
# (foreign_tie) or open (floating_clock).
SPARE_CLOCK_EDIT = tests/cases/check_floorplan/spare_clocks.tcl

# $(call spare_clock_copy,EDIT,DESIGN,COPY)
define spare_clock_copy
( CASE_EDIT=$(1) CASE_DESIGN=$(2) CASE_OUT=$(3) CASE_LEFS='$(LAYOUT_LEFS)' \
  $(call run_layout_script,$(SPARE_CLOCK_EDIT),$(3).log) ) || failed=$$((failed + 1));
endef

# The first flop of chain 0 moved to the core's east end (far_chain_end).
CHAIN_END_EDIT = tests/cases/check_floorplan/chain_end.tcl

FLOORPLAN_BAD_DEF ?= $(FLOW_BUILD)/$(TOP)_placed.def
FLOW_BAD_DB       ?= $(RESULTS)/3_place.odb

# $(call check_floorplan,DEF)
check_floorplan = CHECK_DEF=$(1) CHECK_LEFS='$(LAYOUT_LEFS)' CHECK_NETLIST=$(SYNTH_NETLIST) \
  CHECK_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

# $(call check_flow,DB)
check_flow = FLOW_DB=$(1) $(PNR) -exit -no_init flow/check_flow.tcl

# The flow's own checks on two copies of the placed database, and on the
# database itself, which must pass.
check-flow-bad-inputs:
	@mkdir -p $(CHECK_DIR)/bad; failed=0; \
	$(call spare_clock_copy,held_flop,$(FLOW_BAD_DB),$(CHECK_DIR)/bad/flow-held_flop.odb) \
	$(call spare_clock_copy,foreign_tie,$(FLOW_BAD_DB),$(CHECK_DIR)/bad/flow-foreign_tie.odb) \
	$(call must_fail_on,flow-held_flop,unclocked register pins: held_flop/CLK$$,\
	  $(call check_flow,$(CHECK_DIR)/bad/flow-held_flop.odb)) \
	$(call must_fail_on,flow-foreign_tie,unclocked register pins: spare_[ns][0-9]+_flop_[01]/CLK$$,\
	  $(call check_flow,$(CHECK_DIR)/bad/flow-foreign_tie.odb)) \
	$(call check_flow,$(FLOW_BAD_DB)) > $(CHECK_DIR)/bad/flow-good.log 2>&1 \
	  && echo "flow-good: passes, $$(tail -1 $(CHECK_DIR)/bad/flow-good.log)" \
	  || { echo "flow-good: fails, but must pass"; failed=$$((failed + 1)); }; \
	[ $$failed -eq 0 ]

check-bad-inputs: $(LATENCY_BIN) $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/bad; failed=0; \
	$(call must_fail,latency-waiting,python3 scripts/check_latency.py --binary $(LATENCY_BIN) \
	  --case tests/cases/check_latency/waiting --log $(CHECK_DIR)/bad/latency-waiting.sim.log) \
	$(call must_fail,latency-missing,python3 scripts/check_latency.py --binary $(LATENCY_BIN) \
	  --case tests/cases/check_latency/missing --log $(CHECK_DIR)/bad/latency-missing.sim.log) \
	for design in tests/cases/check_vt/*; do \
	  $(call must_fail,vt-$$(basename $$design),python3 scripts/check_vt_share.py $$design) \
	done; \
	$(call must_fail,vt-missing,python3 scripts/check_vt_share.py tests/cases/check_vt/missing.def) \
	for netlist in se_low broken; do \
	  $(call must_fail,scan-$$netlist,python3 scripts/check_scan.py --netlist tests/cases/check_scan/$$netlist.v \
	    --lef $(CHECK_LEFS) --models $(CHECK_CELL_MODELS) --out $(CHECK_DIR)/bad/scan-$$netlist) \
	done; \
	$(call must_fail_on,scan-tied_clock,on no chain.* held_flop$$,python3 scripts/check_scan.py \
	  --netlist tests/cases/check_scan/tied_clock.v --lef $(CHECK_LEFS) --models $(CHECK_CELL_MODELS) \
	  --out $(CHECK_DIR)/bad/scan-tied_clock) \
	$(call must_fail_on,scan-used_spare,on no chain.* spare_n00_flop_1$$,python3 scripts/check_scan.py \
	  --netlist tests/cases/check_scan/used_spare.v --lef $(CHECK_LEFS) --models $(CHECK_CELL_MODELS) \
	  --out $(CHECK_DIR)/bad/scan-used_spare) \
	python3 scripts/check_scan.py --netlist tests/cases/check_scan/good.v --lef $(CHECK_LEFS) \
	  --models $(CHECK_CELL_MODELS) --out $(CHECK_DIR)/bad/scan-good > $(CHECK_DIR)/bad/scan-good.log 2>&1 \
	  && echo "scan-good: passes" || { echo "scan-good: fails, but must pass"; failed=$$((failed + 1)); }; \
	$(call spare_clock_copy,held_flop,$(FLOORPLAN_BAD_DEF),$(CHECK_DIR)/bad/floorplan-held_flop.def) \
	$(call spare_clock_copy,clocked_spare,$(FLOORPLAN_BAD_DEF),$(CHECK_DIR)/bad/floorplan-clocked_spare.def) \
	$(call must_fail_on,floorplan-held_flop,on no chain.* held_flop$$,\
	  $(call check_floorplan,$(CHECK_DIR)/bad/floorplan-held_flop.def)) \
	$(call must_fail_on,floorplan-clocked_spare,on no chain.* spare_[ns][0-9]+_flop_[01]$$,\
	  $(call check_floorplan,$(CHECK_DIR)/bad/floorplan-clocked_spare.def)) \
	( CASE_DESIGN=$(FLOORPLAN_BAD_DEF) CASE_OUT=$(CHECK_DIR)/bad/floorplan-far_chain_end.def CASE_LEFS='$(LAYOUT_LEFS)' \
	  $(call run_layout_script,$(CHAIN_END_EDIT),$(CHECK_DIR)/bad/floorplan-far_chain_end.def.log) ) || failed=$$((failed + 1)); \
	$(call must_fail_on,floorplan-far_chain_end,chain 0 starts .* from scan_in\[0\]. beyond,\
	  $(call check_floorplan,$(CHECK_DIR)/bad/floorplan-far_chain_end.def)) \
	$(call check_floorplan,$(FLOORPLAN_BAD_DEF)) > $(CHECK_DIR)/bad/floorplan-good.log 2>&1 \
	  && echo "floorplan-good: passes, $$(grep '^chain:' $(CHECK_DIR)/bad/floorplan-good.log)" \
	  || { echo "floorplan-good: fails, but must pass"; failed=$$((failed + 1)); }; \
	for design in pin_moved outline; do \
	  $(call must_fail,frame-$$design,python3 scripts/check_frame.py tests/cases/check_frame/$$design.def \
	    --reference $(FRAME_REFERENCE)) \
	done; \
	python3 scripts/check_frame.py $(FRAME_REFERENCE) --reference $(FRAME_REFERENCE) > $(CHECK_DIR)/bad/frame-good.log 2>&1 \
	  && echo "frame-good: passes" || { echo "frame-good: fails, but must pass"; failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flow-bad-inputs || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-bad-inputs || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree-bad-inputs || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-bad-inputs || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-fix-bad-inputs || failed=$$((failed + 1)); \
	echo "$$failed bad inputs were not caught"; \
	[ $$failed -eq 0 ]

# RUN EXCERPTS
EXCERPT_CASES = tests/cases/excerpt
EXCERPT_DIR   = $(CHECK_DIR)/excerpt

.PHONY: excerpt excerpt-bad-inputs

excerpt:
	@[ -n "$(LOG)" ] && [ -n "$(OUT)" ] || { echo "excerpt: give LOG=make.log OUT=excerpt.txt"; exit 1; }
	python3 scripts/excerpt.py $(LOG) --out $(OUT)

# BAD INPUTS
# make.log must give exactly make.excerpt, without its command lines. An
# empty log, a log of command lines alone and a missing log must fail and
# write no excerpt.
excerpt-bad-inputs:
	@rm -rf $(EXCERPT_DIR) && mkdir -p $(EXCERPT_DIR); failed=0; \
	if python3 scripts/excerpt.py $(EXCERPT_CASES)/make.log --out $(EXCERPT_DIR)/make.txt 2> $(EXCERPT_DIR)/make.err \
	   && cmp -s $(EXCERPT_DIR)/make.txt $(EXCERPT_CASES)/make.excerpt; then \
	  echo "excerpt-bad-inputs: make.log passes, $$(sed 's/^excerpt: //' $(EXCERPT_DIR)/make.err)"; \
	else \
	  echo "excerpt-bad-inputs: make.log does not give make.excerpt: $$(cat $(EXCERPT_DIR)/make.err)"; \
	  failed=$$((failed + 1)); \
	fi; \
	for log in empty.log commands.log missing.log; do \
	  if python3 scripts/excerpt.py $(EXCERPT_CASES)/$$log --out $(EXCERPT_DIR)/$$log.txt 2> $(EXCERPT_DIR)/$$log.err; then \
	    echo "excerpt-bad-inputs: $$log passes, but must fail"; failed=$$((failed + 1)); \
	  elif [ -e $(EXCERPT_DIR)/$$log.txt ]; then \
	    echo "excerpt-bad-inputs: $$log fails, but wrote an excerpt"; failed=$$((failed + 1)); \
	  else \
	    echo "excerpt-bad-inputs: $$log fails, as it must: $$(sed 's/^excerpt: //' $(EXCERPT_DIR)/$$log.err)"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
