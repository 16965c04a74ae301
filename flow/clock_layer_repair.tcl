# Trunk wire that the router leads below M5 away from the pins, such as a
# change of M5 track through M4 (route-10 trial 3: 0.34 um beside a leaf
# buffer), is routed again: the nets that scripts/clock_layers.py lists lose
# their wires and the router takes them anew, for up to three rounds.
proc ::low_trunk_nets {round} {
  set def_file $::env(RESULTS_DIR)/5_4_clock_layers_$round.def
  write_def $def_file
  set status [catch {exec $::env(CLOCK_LAYERS_PYTHON) $::env(CLOCK_LAYERS_SCRIPT) $def_file --list 100000} output]
  file delete $def_file
  if {![regexp -line {^clock_layers: (PASS|FAIL)} $output -> verdict]} {
    error "clock layers: no verdict from $::env(CLOCK_LAYERS_SCRIPT): $output"
  }
  set nets {}
  foreach {line net layer length} [regexp -all -inline -line {^clock_layers:   (\S+) (M\d) ([0-9.]+) um from} $output] {
    puts "clock layers: $net has $length um on $layer"
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  if {$verdict eq "FAIL" && [llength $nets] == 0} {
    error "clock layers: the check failed without naming a net: $output"
  }
  if {$verdict eq "PASS" && $status != 0} {
    error "clock layers: the check passed but exited with an error: $output"
  }
  return $nets
}

proc ::repair_clock_layers {block} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [::low_trunk_nets $round]
    puts "clock layers: [llength $nets] trunk nets with wire below M5, round $round"
    if {[llength $nets] == 0} {
      return 0
    }
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  set nets [::low_trunk_nets 4]
  puts "clock layers: warning: [llength $nets] trunk nets keep wire below M5 after three rounds"
  return [llength $nets]
}
