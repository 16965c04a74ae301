# settings of the views stage that only laypnr reads
VIEW_TOOL_SETTINGS = VIEW_TOOL_TCL=$(CURDIR)/tools/timing_model.tcl
VIEW_TOOL_INPUTS = tools/views.mk tools/timing_model.tcl
