source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHECKS_DB) $::env(ROUTE_CHECKS_SDC)

# the first flop moves 1 nm east, off its site
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
    puts "edit: [$inst getName] moved 1 nm east"
    break
  }
}

source [file join [file dirname [info script]] .. .. .. .. flow route_checks.tcl]
