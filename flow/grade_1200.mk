# 1.2 GHZ GRADE
# A new implementation of the function of eco/fix2.patch with core_clk at
# 833 ps, on the kit as updated, in the 1.056 GHz grade's slot. It runs the
# frozen block's rules in a make of its own, which takes the grade's sources,
# constraints, settings and build folder from its command line, so the
# frozen block builds exactly as before. The 1.056 GHz block with the
# missing-beat rule runs these rules with its own period (flow/fix2.mk).
GRADE_DIR       = build/grade_1200
GRADE_BUILD     = $(GRADE_DIR)/flow
GRADE_DESIGN    = $(GRADE_DIR)/design.json
GRADE_RTL      := $(FIX2_RTL)
GRADE_RESULTS   = $(GRADE_BUILD)/orfs/results/asap7/$(TOP)/base
GRADE_DEF       = $(GRADE_BUILD)/$(TOP)_final.def
GRADE_VIEWS     = $(GRADE_DIR)/views
GRADE_PERIOD_PS = 833
# Synthesis reads the constraints at 870 ps. The outline is the 1.056 GHz
# grade's, and at 833 ps synthesis for area put the starting utilization at
# 54.04% with the rule for entries with B = 0, past the floorplan check's
# 53% +/- 1 point; at 870 ps it is 53.91%. Layout and sign-off keep 833 ps,
# and the routed grade had 58 ps of setup slack where synthesis at 833 ps
# met its own estimate with 1 ps to spare (runs/051).
GRADE_SYNTH_PERIOD_PS = 870
# The groups follow the placed control logic. With the netlist synthesized
# at 870 ps the flow lays 65 groups (runs/051).
GRADE_SPARE_GROUPS = 65
GRADE_SPARE_PERIOD_PS = $(GRADE_PERIOD_PS)
GRADE_PLATFORM  = $(GRADE_DIR)/platform
GRADE_TOML      = signoff/$(TOP)_1200.toml

# The banned list is read when a recipe runs, after eco-kit has derived it.
# The kit update is always derived from the installed platform, never from
# the grade's scaled copy (KIT_PLATFORM_DIR).
# The constraints are the 1.056 GHz grade's, which take the core period
# from CORE_PERIOD (ps), and so does the spare reach. The spare groups are
# laid for that reach less a margin of 1 um, which the spare check holds
# with the group count, and the first group of the south band may pass the
# FIFO macros to find room (flow/spares.tcl). The SRAM clock may lead by at
# most 120 ps, since the plan macros' write paths had 42 ps of setup slack
# at a 93 ps lead.
# The outline is the 1.056 GHz grade's, so synthesis weighs area first to
# hold the starting utilization within a point of 53% with the missing-beat
# fix's registers (runs/046).
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) KIT_PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_BUILD=$(GRADE_BUILD) FLOW_CONFIG=flow/config_1200.mk FLOW_HOOKS='flow/frame_pins.tcl flow/frame_pins_placed.tcl flow/dont_use.tcl tools/layer_parasitics.tcl' \
  PLATFORM_DIR=$(CURDIR)/$(GRADE_PLATFORM) CORE_PERIOD=$(GRADE_PERIOD_PS) SYNTH_CORE_PERIOD=$(GRADE_SYNTH_PERIOD_PS) \
  SPARE_REACH_MARGIN=1.0 SPARE_PASS_MACROS=1 SPARE_GROUPS=$(GRADE_SPARE_GROUPS) \
  SPARE_REACH_PERIOD=$(GRADE_SPARE_PERIOD_PS) SYNTH_GOAL=area \
  RTL='$(GRADE_RTL)' CHECK_RTL='$(GRADE_RTL)' \
  VIEWS=$(GRADE_VIEWS) CHECK_DIR=$(GRADE_DIR)/checks XPROP_DIR=$(GRADE_DIR)/checks/xprop \
  CLOCK_DIR=$(GRADE_DIR)/checks/clock CLOCK_SRAM_LEAD_MAX=120 \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE) $(shell cat $(ECO_KIT)/banned_cells.txt)'

.PHONY: grade-source grade-platform grade-synth grade-place grade-final grade-views grade-early grade-signoff ci-grade \
        grade-checks grade-check-banned grade-check-context grade-check-floorplan grade-ci-flow grade-equivalence grade-picture

