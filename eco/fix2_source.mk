# MISSING-BEAT SOURCES
# Release 1.2's patched copy with eco/fix2.patch applied on top, in
# build/fix2/src. str_bank_fix2, the 1.2 GHz grade and the 20-carrier
# derivative are built from it.
FIX2_SRC     = build/fix2/src
FIX2_STAGE   = build/fix2/function-source
FIX2_PATCH   = eco/fix2.patch
FIX2_NEW    ?= missing_beat missing_beat_traffic missing_beat_latency missing_beat_next missing_beat_edges \
               missing_beat_ring missing_beat_start missing_beat_later no_estimate_entries empty_burst_next
# Sign-off takes twelve bench runs at most, and release 1.2's copy has
# twelve, so each new case joins a run as RUN:CASE.
FIX2_JOIN   ?= dense_walk:missing_beat,missing_beat_traffic estimate_queue:missing_beat_latency,missing_beat_next \
               boundary:missing_beat_edges dec_reset:missing_beat_ring long_drift:missing_beat_start \
               consecutive:missing_beat_later,no_estimate_entries,empty_burst_next
FIX2_RUNS    = $(FIX1_RUNS) $(FIX2_NEW)
FIX2_INPUTS  = $(FIX1_SRC) $(FIX2_PATCH) eco/fix2_source.mk $(addprefix tests/cases/,$(FIX2_NEW))
FIX2_RTL     = $(addprefix $(FIX2_SRC)/,$(RTL))
FIX2_THREADS = 4

$(FIX2_RTL): $(FIX2_SRC)/design.json

.PHONY: fix2-source fix2-inputs fix2-cases fix2-bench

# The bench runs of release 1.2's copy, as its design.json names them.
FIX1_BENCH_RUNS = $(shell python3 -c "import json; \
  print(' '.join(key[5:] for key in json.load(open('$(FIX1_SRC)/design.json'))['bench']['plusargs']))" 2>/dev/null)

# $(call fix2_copy,FOLDER): release 1.2's copy with the patch applied.
define fix2_copy
rm -rf $(1)
mkdir -p $(1)
cp -r $(FIX1_SRC)/. $(1)/
rm -rf $(1)/model/__pycache__
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $(FIX2_PATCH)
endef

# INPUTS
# Checksums of release 1.2's copy and of the fix, so that the copy is made
# again on a change of content and never on a date alone.
$(FIX2_STAGE)/inputs.sha256: fix2-inputs $(FIX1_SRC)/design.json
	@mkdir -p $(@D)
	@for path in $(FIX2_INPUTS); do [ -e $$path ] || { echo "fix2-source: missing $$path"; exit 1; }; done
	@list=$@.files.$$$$; sums=$@.new.$$$$; \
	find $(FIX2_INPUTS) -type f ! -name '*.pyc' | LC_ALL=C sort > $$list && xargs sha256sum < $$list > $$sums; \
	status=$$?; rm -f $$list; [ $$status -eq 0 ] || { rm -f $$sums; exit 1; }; \
	cmp -s $$sums $@ && rm $$sums || mv $$sums $@

fix2-inputs:

# PATCHED COPY
# The copy's generator writes the new cases again, and each must equal the
# committed one. design.json then names the copy's files and adds the new
# cases to the bench runs.
$(FIX2_SRC)/design.json: $(FIX2_STAGE)/inputs.sha256
	$(call fix2_copy,$(FIX2_STAGE)/src)
	python3 $(FIX2_STAGE)/src/model/str_model.py --check > $(FIX2_STAGE)/model.log
	python3 $(FIX2_STAGE)/src/model/gen_cases.py --out $(FIX2_STAGE)/src/tests/cases $(FIX2_NEW) \
	  > $(FIX2_STAGE)/cases.log 2>&1 || { tail -5 $(FIX2_STAGE)/cases.log; exit 1; }
	@for run in $(FIX2_NEW); do \
	  diff -r tests/cases/$$run $(FIX2_STAGE)/src/tests/cases/$$run > /dev/null \
	    || { echo "fix2-source: FAIL, $$run differs from tests/cases/$$run"; exit 1; }; \
	done
	python3 -c "import json, sys; \
	  text = open(sys.argv[1]).read().replace('$(FIX1_SRC)/', '$(FIX2_SRC)/'); \
	  design = json.loads(text); \
	  joins = dict(item.split(':') for item in sys.argv[3].split()); \
	  runs = [key[5:] for key in design['bench']['plusargs']]; \
	  missing = [run for run in joins if run not in runs]; \
	  runs = [run + ',' + joins[run] if run in joins else run for run in runs]; \
	  design['bench']['plusargs'] = {'test=' + run: '+test=%s +cases=$(FIX2_SRC)/tests/cases' % run for run in runs}; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2); \
	  sys.exit('fix2-source: no run %s to join' % ', '.join(missing) if missing else 0)" \
	  $(FIX2_STAGE)/src/design.json $(FIX2_STAGE)/design.json '$(FIX2_JOIN)'
	mv $(FIX2_STAGE)/design.json $(FIX2_STAGE)/src/design.json
	$(call keep_dates,$(FIX2_STAGE)/src,$(FIX2_SRC))
	rm -rf $(FIX2_SRC)
	mv $(FIX2_STAGE)/src $(FIX2_SRC)
	@echo "$@: release 1.2's copy with $(FIX2_PATCH), $(words $(FIX2_NEW)) new bench runs"

fix2-source: $(FIX2_SRC)/design.json

# The committed cases of release 3.3 at 16 carriers, by the copy's generator.
fix2-cases: $(FIX1_SRC)/design.json
	python3 $(FIX1_SRC)/model/gen_cases.py --out tests/cases $(FIX2_NEW)

# BENCH ON RTL
FIX2_BENCH_DIR = build/fix2/bench
FIX2_BENCH_BIN = $(FIX2_BENCH_DIR)/Vstr_bank_tb

$(FIX2_BENCH_BIN): $(FIX2_SRC)/design.json $(BENCH_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(FIX2_THREADS) --top-module str_bank_tb \
	  -Mdir $(@D)/obj -o ../Vstr_bank_tb $(FIX2_RTL) $(BENCH_MODELS) $(FIX2_SRC)/tb/str_bank_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

fix2-bench: $(FIX2_BENCH_BIN)
	@runs=$$(python3 -c "import json; \
	  print(' '.join(key[5:] for key in json.load(open('$(FIX2_SRC)/design.json'))['bench']['plusargs']))"); \
	[ -n "$$runs" ] || { echo "fix2-bench: no run in $(FIX2_SRC)/design.json"; exit 1; }; \
	failed=0; total=0; \
	for run in $$runs; do \
	  total=$$((total + 1)); \
	  log=$(FIX2_BENCH_DIR)/$$(echo $$run | tr , _).log; \
	  $(FIX2_BENCH_BIN) +test=$$run +cases=$(FIX2_SRC)/tests/cases +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-40s %s  %s\n' $$run $$verdict "$$(grep 'check failures' $$log | tail -1)"; \
	done; \
	echo "$$failed of $$total runs failed, logs in $(FIX2_BENCH_DIR)"; \
	[ $$failed -eq 0 ]
