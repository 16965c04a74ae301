# global routing
export PRE_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/power_recovery.tcl
export ROUTE_CONSTRAINTS_TCL = $(CURDIR)/flow/route_constraints.tcl
export CLOCK_TRUNK_NETS_TCL = $(CURDIR)/flow/clock_trunk_nets.tcl
export NET_SPAN_TCL = $(CURDIR)/flow/net_span.tcl
export PRE_DETAIL_ROUTE_TCL = $(CURDIR)/flow/clock_trunk_nets.tcl

# the ECO routes again trunk nets that the clock-layer check lists
export CLOCK_LAYER_REPAIR_TCL = $(CURDIR)/flow/clock_layer_repair.tcl
export CLOCK_LAYERS_SCRIPT = $(CURDIR)/scripts/clock_layers.py
export CLOCK_LAYERS_PYTHON = python3

# antennas: the kit has no antenna rules, so both repairs find nothing to do
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Overflow that global routing leaves is handed to the detailed router, and
# the router's violation count then gates the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
