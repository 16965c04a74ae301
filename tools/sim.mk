BENCH_DIR ?= build/bench
BENCH_TOP ?= channelizer_tb
BENCH_RTL ?= rtl/channelizer_pkg.sv $(filter-out rtl/channelizer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES ?= $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tb/*.sv))
BENCH_RUNS ?= tb/runs.txt
BENCH_PERIOD_NS ?= 0.69
BENCH_JOBS ?= 4
BENCH_BINARY = $(BENCH_DIR)/verilator/$(BENCH_TOP)
BENCH_LOGS = $(BENCH_DIR)/logs
VERILATOR ?= verilator
POPPY ?= poppy

.PHONY: bench bench-build bench-sim bench-sim-fails

# bench in Verilator
$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
		$(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_BINARY)

# A run passes only when its own last line is BENCH PASS. Verilator's closing
# report lines start with "- " and are skipped.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_LOGS)
	@test -s $(BENCH_RUNS) || { echo "bench: no runs in $(BENCH_RUNS)"; exit 1; }
	@failed=0; total=0; \
	while IFS= read -r plusargs; do \
	  [ -n "$$plusargs" ] || continue; \
	  name=$$(printf '%s' "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_LOGS)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(abspath $(BENCH_BINARY)) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + elapsed )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-32s pass %6d ms\n' "$$name" $$elapsed; \
	  else \
	    printf '%-32s FAIL %6d ms (exit %d) %s\n' "$$name" $$elapsed $$status "$$log"; \
	    grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log; \
	    failed=$$(( failed + 1 )); \
	  fi; \
	done < $(BENCH_RUNS); \
	printf 'bench: %d ms in all, %d failed\n' $$total $$failed; \
	test $$failed -eq 0

# one run in the four-state simulator, e.g. make bench-sim BENCH_RUN="+test=short"
BENCH_RUN ?= +test=short
BENCH_SEED ?= 1

bench-sim:
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	$(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --timescale 1ns/1ps --top $(BENCH_TOP) \
		--seed $(BENCH_SEED) $(BENCH_RUN) +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_DIR)/poppy/run.log 2>&1; status=$$?; \
	tail -n 5 $(BENCH_DIR)/poppy/run.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(BENCH_DIR)/poppy/run.log)" = "BENCH PASS"

# one run that must fail, with BENCH_FAILURE among its lines: a run on a
# mutant of the RTL, e.g. make bench-sim-fails BENCH_RUN="+test=short"
# BENCH_FAILURE="SATURATIONS: register 0020 reads"
BENCH_FAILURE ?=

bench-sim-fails:
	@test -n '$(BENCH_FAILURE)' || { echo "bench-sim-fails: no BENCH_FAILURE given"; exit 1; }
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	$(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --timescale 1ns/1ps --top $(BENCH_TOP) \
		--seed $(BENCH_SEED) $(BENCH_RUN) +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_DIR)/poppy/run.log 2>&1; status=$$?; \
	tail -n 5 $(BENCH_DIR)/poppy/run.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/poppy/run.log)" = "BENCH PASS" ]; then \
	  echo "bench-sim-fails: the run passed"; exit 1; \
	fi; \
	grep -q -F -e '$(BENCH_FAILURE)' $(BENCH_DIR)/poppy/run.log || \
	  { echo "bench-sim-fails: the run failed (exit $$status) without '$(BENCH_FAILURE)'"; exit 1; }; \
	echo "bench-sim-fails: the run failed as it must (exit $$status)"
