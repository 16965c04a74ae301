# The project's test command: make test

SIGNOFF ?= signoff
TEST_OUT ?= build/test
TEST_LAST_STAGE ?= 5_3_fillcell
TEST_METRICS = $(BUILD)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)

.PHONY: test test-model test-function test-eco-function test-saturation test-clock-layers-case test-clock-slew-cases test-layout test-early test-floorplan test-gate test-equivalence test-checks

test: test-model test-function test-eco-function test-saturation test-views-cases test-clock-layers-case test-clock-slew-cases test-layout
	@echo "test: 13 passed, 0 failed"

# reference model against floating point, and the bank mapping
test-model:
	$(PYTHON) model/check_model.py

# testbench, coverage and mutants on the RTL
test-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/function

# the ECO's patched testbench on its patched RTL
test-eco-function: eco-source
	$(SIGNOFF) run signoff/$(DESIGN)_trunk.toml --only design,bench --out $(TEST_OUT)/eco-function

# The saturating case (tests/cases/saturate) on the RTL and on the ECO's
# patched RTL, with the bench's own run of a case: it checks every output beat
# and the counters, SATURATIONS = 2 among them. The locked run list holds no
# saturating case, so this run is the project's own. It must then fail on the
# RTL with the mutant in tests/cases/mutants, which clears saturation_events
# outside reset, so that SATURATIONS reads 0.
SATURATION_RUN = +test=short +case=saturate
SATURATION_OUT = $(TEST_OUT)/saturation
SATURATION_MUTANT = tests/cases/mutants/saturation_events_reset.patch
SATURATION_MUTANT_RTL = $(SATURATION_OUT)/mutant/rtl

test-saturation: eco-source
	$(MAKE) --no-print-directory -f tools/sim.mk bench-sim BENCH_DIR=$(SATURATION_OUT)/rtl \
		BENCH_RUN='$(SATURATION_RUN)'
	$(MAKE) --no-print-directory -f tools/sim.mk bench-sim BENCH_DIR=$(SATURATION_OUT)/patched \
		BENCH_RUN='$(SATURATION_RUN)' \
		BENCH_SOURCES='$(ECO_RTL_SOURCES) $(sort $(wildcard $(ECO_SOURCE)/tb/models/*.sv)) $(sort $(wildcard $(ECO_SOURCE)/tb/*.sv))'
	rm -rf $(SATURATION_OUT)/mutant
	mkdir -p $(SATURATION_MUTANT_RTL)
	cp rtl/*.sv $(SATURATION_MUTANT_RTL)/
	patch -s -d $(SATURATION_OUT)/mutant -p1 < $(SATURATION_MUTANT)
	$(MAKE) --no-print-directory -f tools/sim.mk bench-sim-fails BENCH_DIR=$(SATURATION_OUT)/mutant \
		BENCH_RUN='$(SATURATION_RUN)' BENCH_FAILURE='SATURATIONS: register 0020 reads 00000000, expected 00000002' \
		BENCH_RTL='$(SATURATION_MUTANT_RTL)/$(DESIGN)_pkg.sv $(filter-out $(SATURATION_MUTANT_RTL)/$(DESIGN)_pkg.sv,$(addprefix $(SATURATION_MUTANT_RTL)/,$(notdir $(filter rtl/%.sv,$(RTL_SOURCES)))))'

# the flow at full size through detailed routing, then the checks on it
test-layout: route
	$(MAKE) --no-print-directory test-early test-floorplan test-gate test-gate-cases test-equivalence

test-early:
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def --out $(TEST_OUT)/early

test-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def \
		--settings flow/config.mk --set FLOW_GENERATED=$(FLOW_GENERATED) --chains $(RESULTS)/scan_chains.tsv

TEST_ROUTE_CHECKS = $(TEST_OUT)/route_checks.json

test-gate:
	@mkdir -p $(TEST_OUT)
	rm -f $(TEST_ROUTE_CHECKS)
	$(FLOW) run ROUTE_CHECKS_DB=5_3_fillcell.odb ROUTE_CHECKS_SDC=5_1_grt.sdc \
		RUN_SCRIPT=$(CURDIR)/flow/route_checks.tcl RUN_LOG_NAME_STEM=5_5_route_checks \
		ROUTE_CHECKS_JSON=$(CURDIR)/$(TEST_ROUTE_CHECKS) > $(TEST_OUT)/route_checks.log 2>&1 \
		|| { tail -20 $(TEST_OUT)/route_checks.log; exit 1; }
	$(PYTHON) scripts/flow_gate.py --metrics $(TEST_METRICS) --pending signoff/pending --last-stage 5_2_route \
		--layout-checks $(TEST_ROUTE_CHECKS)

# the gate on its bad inputs
test-gate-cases:
	$(PYTHON) tests/checks/flow_gate_cases.py

test-equivalence:
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-layout STAGE=$(TEST_LAST_STAGE)

# the project's own checks, each on its bad inputs
test-checks:
	$(PYTHON) tests/checks/run_bad_inputs.py --only floorplan

# the clock-layer check on its written bad input, a clock gate fed on M3
test-clock-layers-case:
	$(PYTHON) tests/checks/run_bad_inputs.py --only clock_gate_feed_on_low_layer --work $(TEST_OUT)/bad_inputs

# the clock-path slew check on its written bad input, a register clocked
# through 60 fF, and on the same constraints without the limit
test-clock-slew-cases:
	$(PYTHON) tests/checks/run_bad_inputs.py --only clock_slew --work $(TEST_OUT)/bad_inputs
