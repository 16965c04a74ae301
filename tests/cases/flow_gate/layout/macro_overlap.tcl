source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHECKS_DB) $::env(ROUTE_CHECKS_SDC)

# buffer_a0 moves onto buffer_b0, one grid step apart
set block [ord::get_db_block]
set inst [$block findInst u_bank_crossbar.u_buffer_a0.u_macro]
set target [[$block findInst u_bank_crossbar.u_buffer_b0.u_macro] getLocation]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $target 0] + 432}] [lindex $target 1]
$inst setPlacementStatus $status

source [file join [file dirname [info script]] .. .. .. .. flow route_checks.tcl]
