# Setup is repaired on the global placement, before it is legalized, so that
# the placed figures show what the netlist and floorplan reach. Hold waits
# for the clock tree. Placement sizes cells and changes their threshold
# voltage but inserts no setup buffers, because route-10 kept
# 21,552 of them from placement, 13,585 of these only to add margin beyond
# the slack that sizing alone reached. Global routing buffers what its routes
# still need.
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,vt_swap"
