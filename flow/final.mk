# final report
export PRE_FINAL_REPORT_TCL = $(CURDIR)/flow/final_report.tcl
