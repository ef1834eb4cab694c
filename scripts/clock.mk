# CLOCK TREE
# Insertion delay, port register skew, SRAM clock lead and clock slew of a
# routed DEF, at SS and at FF, each corner in a session of its own. The ECO
# runs it on its own DEF, RC rules and folder. Bounds are in ps; an empty
# one is off.
CLOCK_DEF   ?= $(FLOW_BUILD)/$(TOP)_final.def
CLOCK_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
CLOCK_DIR   ?= $(CHECK_DIR)/clock

# The designed tree's own bounds (doc/plan.rst, clocking): port registers
# within 30 ps, clock slew at most 90 ps at SS, and every SRAM clocked 20 to
# 150 ps ahead of its registers.
CLOCK_MAX_PORT_SKEW ?= 30
CLOCK_MAX_SLEW      ?= 90
CLOCK_SRAM_LEAD_MIN ?= 20
CLOCK_SRAM_LEAD_MAX ?= 150

.PHONY: check-clock-tree check-clock-tree-bad-inputs

# $(call clock_tree_run,CORNER,LIBS,DEF,SDC,DIR[,MORE SETTINGS])
define clock_tree_run
CLOCK_CORNER=$(1) CLOCK_LIBS='$(2)' CLOCK_LEFS='$(LAYOUT_LEFS)' CLOCK_DEF=$(3) CLOCK_SDC=$(4) \
  CLOCK_RULES=$(CLOCK_RULES) CLOCK_OUT=$(5) \
  CLOCK_MAX_PORT_SKEW=$(CLOCK_MAX_PORT_SKEW) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) \
  CLOCK_SRAM_LEAD_MIN=$(CLOCK_SRAM_LEAD_MIN) CLOCK_SRAM_LEAD_MAX=$(CLOCK_SRAM_LEAD_MAX) $(6) \
  $(call run_layout_script,scripts/check_clock_tree.tcl,$(5)/clock_tree_$(1).log)
endef

check-clock-tree:
	@mkdir -p $(CLOCK_DIR); status=0; \
	( $(call clock_tree_run,SS,$(LAYOUT_SLOW_LIBS),$(CLOCK_DEF),$(FUNC_SDC),$(CLOCK_DIR)) ) > /dev/null || status=1; \
	( $(call clock_tree_run,FF,$(LAYOUT_FAST_LIBS),$(CLOCK_DEF),$(FUNC_SDC),$(CLOCK_DIR)) ) > /dev/null || status=1; \
	grep -hE '^(FIGURE|FAIL|Error|clock tree check|[0-9]+ unused spare)' $(CLOCK_DIR)/clock_tree_SS.log \
	  $(CLOCK_DIR)/clock_tree_FF.log; \
	exit $$status

# BAD INPUTS
# Each run must fail, with every word listed for it in some FAIL line.
# $(call clock_tree_must_fail,LABEL,WORDS,CORNER,LIBS,DEF,SDC[,MORE SETTINGS])
define clock_tree_must_fail
if ( $(call clock_tree_run,$(3),$(4),$(5),$(6),$(CLOCK_DIR)/bad/$(1),$(7)) ) > /dev/null; then \
  echo "$(1): passed, but must fail"; failed=$$((failed + 1)); \
else \
  for word in $(2); do \
    grep -q "^FAIL .*$$word" $(CLOCK_DIR)/bad/$(1)/clock_tree_$(3).log \
      || { echo "$(1): no FAIL line names $$word"; failed=$$((failed + 1)); }; \
  done; \
  echo "$(1): fails"; grep '^FAIL' $(CLOCK_DIR)/bad/$(1)/clock_tree_$(3).log | sed 's/^/  /'; \
fi;
endef

CLOCK_CASES  = tests/cases/check_clock_tree
CLOCK_BOUNDS = CLOCK_MAX_PORT_SKEW CLOCK_MAX_SLEW CLOCK_SRAM_LEAD_MIN CLOCK_SRAM_LEAD_MAX
CLOCK_TIGHT  = CLOCK_MAX_PORT_SKEW=1 CLOCK_MAX_SLEW=5 CLOCK_SRAM_LEAD_MIN=200 CLOCK_SRAM_LEAD_MAX=-200

# Two copies of the routed DEF: an unused spare flop renamed, and one with
# its clock pin open.
CLOCK_SPARE_BAD = $(CLOCK_DIR)/bad/spare_clocks

check-clock-tree-bad-inputs:
	@mkdir -p $(foreach case,placed untreed missing bounds held_flop floating_clock spare_clocks,$(CLOCK_DIR)/bad/$(case)); \
	failed=0; \
	$(call clock_tree_must_fail,placed,built,SS,$(LAYOUT_SLOW_LIBS),$(FLOW_BUILD)/$(TOP)_placed.def,$(FUNC_SDC)) \
	$(call clock_tree_must_fail,untreed,built no.register.sinks no.propagated.clock,SS,$(LAYOUT_SLOW_LIBS),$(CLOCK_CASES)/untreed.def,$(CLOCK_CASES)/untreed.sdc) \
	$(call clock_tree_must_fail,missing,missing,SS,$(LAYOUT_SLOW_LIBS),$(CLOCK_CASES)/missing.def,$(FUNC_SDC)) \
	$(call clock_tree_must_fail,bounds,$(CLOCK_BOUNDS),FF,$(LAYOUT_FAST_LIBS),$(CLOCK_DEF),$(FUNC_SDC),$(CLOCK_TIGHT)) \
	$(call spare_clock_copy,held_flop,$(CLOCK_DEF),$(CLOCK_SPARE_BAD)/held_flop.def) \
	$(call spare_clock_copy,floating_clock,$(CLOCK_DEF),$(CLOCK_SPARE_BAD)/floating_clock.def) \
	$(call clock_tree_must_fail,held_flop,no.propagated.clock such.as.held_flop/CLK,SS,$(LAYOUT_SLOW_LIBS),$(CLOCK_SPARE_BAD)/held_flop.def,$(FUNC_SDC)) \
	$(call clock_tree_must_fail,floating_clock,no.propagated.clock such.as.spare_,SS,$(LAYOUT_SLOW_LIBS),$(CLOCK_SPARE_BAD)/floating_clock.def,$(FUNC_SDC)) \
	echo "$$failed bad clock tree inputs were not caught"; \
	[ $$failed -eq 0 ]
