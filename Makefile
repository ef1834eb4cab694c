TOP          = str_bank
FLOW_BUILD   = build/flow
FLOW_CONFIG  = flow/config.mk
FLOW_THREADS = 8

include flow/cells.mk

# KIT FILES
FLOW_MACROS   = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_NLDM      = $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
             SEQ_$(1)_$(2)_nldm_220123.lib,$(LIB_NLDM)/asap7sc7p5t_$(group))
MACRO_LIBS = $(foreach macro,$(FLOW_MACROS),$(LIB_NLDM)/$(macro).lib)

# Synthesis maps to the base Vt at SS; layout may add SLVT.
SYNTH_LIBS       = $(call kit_libs,LVT,SS) $(MACRO_LIBS)
LAYOUT_SLOW_LIBS = $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(MACRO_LIBS)
LAYOUT_FAST_LIBS = $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) $(MACRO_LIBS)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_LEFS = $(SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export LAYOUT_SLOW_LIBS LAYOUT_FAST_LIBS

include tools/flow.mk
-include tb/bench.mk
.DEFAULT_GOAL := place

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
export FLOW_SDC = $(CURDIR)/$(FUNC_SDC)
export FLOW_BANNED_CELLS = $(CURDIR)/$(ECO_KIT)/banned_cells.txt
export PLATFORM_DIR

SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
RESULTS       = $(FLOW_BUILD)/orfs/results/asap7/$(TOP)/base
FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(FLOW_HOOKS) flow/config.mk flow/cells.mk flow/macros.tcl flow/pins.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl $(FUNC_SDC)

# The kit update's banned cells also choose the clock tree's cells.
include eco/eco.mk
include eco/fix1_source.mk
include eco/fix1.mk
include eco/fix2_source.mk
include flow/grade_1200.mk
include flow/fix2.mk
include flow/n20.mk
-include tb/n20.mk

# SPARE CELLS
# Placed after the first global placement (flow/spares.tcl), within a reach
# derived from the slow corner's Liberty and the kit update's wire values,
# at the core period or at SPARE_REACH_PERIOD (ps) where a build names one.
export SPARE_GROUP    = $(CURDIR)/flow/spare_group.txt
export SPARE_REACH    = $(CURDIR)/$(FLOW_BUILD)/spares/reach.tcl
export SPARE_MANIFEST = $(CURDIR)/$(FLOW_BUILD)/spares/groups.txt

SPARE_REACH_SDC = $(FUNC_SDC)

$(SPARE_REACH): scripts/spare_reach.py $(SPARE_GROUP) $(ECO_KIT)/swaps.tcl $(SPARE_REACH_SDC)
	mkdir -p $(dir $@)
	$(if $(SPARE_REACH_PERIOD),CORE_PERIOD=$(SPARE_REACH_PERIOD)) \
	  python3 scripts/spare_reach.py --liberty $(call kit_libs,LVT,SS) --group $(SPARE_GROUP) \
	  --rc $(ECO_KIT)/setRC.tcl --sdc $(SPARE_REACH_SDC) --out $@ > $(FLOW_BUILD)/spares/reach.log \
	  || { cat $(FLOW_BUILD)/spares/reach.log; exit 1; }
	grep FIGURE $(FLOW_BUILD)/spares/reach.log

.PHONY: synth floorplan place cts route final outline picture views signoff \
        ci ci-sources ci-flow equivalence early check-floorplan clean-flow clean

# STAGES
# Each stage saves its database under $(RESULTS), and starts from the one
# before it, so a stage reruns alone once its own scripts change.
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(FLOW_BUILD)/$(TOP)_placed.def
cts: $(RESULTS)/4_cts.odb $(FLOW_BUILD)/$(TOP)_cts.def
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb $(FLOW_BUILD)/$(TOP)_final.def

$(SYNTH_NETLIST): $(RTL) $(FUNC_SDC) flow/cells.mk tools/synth.tcl tools/flow.mk
	$(call run_synthesis,$(TOP),$(RTL),$(FUNC_SDC),$(SYNTH_DIR))

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	rm -f $(RESULTS)/1_*
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_spares.tcl flow/spares.tcl \
                             $(SPARE_GROUP) $(SPARE_REACH) $(ECO_KIT)/swaps.tcl
	mkdir -p $(dir $(SPARE_MANIFEST))
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/place_repair.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/post_cts.tcl flow/clock_tree.tcl flow/sram_clock.tcl flow/scan_order.tcl \
                     $(ECO_KIT)/swaps.tcl
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb tools/route_finish.tcl flow/grt_setup_margin.tcl
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/final_report.tcl
	$(ORFS) do-finish do-gds

# OUTLINE
# Core and die from the synthesized cell area at 53% utilization.
outline: $(RESULTS)/1_synth.odb
	FLOW_DB=$(RESULTS)/1_synth.odb $(call run_layout_script,flow/outline.tcl,$(FLOW_BUILD)/outline.log)
	grep -A20 'OUTLINE' $(FLOW_BUILD)/outline.log

# PLACED VIEWS
# A DEF for sign-off's early checks and for the picture.
$(FLOW_BUILD)/$(TOP)_placed.def: $(RESULTS)/3_place.odb
	FLOW_DB=$< FLOW_DEF=$@ FLOW_REPORT=$(FLOW_BUILD)/placed_timing.txt \
	  FLOW_NETLIST=$(FLOW_BUILD)/$(TOP)_placed.v \
	  $(call run_layout_script,flow/placed_views.tcl,$(FLOW_BUILD)/placed_views.log)

$(FLOW_BUILD)/$(TOP)_cts.def: $(RESULTS)/4_cts.odb
	FLOW_DB=$< FLOW_DEF=$@ FLOW_REPORT=$(FLOW_BUILD)/cts_timing.txt FLOW_TREE_BUILT=1 \
	  $(call run_layout_script,flow/placed_views.tcl,$(FLOW_BUILD)/cts_views.log)

# The routed DEF that sign-off reads, the routed netlist, the DEF's
# extraction by sign-off's extractor and rules (flow/extract.tcl), and the
# report after routing on that extraction, each corner in a session of its
# own as sign-off times it (final_timing.txt at SS, final_timing_fast.txt at
# FF).
$(FLOW_BUILD)/$(TOP)_final.def: $(RESULTS)/6_final.odb flow/extract.tcl
	FLOW_DB=$< FLOW_DEF=$@ FLOW_NETLIST=$(FLOW_BUILD)/$(TOP)_final.v \
	  $(call run_layout_script,flow/placed_views.tcl,$(FLOW_BUILD)/final_views.log)
	FLOW_LEFS='$(LAYOUT_LEFS)' FLOW_DEF=$@ FLOW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	  FLOW_SPEF_OUT=$(FLOW_BUILD)/$(TOP)_final.spef \
	  openroad -exit -no_init flow/extract.tcl > $(FLOW_BUILD)/final_extract.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final_extract.log; exit 1; }
	FLOW_DB=$< FLOW_REPORT=$(FLOW_BUILD)/final_timing.txt FLOW_TREE_BUILT=1 FLOW_SPEF=$(FLOW_BUILD)/$(TOP)_final.spef \
	  FLOW_CORNER=slow $(call run_layout_script,flow/placed_views.tcl,$(FLOW_BUILD)/final_report.log)
	FLOW_DB=$< FLOW_REPORT=$(FLOW_BUILD)/final_timing_fast.txt FLOW_TREE_BUILT=1 FLOW_SPEF=$(FLOW_BUILD)/$(TOP)_final.spef \
	  FLOW_CORNER=fast $(call run_layout_script,flow/placed_views.tcl,$(FLOW_BUILD)/final_report_fast.log)

