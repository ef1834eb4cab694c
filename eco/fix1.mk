# THRESHOLD FIX (RELEASE 1.2)
# A metal-only fix of release 1.1's ECO'd routed block: spare gates of one
# group are rewired in front of the hit register. The changed design is a
# copy of the frozen sources with eco/fix1.patch applied (eco/fix1_source.mk).
FIX_DIR     = build/fix1
FIX_SRC     = $(FIX_DIR)/src
FIX_THREADS = 4
FIX_ODB     = $(FIX_DIR)/$(TOP)_fix1.odb
FIX_DEF     = $(FIX_DIR)/$(TOP)_fix1.def
FIX_NETLIST = $(FIX_DIR)/$(TOP)_fix1.v
FIX_GDS     = $(FIX_DIR)/$(TOP)_fix1.gds
FIX_VIEWS   = $(FIX_DIR)/views
FIX_SYNTH   = $(FIX_DIR)/synth/$(TOP).v

# The flow's signal layers, within the M1 to M7 that the fix may change.
FIX_MIN_LAYER = M2
FIX_MAX_LAYER = M7

.PHONY: fix1 fix1-synth fix1-views fix1-signoff fix1-stage-bad-input fix1-check-views-bad-input fix1-picture

fix1: $(FIX_GDS)

# LAYOUT
$(FIX_DEF) $(FIX_NETLIST) &: $(ECO_DEF) $(ECO_VIEWS)/$(TOP).lef $(SPARE_REACH) eco/fix1.tcl $(FUNC_SDC) \
                             tools/route_finish.tcl
	mkdir -p $(FIX_DIR)
	FIX_START=$(ECO_DIR)/$(TOP)_eco.odb FIX_SDC=$(FUNC_SDC) FIX_KIT=$(ECO_KIT) FIX_OUT=$(FIX_DIR) \
	  FIX_GROUPS=$(ECO_VIEWS)/$(TOP)_spare_groups.csv FIX_REACH=$(SPARE_REACH) \
	  FIX_THREADS=$(FIX_THREADS) \
	  FIX_MIN_LAYER=$(FIX_MIN_LAYER) FIX_MAX_LAYER=$(FIX_MAX_LAYER) \
	  FIX_ROUTE_FINISH=tools/route_finish.tcl ROUTE_CHECK_REPORT=$(FIX_DIR)/route_check.rpt \
	  $(call run_layout_script,eco/fix1.tcl,$(FIX_DIR)/fix1.log)
	grep '^FIX ' $(FIX_DIR)/fix1.log

# SYNTHESIS OF THE CHANGED COPY
# The reference for equivalence, with the frozen flow's script and settings.
FIX_RTL = $(addprefix $(FIX_SRC)/,$(RTL))

fix1-synth: $(FIX_SYNTH)

$(FIX_RTL): $(FIX_SRC)/design.json

$(FIX_SYNTH): $(FIX_RTL) $(FUNC_SDC) flow/cells.mk tools/synth.tcl tools/flow.mk
	$(call run_synthesis,$(TOP),$(FIX_RTL),$(FUNC_SDC),$(FIX_DIR)/synth)

# GDS MERGE
$(FIX_GDS): $(FIX_DEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FIX_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(FIX_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FIX_DEF) \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FIX_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FIX_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/gds_merge.log; exit 1; }
	! grep -i 'error' $(FIX_DIR)/gds_merge.log

# HAND-OFF VIEWS
# As for the ECO'd block, with the kit update's RC rules; the spare list
# marks the used spares.
fix1-views: $(FIX_VIEWS)/$(TOP).lef

$(FIX_VIEWS)/$(TOP).lef: $(FIX_DEF) $(FIX_GDS) flow/views.tcl flow/mode_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) \
                         scripts/write_spares.tcl
	rm -rf $(FIX_VIEWS) && mkdir -p $(FIX_VIEWS)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(FIX_VIEWS)/model.sdc
	SIGNOFF_MODE=func PLATFORM_DIR=$(ECO_KIT) FLOW_DB=$(FIX_ODB) VIEW_DIR=$(FIX_VIEWS) \
	  VIEW_SDC=$(FIX_VIEWS)/model.sdc VIEW_CORNER=fast VIEW_LIBS='$(LAYOUT_FAST_LIBS)' \
	  $(call run_layout_script,flow/views.tcl,$(FIX_VIEWS)/fast.log)
	SIGNOFF_MODE=func PLATFORM_DIR=$(ECO_KIT) FLOW_DB=$(FIX_ODB) VIEW_DIR=$(FIX_VIEWS) \
	  VIEW_SDC=$(FIX_VIEWS)/model.sdc VIEW_CORNER=slow VIEW_LIBS='$(LAYOUT_SLOW_LIBS)' \
	  $(call run_layout_script,flow/views.tcl,$(FIX_VIEWS)/slow.log)
	FLOW_DB=$(FIX_ODB) VIEW_SPEF=$(FIX_VIEWS)/$(TOP)_slow.spef VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) \
	  VIEW_OUT=$(FIX_VIEWS)/$(TOP)_func.sdc $(call run_layout_script,flow/mode_sdc.tcl,$(FIX_VIEWS)/func_sdc.log)
	FLOW_DB=$(FIX_ODB) VIEW_SPEF=$(FIX_VIEWS)/$(TOP)_slow.spef VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) \
	  VIEW_OUT=$(FIX_VIEWS)/$(TOP)_shift.sdc $(call run_layout_script,flow/mode_sdc.tcl,$(FIX_VIEWS)/shift_sdc.log)
	rm $(FIX_VIEWS)/model.sdc
	cp $(FIX_GDS) $(FIX_VIEWS)/$(TOP).gds
	SPARE_DB=$(FIX_ODB) SPARE_LIST=$(FIX_VIEWS)/$(TOP)_spares.csv \
	  $(call run_layout_script,scripts/write_spares.tcl,$(FIX_VIEWS)/spares.log)
	grep -c ',used$$' $(FIX_VIEWS)/$(TOP)_spares.csv
	ls -l $(FIX_VIEWS)

