# BLOCK IN CONTEXT
# A top level with one bank, timed at each corner with the block's abstract
# and timing model, and again with its routed netlist and parasitics. The
# worst slack of each port group must agree within 5 ps. The ECO'd block is
# checked with CONTEXT_VIEWS=build/eco/views CONTEXT_DIR=build/eco/context.
CONTEXT_VIEWS ?= build/views
CONTEXT_DIR   ?= build/context
CONTEXT_BAD   = $(CONTEXT_DIR)/bad
CONTEXT_SDC  ?= tests/context/top.sdc
CONTEXT_TOP  ?= tests/context/str_bank_top.v
CONTEXT_LIBS_slow = $(LAYOUT_SLOW_LIBS)
CONTEXT_LIBS_fast = $(LAYOUT_FAST_LIBS)
CONTEXT_VIEW_FILES = $(TOP).lef $(TOP).v $(foreach corner,slow fast,$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

.PHONY: context-check context-check-bad-input context-views-present

# $(call port_spef,CORNER,FOLDER)
define port_spef
python3 tests/context/port_nets.py --instance u_block --design str_bank_top \
  $(CONTEXT_VIEWS)/$(TOP)_$(1).spef $(2)/ports_$(1).spef
endef

# $(call time_in_context,WAY,CORNER,MODEL,FOLDER)
define time_in_context
CONTEXT_WAY=$(1) CONTEXT_CORNER=$(2) CONTEXT_MODEL=$(3) CONTEXT_VIEWS=$(CONTEXT_VIEWS) CONTEXT_BLOCK=$(TOP) \
  CONTEXT_LIBS='$(CONTEXT_LIBS_$(2))' CONTEXT_LEFS='$(LAYOUT_LEFS)' \
  CONTEXT_TOP=$(CONTEXT_TOP) CONTEXT_SDC=$(CONTEXT_SDC) \
  CONTEXT_PORT_SPEF=$(4)/ports_$(2).spef CONTEXT_OUT=$(4)/$(1)_$(2).txt \
  $(call run_layout_script,tests/context/time_top.tcl,$(4)/$(1)_$(2).log)
endef

# The views are not rebuilt from here, since that would start the layout flow.
context-views-present:
	@for file in $(CONTEXT_VIEW_FILES); do \
	  [ -f $(CONTEXT_VIEWS)/$$file ] || { echo "ERROR $(CONTEXT_VIEWS)/$$file is missing"; exit 2; }; \
	done

context-check: context-views-present
	rm -rf $(CONTEXT_DIR) && mkdir -p $(CONTEXT_DIR)
	$(call port_spef,slow,$(CONTEXT_DIR))
	$(call time_in_context,model,slow,$(CONTEXT_VIEWS)/$(TOP)_slow.lib,$(CONTEXT_DIR))
	$(call time_in_context,flat,slow,,$(CONTEXT_DIR))
	$(call port_spef,fast,$(CONTEXT_DIR))
	$(call time_in_context,model,fast,$(CONTEXT_VIEWS)/$(TOP)_fast.lib,$(CONTEXT_DIR))
	$(call time_in_context,flat,fast,,$(CONTEXT_DIR))
	python3 tests/context/compare.py --dir $(CONTEXT_DIR) --source $(CONTEXT_VIEWS)

# BAD INPUT
# The slow timing model timed at FF, against the flat block at FF. The check
# must fail on it with MISS lines, and not for want of an input.
context-check-bad-input: context-views-present
	rm -rf $(CONTEXT_BAD) && mkdir -p $(CONTEXT_BAD)
	$(call port_spef,fast,$(CONTEXT_BAD))
	$(call time_in_context,model,fast,$(CONTEXT_VIEWS)/$(TOP)_slow.lib,$(CONTEXT_BAD))
	$(call time_in_context,flat,fast,,$(CONTEXT_BAD))
	@python3 tests/context/compare.py --dir $(CONTEXT_BAD) --corners fast \
	  --source "$(CONTEXT_VIEWS), with the slow model at FF" > $(CONTEXT_BAD)/compare.log; \
	status=$$?; grep -E '^(MISS|ERROR|PASS)' $(CONTEXT_BAD)/compare.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS' $(CONTEXT_BAD)/compare.log; then \
	  echo "slow model at FF: fails, as it must"; \
	else \
	  echo "slow model at FF: exit $$status, but must fail with MISS lines"; exit 1; \
	fi
