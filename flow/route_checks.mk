# checks of the routed layout, read by the flow gate
ROUTE_CHECKS_DB ?= 5_route.odb
ROUTE_CHECKS_SDC ?= 5_route.sdc
ROUTE_CHECKS_REPORT = $(BUILD)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)/route_checks.json
ROUTE_CHECKS_RUN = $(FLOW) run ROUTE_CHECKS_DB=$(ROUTE_CHECKS_DB) ROUTE_CHECKS_SDC=$(ROUTE_CHECKS_SDC)

.PHONY: route-checks flow-gate route-checks-cases

route-checks: $(KEYS)/eco.done
	$(ROUTE_CHECKS_RUN) RUN_SCRIPT=$(CURDIR)/flow/route_checks.tcl RUN_LOG_NAME_STEM=5_5_route_checks \
		ROUTE_CHECKS_JSON=$(CURDIR)/$(ROUTE_CHECKS_REPORT)

flow-gate: route-checks
	$(PYTHON) scripts/flow_gate.py --metrics $(BUILD)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT) --pending signoff/pending \
		--last-stage 5_2_route --layout-checks $(ROUTE_CHECKS_REPORT)

# The cases edit the routed layout in memory, or read constraints with a
# fault, and the case runner then holds each report and the gate to the fault.
# A case whose run fails leaves no report, which the runner fails on.
ROUTE_CASES = tests/cases/flow_gate/layout
ROUTE_CASES_WORK ?= build/checks/route_checks
ROUTE_CASES_EDITS = macro_off_grid macro_overlap macro_outside_core cell_off_site supply_unconnected net_unrouted
ROUTE_CASES_SDC = unmatched unconstrained

route-checks-cases:
	rm -rf $(ROUTE_CASES_WORK)
	mkdir -p $(ROUTE_CASES_WORK)
	for name in $(ROUTE_CASES_EDITS); do \
		$(ROUTE_CHECKS_RUN) RUN_SCRIPT=$(CURDIR)/$(ROUTE_CASES)/$$name.tcl RUN_LOG_NAME_STEM=route_checks_$$name \
			ROUTE_CHECKS_JSON=$(CURDIR)/$(ROUTE_CASES_WORK)/$$name.json > $(ROUTE_CASES_WORK)/$$name.log 2>&1 \
			|| echo "$$name: the layout run failed"; \
	done
	for name in $(ROUTE_CASES_SDC); do \
		$(ROUTE_CHECKS_RUN) RUN_SCRIPT=$(CURDIR)/flow/route_checks.tcl RUN_LOG_NAME_STEM=route_checks_$$name \
			FLOW_SDC=$(CURDIR)/$(ROUTE_CASES)/$$name.sdc \
			ROUTE_CHECKS_JSON=$(CURDIR)/$(ROUTE_CASES_WORK)/$$name.json > $(ROUTE_CASES_WORK)/$$name.log 2>&1 \
			|| echo "$$name: the layout run failed"; \
	done
	$(ROUTE_CHECKS_RUN) RUN_SCRIPT=$(CURDIR)/flow/route_checks.tcl RUN_LOG_NAME_STEM=route_checks_metrics_missing \
		ROUTE_CHECKS_METRICS=$(CURDIR)/$(ROUTE_CASES_WORK)/absent.json \
		ROUTE_CHECKS_JSON=$(CURDIR)/$(ROUTE_CASES_WORK)/metrics_missing.json > $(ROUTE_CASES_WORK)/metrics_missing.log 2>&1 \
		|| echo "metrics_missing: the layout run failed"
	$(PYTHON) tests/checks/flow_gate_cases.py --layout-results $(ROUTE_CASES_WORK) --work $(ROUTE_CASES_WORK)/gate
