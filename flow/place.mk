export PLACE_DENSITY = 0.60

# chains stitched by location after a first placement
export SCAN_STITCH_TCL = $(CURDIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CURDIR)/flow/first_placement.tcl

# constraints on the stitched netlist
export PRE_GLOBAL_PLACE_TCL = $(CURDIR)/flow/read_constraints.tcl
export PRE_RESIZE_TCL = $(CURDIR)/flow/place_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(CURDIR)/flow/read_constraints.tcl

# setup repair before legalization
export POST_RESIZE_TCL = $(CURDIR)/flow/place_repair.tcl

# The timing-driven placement times and weights nets but keeps none of its own
# buffers, which it chose for setup on a placement still far from legal. The
# repair after global placement buffers the final one.
export GPL_KEEP_OVERFLOW = 0
