# laypnr keeps the clock trunk nets on their layers in detailed routing too
set_net_routing -layers M5-$::env(MAX_ROUTING_LAYER) [lmap net $::clock_trunk {$net getName}]

# Each trunk net also gets a greatest length from the span of its pins, so
# that laypnr's routers take the trunk first and lead no other net's way
# round it (the bounds of flow/net_span.tcl).
source [file join [file dirname [info script]] net_length.tcl]
puts "clock trunk: [::apply_net_length_bounds $::clock_trunk_bounds] nets bounded in length"
