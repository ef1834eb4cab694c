# 20-CARRIER DERIVATIVE: SOURCES, CASES AND BENCH
# The copy with eco/fix2.patch (eco/fix2_source.mk) under the top str_bank_n20, with
# the derivative's own cases in tests/cases/n20. The bench is the copy's,
# given the top and carrier count as defines.
N20_DIR        ?= build/n20
N20_SOURCE      = $(N20_DIR)/design.json
N20_STAGE       = $(N20_DIR)/function-source
N20_CASES       = tests/cases/n20
N20_BENCH_DIR   = build/bench_n20
N20_DEFINES     = STR_TOP=str_bank_n20 NUM_CARRIERS=20
N20_RUNS        = workload single_burst consecutive,missing_beat_later,no_estimate_entries,empty_burst_next aligned,config_plan backpressure \
                  core_reset,uw_threshold,params_mid_burst long_drift,missing_beat_start boundary,missing_beat_edges \
                  dense_walk,high_tags,missing_beat,missing_beat_traffic dec_reset,missing_beat_ring \
                  estimate_queue,overrun_next,missing_beat_latency,missing_beat_next plan_lead,burst_lengths
N20_INPUTS      = rtl/str_bank_n20.sv scripts/n20_cases.py scripts/latency_cases.py tb/n20.mk $(N20_CASES)
N20_THREADS     = 4

.PHONY: n20-source n20-inputs n20-cases n20-bench n20-bench-build n20-bad-inputs n20-netlist-bench n20-latency

# INPUTS
# Checksums of the inputs, rewritten only when one of them changes, so the
# source is remade on a change of content and never on a date alone.
$(N20_STAGE)/inputs.sha256: n20-inputs
	@mkdir -p $(@D)
	@for path in $(N20_INPUTS); do [ -e $$path ] || { echo "n20-source: missing $$path"; exit 1; }; done
	@list=$@.files.$$$$; sums=$@.new.$$$$; \
	find $(N20_INPUTS) -type f ! -name '*.pyc' | LC_ALL=C sort > $$list && xargs sha256sum < $$list > $$sums; \
	status=$$?; rm -f $$list; [ $$status -eq 0 ] || { rm -f $$sums; exit 1; }; \
	cmp -s $$sums $@ && rm $$sums || mv $$sums $@

n20-inputs:

# SOURCE
# Release 3.3's generator writes every case again at 20 carriers, and each
# must equal the committed one. design.json then names release 3.3's RTL
# with the derivative's top last, the copy's bench with the defines, and the
# derivative's runs.
$(N20_SOURCE): $(FIX2_SRC)/design.json $(N20_STAGE)/inputs.sha256
	rm -rf $(N20_STAGE)/cases
	python3 scripts/n20_cases.py --model $(FIX2_SRC)/model --out $(N20_STAGE)/cases > $(N20_STAGE)/cases.log 2>&1 \
	  || { tail -5 $(N20_STAGE)/cases.log; exit 1; }
	python3 scripts/latency_cases.py --model $(FIX2_SRC)/model --carriers 20 --out $(N20_STAGE)/cases/check_latency \
	  >> $(N20_STAGE)/cases.log 2>&1 || { tail -5 $(N20_STAGE)/cases.log; exit 1; }
	@diff -r $(N20_CASES) $(N20_STAGE)/cases > $(N20_STAGE)/cases.diff \
	  && echo "n20-source: $$(ls $(N20_STAGE)/cases | wc -l) case folders equal to the committed ones" \
	  || { echo "n20-source: FAIL, regenerated cases differ from $(N20_CASES)"; head -20 $(N20_STAGE)/cases.diff; exit 1; }
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design['top'] = 'str_bank_n20'; \
	  design['files'] = design['files'] + ['rtl/str_bank_n20.sv']; \
	  bench = design['bench']; \
	  bench['defines'] = sys.argv[3].split(); \
	  bench['data'] = ['$(N20_CASES)']; \
	  bench['plusargs'] = {'test=' + run: '+test=%s +cases=$(N20_CASES)' % run for run in sys.argv[4].split()}; \
	  design['flow'] = {'config': 'flow/config_n20.mk', 'sdc': ['constraints/func.sdc']}; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(FIX2_SRC)/design.json $@ '$(N20_DEFINES)' '$(N20_RUNS)'
	@echo "$@: top str_bank_n20, $(words $(N20_RUNS)) bench runs on $(N20_CASES)"

n20-source: $(N20_SOURCE)

# The committed cases of the derivative, from release 3.3's generator.
n20-cases: $(FIX2_SRC)/design.json
	python3 scripts/n20_cases.py --model $(FIX2_SRC)/model --out $(N20_CASES)
	python3 scripts/latency_cases.py --model $(FIX2_SRC)/model --carriers 20 --out $(N20_CASES)/check_latency

# BENCH ON RTL
N20_BENCH_BIN = $(N20_BENCH_DIR)/rtl/Vstr_bank_tb
n20_files     = $$(python3 -c "import json; print(' '.join(json.load(open('$(N20_SOURCE)'))['files']))")

n20-bench-build: $(N20_BENCH_BIN)

