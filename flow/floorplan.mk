# outline, pins and macros from flow/floorplan.py
include $(FLOW_GENERATED)/geometry.mk
export FOOTPRINT_TCL = $(FLOW_GENERATED)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_GENERATED)/macros.tcl

# taps and power grid
export TAPCELL_TCL = $(CURDIR)/flow/tapcell.tcl
export PDN_TCL = $(CURDIR)/flow/pdn.tcl

# scan flops in place of plain ones, before the grid
export SCAN_REPLACE_TCL = $(CURDIR)/flow/scan_replace.tcl
export POST_FLOORPLAN_TCL = $(CURDIR)/flow/post_floorplan.tcl
export PORT_REGISTERS_TCL = $(FLOW_GENERATED)/port_registers.tcl
