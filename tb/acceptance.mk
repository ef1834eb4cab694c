# OUTPUT ACCEPTANCE
# The workload with out_ready high in a share of dec_clk cycles, at the
# decoder's stated acceptance and one cycle in 125 below it, for each
# configuration: 70.4% for the frozen block, the 1.056 GHz block with the
# missing-beat rule and the 20-carrier derivative, 80% for the 1.2 GHz grade
# at 833 ps. Release 1.2's copy keeps its run (acceptance-fix1). The cases
# run longer than the released workload and are measured from a later
# superframe, because the backlog built by the first bursts settles slowly
# when the decoder only just keeps up.
ACCEPT_CASES   = tests/cases/acceptance
ACCEPT_DIR     = build/bench_n20/acceptance
ACCEPT_RELEASE = model/gen_cases.py of release 1.2 (eco/fix1.patch)
ACCEPT_LONG16  = --superframes 11 --first-mark 5
ACCEPT_LONG20  = --superframes 9 --first-mark 4

.PHONY: acceptance acceptance-cases acceptance-str_bank acceptance-fix1 acceptance-fix2 acceptance-grade acceptance-n20 \
        acceptance-bad-inputs

# $(call accept_cases,OUT,MODEL,GENERATOR,OPTIONS,CASES)
define accept_cases
python3 scripts/acceptance_cases.py --out $(1) --model $(2) --generator "$(3), by scripts/acceptance_cases.py (make acceptance-cases)" $(4) $(5)
endef

# The frozen block and release 1.2's copy share the 16-carrier cases at
# 1.056 GHz, from the frozen generator: fix1-source shows that release
# 1.2's generator writes the workload's records exactly as it does. The
# grade's and the derivative's come from release 1.2's generator.
define accept_all_cases
$(call accept_cases,$(1)/n16,model,model/gen_cases.py,$(ACCEPT_LONG16),ready_704=88 ready_696=87)
$(call accept_cases,$(1)/grade_1200,$(FIX1_SRC)/model,$(ACCEPT_RELEASE),$(ACCEPT_LONG16) --period 0.833,ready_800=100 ready_792=99)
$(call accept_cases,$(1)/n20,$(FIX1_SRC)/model,$(ACCEPT_RELEASE) at 20 carriers,$(ACCEPT_LONG20) --carriers 20,ready_704=88 ready_696=87)
$(call accept_cases,$(1)/check,model,model/gen_cases.py,,ready_560=70)
endef

acceptance-cases: $(FIX1_SRC)/design.json
	$(call accept_all_cases,$(ACCEPT_CASES))

# Every case written again must equal the committed one.
$(ACCEPT_DIR)/cases.ok: $(FIX1_SRC)/design.json scripts/acceptance_cases.py model/gen_cases.py model/str_model.py \
                        $(shell find $(ACCEPT_CASES) -type f 2>/dev/null)
	rm -rf $(ACCEPT_DIR)/cases
	@mkdir -p $(ACCEPT_DIR)
	$(call accept_all_cases,$(ACCEPT_DIR)/cases) > $(ACCEPT_DIR)/cases.log
	diff -r $(ACCEPT_CASES) $(ACCEPT_DIR)/cases > $(ACCEPT_DIR)/cases.diff \
	  || { echo "acceptance: FAIL, regenerated cases differ from $(ACCEPT_CASES)"; head -20 $(ACCEPT_DIR)/cases.diff; exit 1; }
	touch $@

# BENCHES
# The frozen bench on the frozen RTL, release 1.2's bench on its RTL, the
# bench of the copy with eco/fix2.patch on its RTL, which the 1.056 GHz block
# with the missing-beat rule and the grade share, and the same bench with
# the derivative's top and carrier count.
ACCEPT_FROZEN_BIN = $(ACCEPT_DIR)/str_bank/Vstr_bank_tb
ACCEPT_FIX1_BIN   = $(ACCEPT_DIR)/fix1/Vstr_bank_tb
ACCEPT_FIX2_BIN   = $(ACCEPT_DIR)/fix2/Vstr_bank_tb

