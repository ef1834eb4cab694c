# FOUR-STATE CHECK
# Poppy runs tests/xprop from an all-X start: the RTL and the synthesized
# netlist through a reset with no beats and then one bench case, and the
# stitched netlist in shift mode with every functional input unknown.
# scripts/checks.mk gives the cell models, file lists and netlist paths.
POPPY              ?= poppy
XPROP_DIR           = build/checks/xprop
XPROP_CASE         ?= tests/cases/single_burst
XPROP_NETLIST      ?= $(SYNTH_NETLIST)
XPROP_SHIFT_NETLIST ?= $(SCAN_NETLIST)
XPROP_OPTIONS       = --top str_xprop_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                      --cache $(XPROP_DIR)/cache --timescale 1ns/1ps $(addprefix +define+,$(CHECK_DEFINES))

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-xprop-shift check-xprop-bad-inputs

# $(call run_xprop,NAME,FILES,OPTIONS)
# Poppy exits 1 on $error; the last line must still be XPROP PASS.
define run_xprop
@mkdir -p $(XPROP_DIR)
@for file in $(2); do \
  [ -f $$file ] || { echo "four-state $(1): FAIL, missing $$file"; exit 1; }; \
done
@printf '%s\n' $(2) tests/xprop/str_xprop_tb.sv > $(XPROP_DIR)/$(1).f
@$(POPPY) sim -f $(XPROP_DIR)/$(1).f $(XPROP_OPTIONS) $(3) > $(XPROP_DIR)/$(1).log 2>&1; \
status=$$?; \
grep -E '^(ERROR|[0-9]+ (decoder|chains))' $(XPROP_DIR)/$(1).log | head -4; \
if [ $$status -eq 0 ] && [ "$$(tail -1 $(XPROP_DIR)/$(1).log)" = "XPROP PASS" ]; then \
  echo "four-state $(1): PASS"; \
else \
  echo "four-state $(1): FAIL ($(XPROP_DIR)/$(1).log)"; exit 1; \
fi
endef

check-xprop:
	@failed=0; \
	for run in rtl netlist shift; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-$$run || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

check-xprop-rtl:
	$(call run_xprop,rtl,$(CHECK_RTL) $(CHECK_RTL_MODELS),+mode=reset +case=$(XPROP_CASE))

check-xprop-netlist: $(CHECK_CELL_MODELS)
	$(call run_xprop,netlist,$(XPROP_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS),-nospecify +mode=reset +case=$(XPROP_CASE))

check-xprop-shift: $(CHECK_CELL_MODELS)
	@mkdir -p $(XPROP_DIR)
	@python3 scripts/check_scan.py --chains-only --netlist $(XPROP_SHIFT_NETLIST) --lef $(CHECK_LEFS) \
	  --out $(XPROP_DIR)/shift > $(XPROP_DIR)/shift-chains.log 2>&1 || { tail -3 $(XPROP_DIR)/shift-chains.log; exit 1; }
	$(call run_xprop,shift,$(XPROP_SHIFT_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS),-nospecify +mode=shift +chains=$(XPROP_DIR)/shift/chains.hex)

# BAD INPUTS
# A bank whose valid flag has no reset, and a stitched netlist with one
# scan flop whose scan enable is tied low.
check-xprop-bad-inputs: $(CHECK_CELL_MODELS)
	@failed=0; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-rtl \
	     CHECK_RTL='rtl/str_reset_sync.sv tests/cases/check_xprop/str_bank_unreset.sv' CHECK_RTL_MODELS= \
	     XPROP_DIR=$(XPROP_DIR)/bad-reset > /dev/null 2>&1; then \
	  echo "xprop-unreset: passed, but must fail"; failed=$$((failed + 1)); \
	else \
	  echo "xprop-unreset: fails, $$(grep -m1 ERROR $(XPROP_DIR)/bad-reset/rtl.log)"; \
	fi; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-shift \
	     XPROP_SHIFT_NETLIST=tests/cases/check_scan/se_low.v XPROP_DIR=$(XPROP_DIR)/bad-shift > /dev/null 2>&1; then \
	  echo "xprop-se_low: passed, but must fail"; failed=$$((failed + 1)); \
	else \
	  echo "xprop-se_low: fails, $$(grep -m1 ERROR $(XPROP_DIR)/bad-shift/shift.log)"; \
	fi; \
	[ $$failed -eq 0 ]

# BENCH ON A NETLIST
# $(call run_netlist_bench,DIR,NETLIST,BENCH,CASES,TESTS)
# The testbench on a gate-level netlist with the cell and macro models above,
# one run a test, each from an all-X start. Poppy exits 1 on $error, and the
# last line must still be BENCH PASS. Every test runs, and any failing fails.
define run_netlist_bench
@mkdir -p $(1)
@for file in $(2) $(3) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS); do \
  [ -f $$file ] || { echo "netlist bench: FAIL, missing $$file"; exit 1; }; \
done
@printf '%s\n' $(2) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(3) > $(1)/files.f
@failed=0; \
for test in $(5); do \
  start=$$(date +%s); \
  $(POPPY) sim -f $(1)/files.f -nospecify --top str_bank_tb --seed 1 --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) --cache $(1)/cache --timescale 1ns/1ps \
    +test=$$test +cases=$(4) +period_ns=$(BENCH_PERIOD) > $(1)/$$test.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -1 $(1)/$$test.log)" = "BENCH PASS" ]; then verdict=PASS; \
  else verdict=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-15s %s %4d s  %s\n' $$test $$verdict $$(( $$(date +%s) - start )) \
    "$$(grep -E 'records accepted|^FIGURE' $(1)/$$test.log | tr '\n' ' ')"; \
done; \
echo "$$failed of $(words $(5)) runs failed on $(2), logs in $(1)"; \
[ $$failed -eq 0 ]
endef
