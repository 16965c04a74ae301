source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHECKS_DB) $::env(ROUTE_CHECKS_SDC)

# the first flop loses its VDD connection
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "edit: [$inst getName]/VDD disconnected"
    break
  }
}

source [file join [file dirname [info script]] .. .. .. .. flow route_checks.tcl]
