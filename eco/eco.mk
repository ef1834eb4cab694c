# KIT UPDATE ECO
# The frozen routed block is copied into its own folder, and the ECO runs on
# that copy, so the frozen build stays the baseline.
ECO_DIR     = build/eco
ECO_KIT     = $(ECO_DIR)/kit
ECO_FROZEN  = $(ECO_DIR)/frozen
ECO_THREADS = 4
ECO_DEF     = $(ECO_DIR)/$(TOP)_eco.def
ECO_NETLIST = $(ECO_DIR)/$(TOP)_eco.v
ECO_GDS     = $(ECO_DIR)/$(TOP)_eco.gds
ECO_VIEWS   = $(ECO_DIR)/views

# Margins in ps, as the SDC's units; hold as in the frozen flow.
ECO_SETUP_MARGIN = 20
ECO_HOLD_MARGIN  = 5

ECO_FILL_CELLS = $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
                   $(cell)_ASAP7_75t_$(vt)))
ECO_CELL_GDS   = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: eco eco-kit eco-views eco-signoff eco-check-banned eco-check-banned-bad eco-check-macros \
        eco-check-macros-bad eco-check-spares eco-check-scan eco-check-xprop eco-check-bad-inputs

eco: $(ECO_GDS)

eco-kit: $(ECO_KIT)/swaps.tcl

# FROZEN COPY
$(ECO_FROZEN)/$(TOP)_final.def: $(RESULTS)/6_final.odb $(FLOW_BUILD)/$(TOP)_final.def $(SYNTH_NETLIST)
	mkdir -p $(ECO_FROZEN)
	cp $(RESULTS)/6_final.odb $(ECO_FROZEN)/$(TOP)_final.odb
	cp $(RESULTS)/6_final.gds $(ECO_FROZEN)/$(TOP)_final.gds
	cp $(SYNTH_NETLIST) $(ECO_FROZEN)/$(TOP)_synth.v
	cp $(FLOW_BUILD)/$(TOP)_final.def $@

# BANNED CELLS AND SCALED EXTRACTION
# Derived from the installed kit's Liberty, RC rules and layer values.
KIT_PLATFORM_DIR = $(PLATFORM_DIR)

$(ECO_KIT)/swaps.tcl: eco/kit_update.py
	mkdir -p $(ECO_KIT)
	python3 eco/kit_update.py --platform $(KIT_PLATFORM_DIR) --out $(ECO_KIT) > $(ECO_DIR)/kit_update.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/kit_update.log; exit 1; }
	tail -1 $(ECO_DIR)/kit_update.log

# ECO ON THE ROUTED DATABASE
# One run writes the database, the DEF and the netlist.
$(ECO_DEF) $(ECO_NETLIST) &: $(ECO_FROZEN)/$(TOP)_final.def $(ECO_KIT)/swaps.tcl eco/eco.tcl $(FUNC_SDC) \
                             tools/route_finish.tcl
	ECO_START=$(ECO_FROZEN)/$(TOP)_final.odb ECO_SDC=$(FUNC_SDC) ECO_KIT=$(ECO_KIT) ECO_OUT=$(ECO_DIR) \
	  ECO_THREADS=$(ECO_THREADS) ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ROUTE_FINISH=tools/route_finish.tcl ROUTE_CHECK_REPORT=$(ECO_DIR)/route_check.rpt \
	  $(call run_layout_script,eco/eco.tcl,$(ECO_DIR)/eco.log)
	grep -E -A2 '^ECO |^worst slack|^tns' $(ECO_DIR)/eco.log

# GDS MERGE
# As the flow merges its own, with the LEF paths counted from the DEF's folder.
$(ECO_GDS): $(ECO_DEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DEF) \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds_merge.log; exit 1; }
	! grep -i 'error' $(ECO_DIR)/gds_merge.log

# HAND-OFF VIEWS
# The flow's view scripts, with the kit update's RC rules in place of the
# platform's: the views that the chip takes.
eco-views: $(ECO_VIEWS)/$(TOP).lef

