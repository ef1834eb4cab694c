# RELEASE 1.2 SOURCES
# The frozen sources stay as release 1.1 left them. eco/fix1.patch changes a
# copy of them in build/fix1/src, whose design.json is the design of the
# fix's sign-off (signoff/str_bank_fix1.toml).
FIX1_SRC     = build/fix1/src
FIX1_STAGE   = build/fix1/function-source
FIX1_PATCH   = eco/fix1.patch
FIX1_NEW     = uw_threshold params_mid_burst
FIX1_RUNS    = $(BENCH_RUNS) $(FIX1_NEW)
FIX1_INPUTS  = rtl model tb design.json $(addprefix tests/cases/,$(FIX1_RUNS)) $(FIX1_PATCH) eco/fix1_copy.py \
               eco/fix1_source.mk
FIX1_CHANGED = config_plan core_reset
FIX1_THREADS = 4

.PHONY: fix1-source fix1-cases ci-fix1 fix1-netlist-case fix1-netlist-bench fix1-inputs fix1-rule-bad-inputs

# $(call fix1_copy,FOLDER): the sources in FOLDER, with the patch applied.
# A case that is not yet committed is left out, so that fix1-cases can write
# it. fix1-source fails on it as a missing input.
define fix1_copy
rm -rf $(1)
mkdir -p $(1)/tests/cases
cp -r rtl model tb design.json $(1)/
cp -r $(wildcard $(addprefix tests/cases/,$(FIX1_RUNS))) $(1)/tests/cases/
rm -rf $(1)/model/__pycache__
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $(FIX1_PATCH)
endef

# $(call keep_dates,NEW,OLD): a file of the new copy that equals the old
# one keeps its date, so the layout is redone on a change of content only.
define keep_dates
@if [ -d $(2) ]; then \
  (cd $(1) && find . -type f ! -name design.json) | while read -r file; do \
    cmp -s $(1)/$$file $(2)/$$file && touch -r $(2)/$$file $(1)/$$file; \
  done; true; \
fi
endef

# INPUTS
# The checksums of every input, rewritten only when one of them changes, so
# that the copy is remade on a change of content.
$(FIX1_STAGE)/inputs.sha256: fix1-inputs
	@mkdir -p $(@D)
	@for path in $(FIX1_INPUTS); do [ -e $$path ] || { echo "fix1-source: missing $$path"; exit 1; }; done
	@list=$@.files.$$$$; sums=$@.new.$$$$; \
	find $(FIX1_INPUTS) -type f ! -name '*.pyc' | LC_ALL=C sort > $$list && xargs sha256sum < $$list > $$sums; \
	status=$$?; rm -f $$list; [ $$status -eq 0 ] || { rm -f $$sums; exit 1; }; \
	cmp -s $$sums $@ && rm $$sums || mv $$sums $@

fix1-inputs:

# PATCHED COPY
# The generator of the copy writes every case again. Each must equal the
# committed one, but for the hits that the new rule takes away in the cases
# of FIX1_CHANGED, and the cases of FIX1_NEW must equal theirs exactly.
$(FIX1_SRC)/design.json: $(FIX1_STAGE)/inputs.sha256
	$(call fix1_copy,$(FIX1_STAGE)/src)
	python3 $(FIX1_STAGE)/src/model/str_model.py --check
	python3 $(FIX1_STAGE)/src/model/gen_cases.py --out $(FIX1_STAGE)/src/tests/cases $(FIX1_RUNS) \
	  > $(FIX1_STAGE)/cases.log 2>&1 || { tail -5 $(FIX1_STAGE)/cases.log; exit 1; }
	python3 eco/fix1_copy.py --copy $(FIX1_STAGE)/src --frozen-cases tests/cases --changed $(FIX1_CHANGED) \
	  --at $(FIX1_SRC)
	$(call keep_dates,$(FIX1_STAGE)/src,$(FIX1_SRC))
	rm -rf $(FIX1_SRC)
	mv $(FIX1_STAGE)/src $(FIX1_SRC)

