# Setup is repaired on the global placement, before it is legalized, so that
# the placed figures show what the netlist and floorplan reach. Hold waits
# for the clock tree.
repair_timing_helper -setup
