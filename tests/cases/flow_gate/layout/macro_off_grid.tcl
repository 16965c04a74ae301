source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHECKS_DB) $::env(ROUTE_CHECKS_SDC)

# the overlap store moves one site east, off the macro grid
set inst [[ord::get_db_block] findInst u_framer.u_overlap.u_macro]
set location [$inst getLocation]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
$inst setPlacementStatus $status

source [file join [file dirname [info script]] .. .. .. .. flow route_checks.tcl]