fix1-source: $(FIX1_SRC)/design.json

# The committed cases of release 1.2, written by the patched generator.
fix1-cases:
	$(call fix1_copy,build/fix1/function-cases)
	python3 build/fix1/function-cases/model/gen_cases.py --out tests/cases $(FIX1_NEW)

# CI
ci-fix1: fix1-source
	signoff run signoff/$(TOP)_fix1.toml --only lock,design,bench -j $(FIX1_THREADS) --out build/fix1/signoff-bench

# GATE-LEVEL RUNS
# The copy's bench on a netlist, with its own cases unless FIX1_CASES names
# others: the cases of release 1.2 alone, or every run.
NETLIST    ?= build/fix1/$(TOP)_fix1.v
FIX1_CASES ?= $(FIX1_SRC)/tests/cases
FIX1_GATES  = build/fix1/function-netlist/$(basename $(notdir $(NETLIST)))

# The cell models are made from their recipe, so that this file may be read
# before the checks that name them.
fix1-netlist-case: fix1-source
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECK_CELL_MODELS)
	$(call run_netlist_bench,$(FIX1_GATES),$(NETLIST),$(FIX1_SRC)/tb/str_bank_tb.sv,$(FIX1_CASES),$(FIX1_NEW))

fix1-netlist-bench: fix1-source
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECK_CELL_MODELS)
	$(call run_netlist_bench,$(FIX1_GATES),$(NETLIST),$(FIX1_SRC)/tb/str_bank_tb.sv,$(FIX1_CASES),$(FIX1_RUNS))

# BAD INPUTS OF THE HIT RULE
# The copy's bench must pass params_mid_burst and fail two copies of it whose
# rule.hex is wrong (eco/fix1_bad_rule.py), each on a hit checked by rule.
# A bench that took any hit of such a record would pass all three.
FIX1_RULE_DIR = build/fix1/function-bad-rule

fix1-rule-bad-inputs: fix1-source
	@mkdir -p $(FIX1_RULE_DIR)
	verilator --binary --timing --assert -Wno-fatal -j $(FIX1_THREADS) --top-module str_bank_tb \
	  -Mdir $(FIX1_RULE_DIR)/obj -o ../Vstr_bank_tb \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(FIX1_SRC)/design.json'))['files']))") \
	  $(BENCH_MODELS) $(FIX1_SRC)/tb/str_bank_tb.sv > $(FIX1_RULE_DIR)/build.log 2>&1 \
	  || { tail -30 $(FIX1_RULE_DIR)/build.log; exit 1; }
	python3 eco/fix1_bad_rule.py --case $(FIX1_SRC)/tests/cases/params_mid_burst --out $(FIX1_RULE_DIR)/cases
	@cp -r $(FIX1_SRC)/tests/cases/params_mid_burst $(FIX1_RULE_DIR)/cases/
	@failed=0; \
	for test in params_mid_burst params_mid_burst_first params_mid_burst_reversed; do \
	  $(FIX1_RULE_DIR)/Vstr_bank_tb +test=$$test +cases=$(FIX1_RULE_DIR)/cases +period_ns=$(BENCH_PERIOD) \
	    > $(FIX1_RULE_DIR)/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(FIX1_RULE_DIR)/$$test.log | tail -1); \
	  failures=$$(grep -c '^CHECK FAILED.*hit by rule' $(FIX1_RULE_DIR)/$$test.log); \
	  if [ $$test = params_mid_burst ]; then \
	    if [ "$$last" = "BENCH PASS" ]; then verdict="PASS, passes as it must"; else verdict=FAIL; fi; \
	  elif [ "$$last" = "BENCH FAIL" ] && [ $$failures -gt 0 ]; then verdict="PASS, fails on hits by rule"; \
	  else verdict=FAIL; fi; \
	  printf '%-27s %s (%s)\n' $$test "$$verdict" "$$(grep 'check failures' $(FIX1_RULE_DIR)/$$test.log | tail -1)"; \
	  case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	[ $$failed -eq 0 ]
