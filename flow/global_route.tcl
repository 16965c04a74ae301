# options of the layout tool, kept with the tool's own files
if {[info exists ::env(STAGE_TOOL_TCL)]} {
  source $::env(STAGE_TOOL_TCL)
}

source $::env(ROUTE_CONSTRAINTS_TCL)

# Clock nets above the leaf buffers stay on M5 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)
source $::env(CLOCK_TRUNK_NETS_TCL)
