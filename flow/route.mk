# global routing
export PRE_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/global_route.tcl
export ROUTE_CONSTRAINTS_TCL = $(CURDIR)/flow/route_constraints.tcl

# antennas: the kit has no antenna rules, so both repairs find nothing to do
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