$(ECO_VIEWS)/$(TOP).lef: $(ECO_DEF) $(ECO_GDS) flow/views.tcl flow/mode_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) scripts/write_spares.tcl
	rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(ECO_VIEWS)/model.sdc
	SIGNOFF_MODE=func PLATFORM_DIR=$(ECO_KIT) FLOW_DB=$(ECO_DIR)/$(TOP)_eco.odb VIEW_DIR=$(ECO_VIEWS) \
	  VIEW_SDC=$(ECO_VIEWS)/model.sdc VIEW_CORNER=fast VIEW_LIBS='$(LAYOUT_FAST_LIBS)' \
	  $(call run_layout_script,flow/views.tcl,$(ECO_VIEWS)/fast.log)
	SIGNOFF_MODE=func PLATFORM_DIR=$(ECO_KIT) FLOW_DB=$(ECO_DIR)/$(TOP)_eco.odb VIEW_DIR=$(ECO_VIEWS) \
	  VIEW_SDC=$(ECO_VIEWS)/model.sdc VIEW_CORNER=slow VIEW_LIBS='$(LAYOUT_SLOW_LIBS)' \
	  $(call run_layout_script,flow/views.tcl,$(ECO_VIEWS)/slow.log)
	FLOW_DB=$(ECO_DIR)/$(TOP)_eco.odb VIEW_SPEF=$(ECO_VIEWS)/$(TOP)_slow.spef VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) \
	  VIEW_OUT=$(ECO_VIEWS)/$(TOP)_func.sdc $(call run_layout_script,flow/mode_sdc.tcl,$(ECO_VIEWS)/func_sdc.log)
	FLOW_DB=$(ECO_DIR)/$(TOP)_eco.odb VIEW_SPEF=$(ECO_VIEWS)/$(TOP)_slow.spef VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) \
	  VIEW_OUT=$(ECO_VIEWS)/$(TOP)_shift.sdc $(call run_layout_script,flow/mode_sdc.tcl,$(ECO_VIEWS)/shift_sdc.log)
	rm $(ECO_VIEWS)/model.sdc
	cp $(ECO_GDS) $(ECO_VIEWS)/$(TOP).gds
	SPARE_DB=$(ECO_DIR)/$(TOP)_eco.odb SPARE_LIST=$(ECO_VIEWS)/$(TOP)_spares.csv \
	  $(call run_layout_script,scripts/write_spares.tcl,$(ECO_VIEWS)/spares.log)
	ls -l $(ECO_VIEWS)

# BANNED INSTANCES
eco-check-banned: $(ECO_DEF)
	python3 scripts/check_banned.py --banned $(ECO_KIT)/banned_cells.txt $(ECO_DEF)

# BAD INPUTS
# The check must fail on the frozen block and on the small netlist with two
# banned cells, and pass on that netlist once they are swapped.
eco-check-banned-bad: $(ECO_FROZEN)/$(TOP)_final.def $(ECO_KIT)/swaps.tcl
	@failed=0; \
	for design in $(ECO_FROZEN)/$(TOP)_final.def tests/cases/check_banned/unswapped.v; do \
	  if python3 scripts/check_banned.py --banned $(ECO_KIT)/banned_cells.txt $$design > $(ECO_DIR)/banned_bad.log 2>&1; then \
	    echo "$$design: passed, but must fail"; failed=$$((failed + 1)); \
	  else \
	    echo "$$design: fails, $$(grep -E '^FIGURE|^FAIL' $(ECO_DIR)/banned_bad.log | head -1)"; \
	  fi; \
	done; \
	python3 scripts/check_banned.py --banned $(ECO_KIT)/banned_cells.txt tests/cases/check_banned/swapped.v \
	  > $(ECO_DIR)/banned_good.log 2>&1 && echo "swapped.v: passes" \
	  || { echo "swapped.v: fails, but must pass"; failed=$$((failed + 1)); }; \
	[ $$failed -eq 0 ]

# MACRO PLACEMENT
# Every macro of the frozen block keeps its origin, orientation and status.
eco-check-macros: $(ECO_DEF)
	python3 scripts/check_macros.py $(ECO_DEF) --reference $(ECO_FROZEN)/$(TOP)_final.def --lef $(LAYOUT_LEFS)

