source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# worst setup at the slow corner and hold at the fast one through each pin
# that the patch of R7-1 moves or loads
set channel [open $::env(PATCH_PATHS) w]
foreach pin $::env(PATCH_PINS) {
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    error "patch paths: no pin $pin"
  }
  foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -through $found -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel [format "%-40s %s no path" $pin $kind]
      continue
    }
    set path [lindex $paths 0]
    puts $channel [format "%-40s %s %8.1f ps  %s -> %s" $pin $kind [expr {[$path slack] * 1e12}] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
close $channel
