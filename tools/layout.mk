# settings of the clock tree, routing and final stages that only laypnr reads
STAGE_TOOL_SETTINGS = STAGE_TOOL_TCL=$(CURDIR)/tools/layout_options.tcl CLOCK_TRUNK_TCL=$(CURDIR)/tools/clock_trunk.tcl \
	NET_LENGTH_TCL=$(CURDIR)/tools/net_length.tcl \
	ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl ECO_SETUP_MARGIN=5
STAGE_TOOL_INPUTS = tools/layout.mk tools/layout_options.tcl tools/clock_trunk.tcl tools/net_length.tcl tools/eco_repair.tcl
