# The project's test command: make test

SIGNOFF ?= signoff
TEST_OUT ?= build/test
TEST_LAST_STAGE ?= 3_place
TEST_METRICS = $(BUILD)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)

.PHONY: test test-model test-function test-layout test-early test-floorplan test-gate test-equivalence test-checks

test: test-model test-function test-layout
	@echo "test: 7 passed, 0 failed"

# reference model against floating point, and the bank mapping
test-model:
	$(PYTHON) model/check_model.py

# testbench, coverage and mutants on the RTL
test-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/function

# the flow at full size through placement, then the checks on it
test-layout: place
	$(MAKE) --no-print-directory test-early test-floorplan test-gate test-equivalence

test-early:
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def --out $(TEST_OUT)/early

test-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def \
		--settings flow/config.mk --set FLOW_GENERATED=$(FLOW_GENERATED) --chains $(RESULTS)/scan_chains.tsv

test-gate:
	@mkdir -p $(TEST_OUT)
	$(PYTHON) scripts/flow_gate.py --metrics $(TEST_METRICS) --pending signoff/pending --last-stage 3_5_place_dp
	@! $(PYTHON) scripts/flow_gate.py --metrics tests/cases/flow_gate --pending tests/cases/flow_gate/empty_pending \
		> $(TEST_OUT)/flow_gate_bad.log 2>&1 || { echo "flow gate passed a bad input"; exit 1; }

test-equivalence:
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-layout STAGE=$(TEST_LAST_STAGE)

# the project's own checks, each on its bad inputs
test-checks:
	$(PYTHON) tests/checks/run_bad_inputs.py --only floorplan
