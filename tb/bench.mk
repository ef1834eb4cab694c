# TESTBENCH RUNS
ifndef BENCH_MK
BENCH_MK      := tb/bench.mk
BENCH_DIR     := build/bench
BENCH_RUNS    := workload single_burst config_plan consecutive aligned backpressure \
                 core_reset dec_reset long_drift boundary dense_walk estimate_queue
BENCH_PERIOD  := 0.947
BENCH_THREADS := 4
BENCH_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS  := tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x34.v tb/macros/fakeregfile_64x64.v \
                 tb/cells/ICGx1_ASAP7_75t_L.v
BENCH_TOP     := tb/str_bank_tb.sv
BENCH_BIN     := $(BENCH_DIR)/Vstr_bank_tb

.PHONY: cases bench bench-build $(addprefix bench-,$(BENCH_RUNS))

# The generator writes every run's vectors and expected records from the reference model.
cases:
	python3 model/str_model.py --check
	python3 model/gen_cases.py --out tests/cases

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal -j $(BENCH_THREADS) --top-module str_bank_tb \
	  -Mdir $(BENCH_DIR)/obj -o ../Vstr_bank_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# A run passes when its last line, Verilator's own closing lines aside, is BENCH PASS.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $(BENCH_DIR)/$*.log; then \
	  verdict=PASS; else verdict=FAIL; fi; \
	printf '%-13s %s %6.2f s  %s\n' $* $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$*.log | tr '\n' ' ')"; \
	[ $$verdict = PASS ]

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed, logs in $(BENCH_DIR)"; \
	[ $$failed -eq 0 ]

endif
