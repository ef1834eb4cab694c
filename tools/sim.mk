# SIMULATOR RUNS
# The same runs as tb/bench.mk, in the four-state simulator.
ifndef BENCH_MK
include tb/bench.mk
endif

POPPY         ?= poppy
POPPY_DIR     := build/bench/poppy
POPPY_SEED    ?= 1
POPPY_OPTIONS := --top str_bank_tb --seed $(POPPY_SEED) --threads $(BENCH_THREADS) \
                 --build-threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache

.PHONY: bench-poppy $(addprefix bench-poppy-,$(BENCH_RUNS))

$(POPPY_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP) design.json
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP) > $@

# The simulator exits 1 on $error or a failed assertion; the last line must still be BENCH PASS.
$(addprefix bench-poppy-,$(BENCH_RUNS)): bench-poppy-%: $(POPPY_DIR)/files.f
	@start=$$(date +%s.%N); \
	$(POPPY) sim -f $(POPPY_DIR)/files.f $(POPPY_OPTIONS) +test=$* +period_ns=$(BENCH_PERIOD) \
	  > $(POPPY_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(tail -1 $(POPPY_DIR)/$*.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-13s %s %6.2f s  %s\n' $* $$verdict $$seconds "$$(grep '^FIGURE' $(POPPY_DIR)/$*.log | tr '\n' ' ')"; \
	[ $$verdict = PASS ]

bench-poppy: $(POPPY_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-poppy-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed in the simulator, logs in $(POPPY_DIR)"; \
	[ $$failed -eq 0 ]
