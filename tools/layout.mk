# settings of the clock tree, routing and final stages that only laypnr reads
STAGE_TOOL_SETTINGS = STAGE_TOOL_TCL=$(CURDIR)/tools/layout_options.tcl
STAGE_TOOL_INPUTS = tools/layout.mk tools/layout_options.tcl