# OWN CHECKS OF THE FIXED BLOCK
# The release 1.1 checks on the fixed netlist and DEF, the changed copy's
# RTL where a check reads RTL, the spare check with the fix's used spares,
# the mask list against release 1.1's ECO'd GDS, and the directed threshold
# case on the fixed netlist, and the hand-off views against release 1.1's
# ECO'd block. Results stay in build/fix1.
FIX_CHECKS = fix1-check-banned fix1-check-vt fix1-check-frame fix1-check-spares fix1-check-scan fix1-check-xprop \
             fix1-check-latency fix1-check-clock-tree fix1-check-context fix1-check-masks fix1-check-case \
             fix1-check-views

.PHONY: fix1-checks $(FIX_CHECKS)

fix1-checks:
	@failed=0; \
	for check in $(FIX_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(FIX_CHECKS)) own checks of the fixed block failed"; \
	[ $$failed -eq 0 ]

fix1-check-banned:
	python3 scripts/check_banned.py --banned $(ECO_KIT)/banned_cells.txt $(FIX_DEF)

fix1-check-vt:
	python3 scripts/check_vt_share.py $(FIX_DEF)

fix1-check-frame:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-frame FRAME_DEF=$(FIX_DEF)

fix1-check-spares:
	$(call check_spares,$(FIX_DEF),--frozen $(ECO_DEF) --used $(FIX_DIR)/used_spares.txt)

fix1-check-scan: $(CHECK_CELL_MODELS)
	python3 scripts/check_scan.py --netlist $(FIX_NETLIST) --lef $(CHECK_LEFS) \
	  --models $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) --out $(FIX_DIR)/scan

fix1-check-xprop:
	@failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-rtl XPROP_DIR=$(FIX_DIR)/xprop \
	  CHECK_RTL='$(FIX_RTL)' || failed=$$((failed + 1)); \
	for run in netlist shift; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-$$run XPROP_DIR=$(FIX_DIR)/xprop \
	    XPROP_NETLIST=$(FIX_NETLIST) XPROP_SHIFT_NETLIST=$(FIX_NETLIST) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

fix1-check-latency:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-latency CHECK_RTL='$(FIX_RTL)' \
	  CHECK_DIR=$(FIX_DIR)/checks

fix1-check-clock-tree:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree \
	  CLOCK_DEF=$(FIX_DEF) CLOCK_RULES=$(ECO_KIT)/rcx_patterns.rules CLOCK_DIR=$(FIX_DIR)/clock

fix1-check-context:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) context-check \
	  CONTEXT_VIEWS=$(FIX_VIEWS) CONTEXT_DIR=$(FIX_DIR)/context

fix1-check-masks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mask-list MASK_BEFORE=$(ECO_GDS) \
	  MASK_AFTER=$(FIX_GDS) MASK_OUT=$(FIX_DIR)/mask_list.txt

fix1-check-case:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fix1-netlist-case NETLIST=$(FIX_NETLIST)

# UNCHANGED VIEWS
# A fix in metal and vias alone must leave the abstract, the timing models
# and the mode SDCs that the chip reads exactly as release 1.1's ECO'd block
# has them. A view missing on either side fails.
VIEWS_BEFORE  ?= $(ECO_VIEWS)
VIEWS_AFTER   ?= $(FIX_VIEWS)
HANDOFF_VIEWS  = $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc

# $(call compare_views,BEFORE,AFTER)
define compare_views
failed=0; \
for view in $(HANDOFF_VIEWS); do \
  if [ ! -f $(1)/$$view ]; then \
    echo "$$view: missing in $(1)"; failed=$$((failed + 1)); \
  elif [ ! -f $(2)/$$view ]; then \
    echo "$$view: missing in $(2)"; failed=$$((failed + 1)); \
  elif difference="$$(cmp $(1)/$$view $(2)/$$view 2>&1)"; then \
    echo "$$view: equal"; \
  else \
    echo "$$view: differs, $${difference##*: }"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$failed of $(words $(HANDOFF_VIEWS)) views of $(2) differ from $(1) or are missing"; \
[ $$failed -eq 0 ]
endef

