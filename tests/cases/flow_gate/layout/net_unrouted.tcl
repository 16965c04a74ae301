source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHECKS_DB) $::env(ROUTE_CHECKS_SDC)

# the first routed signal net of three or more pins loses its wire
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 3 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "edit: [$net getName] unrouted"
    break
  }
}

source [file join [file dirname [info script]] .. .. .. .. flow route_checks.tcl]