# SOURCES
# Release 1.2's copy with eco/fix2.patch (eco/fix2_source.mk), with the
# grade's clock and flow in its design.json.
grade-source: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(FIX2_SRC)/design.json flow/grade_1200.mk
	@mkdir -p $(@D)
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design['clocks'][0].update(period_ns=$(GRADE_PERIOD_PS) / 1000, target_ns=$(GRADE_PERIOD_PS) / 1000); \
	  design['flow'] = {'config': 'flow/config_1200.mk', 'sdc': ['$(FUNC_SDC)']}; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $< $@
	@echo "$@: core_clk $(GRADE_PERIOD_PS) ps, sources in $(FIX2_SRC)"

# KIT AS UPDATED
# A copy of the platform, each file a link to the installed kit's but for
# its wire values and extraction rules, which are the kit update's. Every
# step of the flow then estimates and extracts with the scaled capacitance.
grade-platform: $(GRADE_PLATFORM)/setRC.tcl

$(GRADE_PLATFORM)/setRC.tcl: $(ECO_KIT)/swaps.tcl
	rm -rf $(GRADE_PLATFORM)
	mkdir -p $(GRADE_DIR)
	cp -rs $(FLOW_HOME)/platforms/asap7 $(GRADE_PLATFORM)
	rm $(GRADE_PLATFORM)/setRC.tcl $(GRADE_PLATFORM)/rcx_patterns.rules
	cp $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(GRADE_PLATFORM)/

# LAYOUT
grade-synth: grade-source grade-platform
	$(GRADE_MAKE) synth

grade-place: grade-source grade-platform
	$(GRADE_MAKE) place

grade-final: grade-place
	$(GRADE_MAKE) final

grade-views: grade-final
	$(GRADE_MAKE) views

# OWN CHECKS
# The frozen block's own checks on the grade's build, with its RTL, SDC and
# the kit update's extraction, then the banned cells and the timing model
# in a top level at 833 ps, and the latency check on the bursts that follow
# a missing second beat. Each runs whatever the others give. The scan
# shift and the floorplan check read the routed netlist and DEF, since the
# chains are ordered again once the tree is built (flow/scan_order.tcl).
grade-checks: grade-platform
	@failed=0; \
	$(GRADE_MAKE) checks SCAN_NETLIST=$(GRADE_BUILD)/$(TOP)_final.v FLOORPLAN_DEF=$(GRADE_BUILD)/$(TOP)_final.def \
	  || failed=$$((failed + 1)); \
	for check in grade-check-banned grade-check-context; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	for run in missing_beat_latency missing_beat_next; do \
	  $(GRADE_MAKE) check-latency LATENCY_CASE=tests/cases/$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of 5 groups of the grade's own checks failed"; \
	[ $$failed -eq 0 ]

grade-check-banned:
	python3 scripts/check_banned.py --banned $(ECO_KIT)/banned_cells.txt $(GRADE_DEF)

grade-check-context: grade-platform
	$(GRADE_MAKE) context-check CONTEXT_VIEWS=$(GRADE_VIEWS) CONTEXT_DIR=$(GRADE_DIR)/context

# SIGN-OFF
# The whole run on the grade's routed block, then its own checks.
grade-signoff: grade-views
	@status=0; \
	signoff run $(GRADE_TOML) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(GRADE_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-checks || status=1; \
	exit $$status

# CI
# The grade's sources and bench, its flow through placement with the flow
# check and equivalence of its placed netlist with the RTL, its constraints
# on its placed DEF, and its placed design against the floorplan and scan
# targets.
ci-grade: grade-source
	signoff run $(GRADE_TOML) --only lock,design,bench -j $(FLOW_THREADS) --out $(GRADE_DIR)/signoff-bench

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan

grade-ci-flow: grade-place
	$(GRADE_MAKE) ci-flow

grade-equivalence: grade-place
	$(GRADE_MAKE) equivalence

grade-early: grade-place
	signoff run $(GRADE_TOML) --early $(GRADE_BUILD)/$(TOP)_placed.def -j $(FLOW_THREADS) \
	  --out $(GRADE_DIR)/signoff-early

# PICTURE
grade-picture: grade-final
	$(GRADE_MAKE) picture