# PICTURES
# From the routed DEF: the floorplan with the trunk, pins and spare groups
# marked (doc/floorplan.png), and the routed block (doc/layout_routed.png).
picture: $(FLOW_BUILD)/$(TOP)_final.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(CURDIR)/$(FLOW_BUILD)/$(TOP)_floorplan.png \
	  FLOW_LEFS='$(LAYOUT_LEFS)' \
	  openroad -exit -no_init flow/floorplan_picture.tcl > $(FLOW_BUILD)/floorplan_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan_picture.log; exit 1; }
	grep -E '^(spare groups|floorplan picture)' $(FLOW_BUILD)/floorplan_picture.log
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(CURDIR)/$(FLOW_BUILD)/$(TOP)_routed.png \
	  FLOW_LEFS='$(LAYOUT_LEFS)' \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1

# FLOORPLAN AND SCAN CHECK
# The placed design against the floorplan and scan targets, and its spare
# groups against the flow's manifest.
CHECK_CONFIG = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))

# The placed DEF, or the routed one where a build orders its chains after
# the tree (FLOORPLAN_DEF).
FLOORPLAN_DEF ?= $(FLOW_BUILD)/$(TOP)_placed.def

check-floorplan: $(FLOORPLAN_DEF)
	CHECK_DEF=$< CHECK_LEFS='$(LAYOUT_LEFS)' CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_CONFIG='$(CHECK_CONFIG)' \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(chain|FAIL|floorplan|utilization)' $(FLOW_BUILD)/check_floorplan.log; \
	  $(MAKE) --no-print-directory check-spares SPARE_DEF=$< || status=1; exit $$status