# SPARE CELLS
# Every spare of the frozen block keeps its cell, origin and orientation.
eco-check-spares: $(ECO_DEF)
	$(call check_spares,$(ECO_DEF),--frozen $(ECO_FROZEN)/$(TOP)_final.def)

# SCAN SHIFT AND FOUR-STATE RUNS
# The hold buffers of the ECO sit on scan hops too, so the chains are traced
# and shifted again in the ECO netlist. Results stay apart from the frozen
# block's in build/checks. The cell models are made from the recipe, so that
# this file need not be read after the checks that name them.
eco-check-scan: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECK_CELL_MODELS)
	python3 scripts/check_scan.py --netlist $(ECO_NETLIST) --lef $(CHECK_LEFS) \
	  --models $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) --out $(ECO_DIR)/scan

eco-check-xprop: $(ECO_NETLIST)
	@failed=0; \
	for run in netlist shift; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-$$run XPROP_DIR=$(ECO_DIR)/xprop \
	    XPROP_NETLIST=$(ECO_NETLIST) XPROP_SHIFT_NETLIST=$(ECO_NETLIST) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# MACRO CHECK ON BAD INPUTS
# Each bad copy differs from the reference in one macro, and the last run
# names a reference that does not exist. The good copy lists the macros in
# another order and changes standard cells only.
ECO_MACRO_CASES = tests/cases/check_macros

eco-check-macros-bad:
	@mkdir -p $(ECO_DIR)/macros_bad; failed=0; \
	for run in moved:reference turned:reference placed:reference missing:reference extra:reference good:absent; do \
	  design=$${run%%:*}; reference=$${run##*:}; \
	  if python3 scripts/check_macros.py $(ECO_MACRO_CASES)/$$design.def --reference $(ECO_MACRO_CASES)/$$reference.def \
	       --lef $(LAYOUT_LEFS) > $(ECO_DIR)/macros_bad/$$design-$$reference.log 2>&1; then \
	    echo "$$design.def against $$reference.def: passed, but must fail"; failed=$$((failed + 1)); \
	  else \
	    echo "$$design.def against $$reference.def: fails, $$(grep -E '^  |^FAIL' $(ECO_DIR)/macros_bad/$$design-$$reference.log | head -1 | sed 's/^ *//')"; \
	  fi; \
	done; \
	python3 scripts/check_macros.py $(ECO_MACRO_CASES)/good.def --reference $(ECO_MACRO_CASES)/reference.def \
	  --lef $(LAYOUT_LEFS) > $(ECO_DIR)/macros_bad/good-reference.log 2>&1 \
	  && echo "good.def against reference.def: passes" \
	  || { echo "good.def against reference.def: fails, but must pass"; failed=$$((failed + 1)); }; \
	[ $$failed -eq 0 ]

eco-check-bad-inputs:
	@failed=0; \
	for check in eco-check-banned-bad eco-check-macros-bad; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of 2 bad input checks failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# The whole run on the ECO'd block, then the own checks that apply to it.
# Every one runs whatever the others give, and any failing fails.
eco-signoff: eco eco-views
	@status=0; \
	signoff run signoff/$(TOP)_eco.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff || status=1; \
	python3 scripts/check_banned.py --banned $(ECO_KIT)/banned_cells.txt $(ECO_DEF) || status=1; \
	python3 scripts/check_vt_share.py $(ECO_DEF) || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-frame FRAME_DEF=$(ECO_DEF) || status=1; \
	for check in eco-check-macros eco-check-spares eco-check-scan eco-check-xprop; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree \
	  CLOCK_DEF=$(ECO_DEF) CLOCK_RULES=$(ECO_KIT)/rcx_patterns.rules CLOCK_DIR=$(ECO_DIR)/clock || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) context-check \
	  CONTEXT_VIEWS=$(ECO_VIEWS) CONTEXT_DIR=$(ECO_DIR)/context || status=1; \
	exit $$status
