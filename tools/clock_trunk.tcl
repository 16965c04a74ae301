# laypnr keeps the clock trunk nets on their layers in detailed routing too
set_net_routing -layers M5-$::env(MAX_ROUTING_LAYER) [lmap net $::clock_trunk {$net getName}]