$(ACCEPT_FROZEN_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(N20_THREADS) --top-module str_bank_tb \
	  -Mdir $(@D)/obj -o ../Vstr_bank_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(ACCEPT_FIX1_BIN): $(FIX1_SRC)/design.json $(BENCH_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(N20_THREADS) --top-module str_bank_tb \
	  -Mdir $(@D)/obj -o ../Vstr_bank_tb \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(FIX1_SRC)/design.json'))['files']))") \
	  $(BENCH_MODELS) $(FIX1_SRC)/tb/str_bank_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(ACCEPT_FIX2_BIN): $(FIX2_SRC)/design.json $(BENCH_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(N20_THREADS) --top-module str_bank_tb \
	  -Mdir $(@D)/obj -o ../Vstr_bank_tb \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(FIX2_SRC)/design.json'))['files']))") \
	  $(BENCH_MODELS) $(FIX2_SRC)/tb/str_bank_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# RUNS
acceptance-str_bank: $(ACCEPT_DIR)/cases.ok $(ACCEPT_FROZEN_BIN)
	python3 scripts/check_acceptance.py --binary $(ACCEPT_FROZEN_BIN) --frozen-bench --period 0.947 \
	  --log-dir $(ACCEPT_DIR)/str_bank --at $(ACCEPT_CASES)/n16/ready_704 --below $(ACCEPT_CASES)/n16/ready_696

acceptance-fix1: $(ACCEPT_DIR)/cases.ok $(ACCEPT_FIX1_BIN)
	python3 scripts/check_acceptance.py --binary $(ACCEPT_FIX1_BIN) --period 0.947 \
	  --log-dir $(ACCEPT_DIR)/fix1/runs --at $(ACCEPT_CASES)/n16/ready_704 --below $(ACCEPT_CASES)/n16/ready_696

acceptance-fix2: $(ACCEPT_DIR)/cases.ok $(ACCEPT_FIX2_BIN)
	python3 scripts/check_acceptance.py --binary $(ACCEPT_FIX2_BIN) --period 0.947 \
	  --log-dir $(ACCEPT_DIR)/fix2/runs --at $(ACCEPT_CASES)/n16/ready_704 --below $(ACCEPT_CASES)/n16/ready_696

acceptance-grade: $(ACCEPT_DIR)/cases.ok $(ACCEPT_FIX2_BIN)
	python3 scripts/check_acceptance.py --binary $(ACCEPT_FIX2_BIN) --period 0.833 \
	  --log-dir $(ACCEPT_DIR)/grade_1200 --at $(ACCEPT_CASES)/grade_1200/ready_800 \
	  --below $(ACCEPT_CASES)/grade_1200/ready_792

acceptance-n20: $(ACCEPT_DIR)/cases.ok $(N20_BENCH_BIN)
	python3 scripts/check_acceptance.py --binary $(N20_BENCH_BIN) --period 0.947 \
	  --log-dir $(ACCEPT_DIR)/n20 --at $(ACCEPT_CASES)/n20/ready_704 --below $(ACCEPT_CASES)/n20/ready_696

acceptance:
	@failed=0; \
	for target in acceptance-str_bank acceptance-fix2 acceptance-grade acceptance-n20; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of 4 configurations failed the output acceptance runs"; \
	[ $$failed -eq 0 ]

# BAD INPUTS
# The check must fail on the frozen bench when the run below the acceptance
# is held to 0.5, and on a decoder that accepts 56% of cycles.
acceptance-bad-inputs: $(ACCEPT_DIR)/cases.ok $(ACCEPT_FROZEN_BIN)
	@failed=0; \
	for case in n16/ready_696 check/ready_560; do \
	  if python3 scripts/check_acceptance.py --binary $(ACCEPT_FROZEN_BIN) --frozen-bench --period 0.947 \
	    --log-dir $(ACCEPT_DIR)/bad --at $(ACCEPT_CASES)/$$case; then \
	    echo "acceptance-bad-inputs: $$case passed, it must fail"; failed=$$((failed + 1)); \
	  else echo "acceptance-bad-inputs: $$case fails, as it must"; fi; \
	done; \
	[ $$failed -eq 0 ]