# CI
# Sources, bench, coverage and mutants, the flow through placement with its
# checks, equivalence of the placed netlist with the RTL, the early sign-off
# checks on its DEF and the floorplan check, the same steps for the 1.056
# GHz block with the missing-beat rule, the 1.2 GHz grade and the 20-carrier
# derivative but for coverage and mutants, and the hold trace's parsers on
# their bad inputs. Every step runs, and the last line counts them.
CI_STEPS = ci-sources ci-flow equivalence early check-floorplan \
           ci-fix2 fix2-ci-flow fix2-equivalence fix2-early fix2-check-floorplan \
           ci-grade grade-ci-flow grade-equivalence grade-early grade-check-floorplan \
           ci-n20 n20-ci-flow n20-equivalence n20-early n20-check-floorplan hold-bad-inputs

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-sources:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) \
	  --out $(FLOW_BUILD)/signoff-sources

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply.
ci-flow: $(FLOW_BUILD)/$(TOP)_placed.def
	FLOW_DB=$(RESULTS)/3_place.odb \
	  $(call run_layout_script,flow/check_flow.tcl,$(FLOW_BUILD)/check_flow.log)
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(FLOW_BUILD)/check_flow.log
	tail -1 $(FLOW_BUILD)/check_flow.log

equivalence: $(FLOW_BUILD)/$(TOP)_placed.def
	$(call run_equivalence,$(TOP),$(RTL),$(FLOW_BUILD)/$(TOP)_placed_eq.v,$(SYNTH_DIR)/stages,$(FLOW_BUILD)/equivalence)

early: $(FLOW_BUILD)/$(TOP)_placed.def
	signoff run signoff/$(TOP).toml --early $< -j $(FLOW_THREADS)

# HAND-OFF VIEWS
# Liberty and SPEF at each corner, each from a session with that corner alone,
# the abstract and netlist of the routed block, its GDS, the SDC of each mode
# as the timer reads it behind the tree, and the list of spare cells. The
# timing models are of the functional mode as sign-off reads it, with scan_en
# at 0.
VIEWS = build/views

views: $(VIEWS)/$(TOP).lef

$(VIEWS)/$(TOP).lef: $(RESULTS)/6_final.odb flow/views.tcl flow/mode_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) \
                     scripts/write_spares.tcl
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS)/model.sdc
	SIGNOFF_MODE=func FLOW_DB=$< VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/model.sdc VIEW_CORNER=fast \
	  VIEW_LIBS='$(LAYOUT_FAST_LIBS)' $(call run_layout_script,flow/views.tcl,$(VIEWS)/fast.log)
	SIGNOFF_MODE=func FLOW_DB=$< VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/model.sdc VIEW_CORNER=slow \
	  VIEW_LIBS='$(LAYOUT_SLOW_LIBS)' $(call run_layout_script,flow/views.tcl,$(VIEWS)/slow.log)
	FLOW_DB=$< VIEW_SPEF=$(VIEWS)/$(TOP)_slow.spef VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) VIEW_OUT=$(VIEWS)/$(TOP)_func.sdc \
	  $(call run_layout_script,flow/mode_sdc.tcl,$(VIEWS)/func_sdc.log)
	FLOW_DB=$< VIEW_SPEF=$(VIEWS)/$(TOP)_slow.spef VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) VIEW_OUT=$(VIEWS)/$(TOP)_shift.sdc \
	  $(call run_layout_script,flow/mode_sdc.tcl,$(VIEWS)/shift_sdc.log)
	rm $(VIEWS)/model.sdc
	SPARE_DB=$< SPARE_LIST=$(VIEWS)/$(TOP)_spares.csv \
	  $(call run_layout_script,scripts/write_spares.tcl,$(VIEWS)/spares.log)
	ls -l $(VIEWS)

# SIGN-OFF
# From an empty build folder: the sources and platforms of every
# configuration, then the frozen block, the 1.056 GHz block with the
# missing-beat rule, the 1.2 GHz grade and the 20-carrier derivative to their
# views, two builds at a time, then the whole sign-off run of each
# configuration under the release bars, which compare its figures with
# runs/signoff.csv, our own checks and the output acceptance runs. Each runs
# whatever the others give, and any failing fails. Every build keeps
# FLOW_THREADS, so the results are those of a build alone.
SIGNOFF_FLAGS  ?= --release
SIGNOFF_BUILDS ?= 2

signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory fix2-design fix2-platform grade-source grade-platform n20-source n20-platform
	$(MAKE) --no-print-directory -j $(SIGNOFF_BUILDS) place final views fix2-views grade-views n20-views
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory context-check || status=1; \
	$(MAKE) --no-print-directory fix2-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory n20-signoff || status=1; \
	$(MAKE) --no-print-directory acceptance || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)

# Everything built, the build folder itself (which may be a link) kept.
clean:
	rm -rf build/*

print-%:
	@echo '$($*)'

include scripts/checks.mk
include scripts/hold.mk
include scripts/clock.mk
include scripts/context.mk
include scripts/mask.mk
include tools/checks.mk
