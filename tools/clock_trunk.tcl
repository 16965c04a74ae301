# laypnr keeps the clock trunk nets on their layers in detailed routing too
set_net_routing -layers M5-$::env(MAX_ROUTING_LAYER) [lmap net $::clock_trunk {$net getName}]

# Each trunk net also gets a greatest length from the span of its pins, so
# that laypnr's routers take the trunk first and lead no other net's way
# round it. The tree is balanced on wires about as long as its pins' span: on
# route-8 one branch of the framer's gated tree, 93 um across, was led 214 um
# round the crowded corridor, and its 40 ps of wire delay and 122 ps of slew
# made a sample port register late against the mean arrival.
source [file join [file dirname [info script]] net_length.tcl]
set bounded [::bound_net_length $::clock_trunk 1.5 10.0]
puts "clock trunk: $bounded nets bounded to 1.5 times their pins' span and 10 um"
