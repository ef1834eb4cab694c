# HOLD TRACE AND CORRELATION
HOLD_DIR        = $(FLOW_BUILD)/hold
HOLD_PARASITICS ?=
HOLD_SIGNOFF    ?= build/signoff/$(TOP)
HOLD_ENV = LAYER_PARASITICS_FILE=$(if $(HOLD_PARASITICS),$(CURDIR)/$(HOLD_PARASITICS)) SIGNOFF_MODE=func

.PHONY: hold-trace hold-correlation hold-path hold-table grade-hold-trace n20-hold-trace grade-hold-correlation \
        n20-hold-correlation grade-hold-path n20-hold-path hold-bad-inputs

hold-trace: $(RESULTS)/6_final.odb
	rm -rf $(HOLD_DIR)/trace && mkdir -p $(HOLD_DIR)
	TRACE_DB=$< TRACE_OUT=$(CURDIR)/$(HOLD_DIR)/trace $(HOLD_ENV) \
	  $(call run_layout_script,scripts/hold_trace.tcl,$(HOLD_DIR)/trace.log)
	python3 scripts/hold_trace.py --name $(TOP) $(HOLD_DIR)/trace | tee $(HOLD_DIR)/trace.txt

hold-correlation: $(FLOW_BUILD)/$(TOP)_final.def
	@[ -f $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv ] || \
	  { echo "hold-correlation: no sign-off timing in $(HOLD_SIGNOFF)"; exit 1; }
	mkdir -p $(HOLD_DIR)
	ESTIMATE_DB=$(RESULTS)/5_1_grt.odb ESTIMATE=global_routing ESTIMATE_OUT=$(CURDIR)/$(HOLD_DIR)/grt.txt $(HOLD_ENV) \
	  $(call run_layout_script,scripts/hold_estimate.tcl,$(HOLD_DIR)/grt.log)
	ESTIMATE_DB=$(RESULTS)/6_final.odb ESTIMATE=spef ESTIMATE_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	  ESTIMATE_OUT=$(CURDIR)/$(HOLD_DIR)/routed.txt $(HOLD_ENV) \
	  $(call run_layout_script,scripts/hold_estimate.tcl,$(HOLD_DIR)/routed.log)
	ESTIMATE_DB=$(RESULTS)/6_final.odb ESTIMATE=spef ESTIMATE_SPEF=$(CURDIR)/$(FLOW_BUILD)/$(TOP)_final.spef \
	  ESTIMATE_CORNERS=fast ESTIMATE_OUT=$(CURDIR)/$(HOLD_DIR)/report.txt $(HOLD_ENV) \
	  $(call run_layout_script,scripts/hold_estimate.tcl,$(HOLD_DIR)/report.log)
	python3 scripts/hold_correlation.py --signoff $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv \
	  --name 'global-route estimate' $(HOLD_DIR)/grt.txt --name 'routing tool extraction' $(HOLD_DIR)/routed.txt \
	  --name 'report after routing' $(HOLD_DIR)/report.txt | tee $(HOLD_DIR)/correlation.txt

# One endpoint's path, stage by stage, under the global-route estimate and
# under sign-off's extraction (HOLD_PATH_TO names the pins).
hold-path: $(FLOW_BUILD)/$(TOP)_final.def
	@[ -n "$(HOLD_PATH_TO)" ] || { echo "hold-path: give HOLD_PATH_TO=PIN"; exit 1; }
	mkdir -p $(HOLD_DIR)
	ESTIMATE_DB=$(RESULTS)/5_1_grt.odb ESTIMATE=global_routing PATH_TO='$(HOLD_PATH_TO)' $(HOLD_ENV) \
	  $(call run_layout_script,scripts/hold_path.tcl,$(HOLD_DIR)/path_grt.log)
	ESTIMATE_DB=$(RESULTS)/6_final.odb ESTIMATE=spef ESTIMATE_SPEF=$(CURDIR)/$(FLOW_BUILD)/$(TOP)_final.spef \
	  PATH_TO='$(HOLD_PATH_TO)' $(HOLD_ENV) $(call run_layout_script,scripts/hold_path.tcl,$(HOLD_DIR)/path_spef.log)
	@echo "hold-path: $(HOLD_DIR)/path_grt.log, $(HOLD_DIR)/path_spef.log"

grade-hold-path: grade-platform
	$(GRADE_MAKE) hold-path HOLD_PARASITICS=tools/layer_parasitics.tcl

n20-hold-path: n20-platform
	$(N20_MAKE) hold-path HOLD_PARASITICS=tools/layer_parasitics.tcl

grade-hold-trace: grade-platform
	$(GRADE_MAKE) hold-trace HOLD_PARASITICS=tools/layer_parasitics.tcl

n20-hold-trace: n20-platform
	$(N20_MAKE) hold-trace HOLD_PARASITICS=tools/layer_parasitics.tcl

grade-hold-correlation: grade-platform
	$(GRADE_MAKE) hold-correlation HOLD_PARASITICS=tools/layer_parasitics.tcl HOLD_SIGNOFF=$(GRADE_DIR)/signoff

n20-hold-correlation: n20-platform
	$(N20_MAKE) hold-correlation HOLD_PARASITICS=tools/layer_parasitics.tcl HOLD_SIGNOFF=$(N20_DIR)/signoff

hold-table: hold-trace grade-hold-trace n20-hold-trace
	python3 scripts/hold_trace.py --name str_bank $(HOLD_DIR)/trace --name str_bank_1200 $(GRADE_BUILD)/hold/trace \
	  --name str_bank_n20 $(N20_BUILD)/hold/trace

# BAD INPUTS
# Each parser stops on a line that it cannot read, and the trace on a
# buffer class that it does not know.
hold-bad-inputs:
	@failed=0; \
	for case in tests/cases/hold_trace/bad_*/; do \
	  if python3 scripts/hold_trace.py --name bad $$case > /dev/null 2>&1; then \
	    echo "hold-bad-inputs: $$case passed the trace"; failed=$$((failed + 1)); \
	  else echo "hold-bad-inputs: $$case fails, as it must"; fi; \
	done; \
	if ! python3 scripts/hold_trace.py --name good tests/cases/hold_trace/good > /dev/null; then \
	  echo "hold-bad-inputs: the good trace failed"; failed=$$((failed + 1)); \
	else echo "hold-bad-inputs: tests/cases/hold_trace/good passes"; fi; \
	if python3 scripts/hold_correlation.py --signoff tests/cases/hold_correlation/sta.tsv \
	     --name bad tests/cases/hold_correlation/unparsed.txt > /dev/null 2>&1; then \
	  echo "hold-bad-inputs: unparsed estimate passed"; failed=$$((failed + 1)); \
	else echo "hold-bad-inputs: tests/cases/hold_correlation/unparsed.txt fails, as it must"; fi; \
	if ! python3 scripts/hold_correlation.py --signoff tests/cases/hold_correlation/sta.tsv \
	     --name good tests/cases/hold_correlation/good.txt > /dev/null; then \
	  echo "hold-bad-inputs: the good estimate failed"; failed=$$((failed + 1)); \
	else echo "hold-bad-inputs: tests/cases/hold_correlation/good.txt passes"; fi; \
	[ $$failed -eq 0 ]
