# options of the layout tool, kept with the tool's own files
if {[info exists ::env(STAGE_TOOL_TCL)]} {
  source $::env(STAGE_TOOL_TCL)
}

source $::env(ROUTE_CONSTRAINTS_TCL)

# Clock nets above the leaf buffers stay on M5 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)
source $::env(CLOCK_TRUNK_NETS_TCL)

# M6 is the only east-west layer over the memories, which have no pins on it,
# so it keeps a tenth of its tracks in reserve where the platform keeps a
# quarter. With a quarter, route-9 ended global routing with 2,136 tracks of
# overflow, 1,911 of them on M6 over the s columns and below the overlap
# store.
set_global_routing_layer_adjustment M6 0.10