$(N20_BENCH_BIN): $(N20_SOURCE) $(BENCH_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(N20_THREADS) --top-module str_bank_tb \
	  $(addprefix -D,$(N20_DEFINES)) -Mdir $(@D)/obj -o ../Vstr_bank_tb \
	  $(n20_files) $(BENCH_MODELS) $(FIX2_SRC)/tb/str_bank_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# Each run as sign-off runs it, with the core period last. A run passes on
# BENCH PASS as its last line, Verilator's closing lines aside.
n20-bench: $(N20_BENCH_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(N20_RUNS); do \
	  log=$(N20_BENCH_DIR)/rtl/$$(echo $$run | tr , _).log; \
	  start=$$(date +%s.%N); \
	  $(N20_BENCH_BIN) +test=$$run +cases=$(N20_CASES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-40s %s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$failed of $(words $(N20_RUNS)) runs failed in $$(echo "$$(date +%s.%N) - $$total_start" | bc | cut -c1-5) s, logs in $(N20_BENCH_DIR)/rtl"; \
	[ $$failed -eq 0 ]

# BAD INPUTS
# The derivative's bench must fail on a released 16-carrier case, whose
# rounds end eight beats early at 20 carriers, on plan_lead with the records
# of a switch point 32 counted beats before the wrap, and on the cases that
# a model with one of the faults of scripts/n20_cases.py writes. With the
# run's own check kept, the generator must refuse each faulty case.
N20_BAD_DIR = $(N20_BENCH_DIR)/bad
N20_FAULTS  = alias-samples count-config early-switch

n20-bad-inputs: $(N20_BENCH_BIN)
	@mkdir -p $(N20_BAD_DIR)
	python3 scripts/n20_cases.py --model $(FIX2_SRC)/model --out $(N20_BAD_DIR) --lead-beats 32 > $(N20_BAD_DIR)/cases.log
	@for fault in $(N20_FAULTS); do \
	  python3 scripts/n20_cases.py --model $(FIX2_SRC)/model --out $(N20_BAD_DIR) --fault $$fault >> $(N20_BAD_DIR)/cases.log \
	    || { echo "n20-bad-inputs: the case of $$fault was not written"; exit 1; }; \
	done
	@failed=0; \
	for fault in $(N20_FAULTS); do \
	  if python3 scripts/n20_cases.py --model $(FIX2_SRC)/model --out $(N20_BAD_DIR)/checked --fault $$fault --checked \
	    > $(N20_BAD_DIR)/checked_$$fault.log 2>&1; then \
	    echo "generator with $$fault: passes, but must fail"; failed=$$((failed + 1)); \
	  else echo "generator with $$fault: fails as it must, $$(tail -1 $(N20_BAD_DIR)/checked_$$fault.log | cut -c1-100)"; fi; \
	done; \
	for run in tests/cases:aligned $(N20_BAD_DIR):plan_lead_32 $(N20_BAD_DIR):high_tags_alias_samples \
	  $(N20_BAD_DIR):high_tags_count_config $(N20_BAD_DIR):config_plan_early_switch; do \
	  root=$${run%%:*}; test=$${run##*:}; log=$(N20_BAD_DIR)/$$test.log; \
	  $(N20_BENCH_BIN) +test=$$test +cases=$$root +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "$$root/$$test: passes, but must fail"; failed=$$((failed + 1)); \
	  else echo "$$root/$$test: fails as it must, $$(grep 'check failures' $$log | tail -1)"; fi; \
	done; \
	[ $$failed -eq 0 ]

# BENCH ON A NETLIST
# The netlist has no parameter, so the defines come in a file of their own
# ahead of the bench. NETLIST from the command line, else the derivative's
# synthesized netlist, and N20_NETLIST_RUNS may name fewer runs.
N20_NETLIST      = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(N20_DIR)/flow/synth/str_bank_n20.v)
N20_NETLIST_RUNS = $(N20_RUNS)
N20_GATES        = $(N20_BENCH_DIR)/netlist/$(basename $(notdir $(N20_NETLIST)))
N20_DEFINES_FILE = $(N20_BENCH_DIR)/netlist/defines.svh

n20-netlist-bench: n20-source
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECK_CELL_MODELS)
	@mkdir -p $(dir $(N20_DEFINES_FILE))
	@printf '`define %s %s\n' $(subst =, ,$(N20_DEFINES)) > $(N20_DEFINES_FILE)
	$(call run_netlist_bench,$(N20_GATES),$(N20_NETLIST),$(N20_DEFINES_FILE) $(FIX2_SRC)/tb/str_bank_tb.sv,$(N20_CASES),$(N20_NETLIST_RUNS))

# LATENCY AT 20 CARRIERS
# The probe bench on the derivative's RTL, on single_burst (carrier 18)
# and on the case where the first record waits behind nineteen others,
# which must fail.
N20_LATENCY_BIN = $(N20_BENCH_DIR)/latency/Vstr_latency_tb

$(N20_LATENCY_BIN): $(N20_SOURCE) $(CHECK_RTL_MODELS) tests/latency/str_latency_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(N20_THREADS) --top-module str_latency_tb \
	  $(addprefix -D,$(N20_DEFINES)) -Mdir $(@D)/obj -o ../Vstr_latency_tb \
	  $(n20_files) $(CHECK_RTL_MODELS) tests/latency/str_latency_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

n20-latency: $(N20_LATENCY_BIN)
	python3 scripts/check_latency.py --binary $(N20_LATENCY_BIN) --case $(N20_CASES)/single_burst \
	  --log $(N20_BENCH_DIR)/latency/single_burst.log
	@if python3 scripts/check_latency.py --binary $(N20_LATENCY_BIN) --case $(N20_CASES)/check_latency/waiting \
	  --log $(N20_BENCH_DIR)/latency/waiting.log > $(N20_BENCH_DIR)/latency/waiting.out; then \
	  cat $(N20_BENCH_DIR)/latency/waiting.out; echo "n20-latency: FAIL, the waiting case passed"; exit 1; \
	else grep -E 'FIGURE|latency check' $(N20_BENCH_DIR)/latency/waiting.out; \
	  echo "n20-latency: the waiting case fails, as it must"; fi

include tb/acceptance.mk
