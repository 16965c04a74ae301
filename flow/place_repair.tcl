# Setup is repaired on the global placement, before it is legalized, so that
# the placed figures show what the netlist and floorplan reach. Hold waits
# for the clock tree. Placement sizes cells and changes their threshold
# voltage but inserts no setup buffers, because route-10 kept
# 21,552 of them from placement, 13,585 of these only to add margin beyond
# the slack that sizing alone reached. Global routing buffers what its routes
# still need.
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,vt_swap"

# The move list does not keep the repair from buffering where sizing leaves
# a few picoseconds short (route-13: 5,364 to 9,656 setup buffers in six
# trials), so the setup buffers that it added are taken out again, with the
# inverters that only repeat a net (route-15: 4,009 of a lot of 8,308 were
# inverters, and 2,109 of these came out).
source [file join [file dirname [info script]] setup_repeaters.tcl]
remove_setup_repeaters place_repair
