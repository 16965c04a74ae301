export PLACE_DENSITY = 0.60

# chains stitched by location after a first placement
export SCAN_STITCH_TCL = $(CURDIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CURDIR)/flow/first_placement.tcl