fix1-check-views: $(FIX_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef
	@$(call compare_views,$(VIEWS_BEFORE),$(VIEWS_AFTER))

# SIGN-OFF
# The whole run on the fixed block, then its own checks. Each runs whatever
# the other gives, and either failing fails.
fix1-signoff: fix1 fix1-views fix1-synth
	@status=0; \
	signoff run signoff/$(TOP)_fix1.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(FIX_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fix1-checks || status=1; \
	exit $$status

# BAD INPUT
# With a reach of 5 um no complete group serves the hit path, and the stage
# must stop before it changes anything.
fix1-stage-bad-input: $(ECO_DEF) $(ECO_VIEWS)/$(TOP).lef
	@mkdir -p $(FIX_DIR)/stage_bad
	@if FIX_START=$(ECO_DIR)/$(TOP)_eco.odb FIX_SDC=$(FUNC_SDC) FIX_KIT=$(ECO_KIT) FIX_OUT=$(FIX_DIR)/stage_bad \
	     FIX_GROUPS=$(ECO_VIEWS)/$(TOP)_spare_groups.csv FIX_REACH=tests/cases/fix1_stage/reach_5um.tcl \
	     FIX_THREADS=$(FIX_THREADS) FIX_MIN_LAYER=$(FIX_MIN_LAYER) FIX_MAX_LAYER=$(FIX_MAX_LAYER) \
	     FIX_ROUTE_FINISH=tools/route_finish.tcl ROUTE_CHECK_REPORT=$(FIX_DIR)/stage_bad/route_check.rpt \
	     $(PNR) -exit -no_init eco/fix1.tcl > $(FIX_DIR)/stage_bad/fix1.log 2>&1; then \
	  echo "reach_5um: passed, but must fail"; exit 1; \
	elif grep -q 'no complete spare group within' $(FIX_DIR)/stage_bad/fix1.log \
	     && [ ! -f $(FIX_DIR)/stage_bad/$(TOP)_fix1.odb ]; then \
	  echo "reach_5um: fails, $$(grep -m1 'no complete spare group' $(FIX_DIR)/stage_bad/fix1.log)"; \
	else \
	  echo "reach_5um: fails, but not on the group: $$(grep -m1 -i error $(FIX_DIR)/stage_bad/fix1.log)"; exit 1; \
	fi

# A copy of the fix's views with one byte of the slow model changed (the
# core_clk capacitance, 4.9224 to 4.9225 fF) and the shift SDC removed. The
# comparison must fail and name both views.
VIEWS_BAD = $(FIX_DIR)/views_bad

fix1-check-views-bad-input: $(FIX_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@cp $(addprefix $(FIX_VIEWS)/,$(HANDOFF_VIEWS)) $(VIEWS_BAD)
	@sed -i '0,/capacitance : 4.9224;/s//capacitance : 4.9225;/' $(VIEWS_BAD)/$(TOP)_slow.lib
	@[ "$$(cmp -l $(FIX_VIEWS)/$(TOP)_slow.lib $(VIEWS_BAD)/$(TOP)_slow.lib | wc -l)" -eq 1 ] \
	  || { echo "bad copy: the edit must change exactly one byte of $(TOP)_slow.lib"; exit 1; }
	@rm $(VIEWS_BAD)/$(TOP)_shift.sdc
	@log=$(VIEWS_BAD)/compare.log; \
	if ( $(call compare_views,$(VIEWS_BEFORE),$(VIEWS_BAD)) ) > $$log 2>&1; then \
	  cat $$log; echo "views_bad: passed, but must fail"; exit 1; \
	elif grep -q '^$(TOP)_slow.lib: differs' $$log && grep -q '^$(TOP)_shift.sdc: missing' $$log; then \
	  cat $$log; echo "views_bad: fails on $(TOP)_slow.lib and $(TOP)_shift.sdc, as it must"; \
	else \
	  cat $$log; echo "views_bad: fails, but not on $(TOP)_slow.lib and $(TOP)_shift.sdc"; exit 1; \
	fi

# PICTURE
# The used spares and the fix's nets over the routed block (doc/fix1_detail.png).
fix1-picture: $(FIX_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FIX_DEF) FIX_USED=$(FIX_DIR)/used_spares.txt \
	  FLOW_IMAGE=$(CURDIR)/$(FIX_DIR)/$(TOP)_fix1_detail.png FLOW_LEFS='$(LAYOUT_LEFS)' \
	  openroad -exit -no_init flow/fix_picture.tcl > $(FIX_DIR)/fix_picture.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/fix_picture.log; exit 1; }
	grep '^fix picture' $(FIX_DIR)/fix_picture.log
