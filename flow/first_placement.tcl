# The pins are fixed with the floorplan, so the flow skips its placement
# without pins; the scan chains are stitched by location, so one runs here.
global_placement -density $::env(PLACE_DENSITY)
source $::env(SCAN_STITCH_TCL)
