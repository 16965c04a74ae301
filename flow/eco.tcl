source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(ROUTE_CONSTRAINTS_TCL)
set ::extraction_options {}
if {[info exists ::env(STAGE_TOOL_TCL)]} {
  source $::env(STAGE_TOOL_TCL)
}
set block [ord::get_db_block]
source $::env(CLOCK_TRUNK_NETS_TCL)

# The timer reads an extraction through its SPEF.
proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc ::eco_router_violations {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# router violations of the routed layout
# Violations that the router left are named and kept, so that the later
# stages run and sign-off judges the layout as it stands.
set violations_before [::eco_router_violations $::env(REPORTS_DIR)/5_4_eco_drc_before.rpt]
if {$violations_before > 0} {
  puts "eco: warning: $violations_before router violations in the routed layout, listed in 5_4_eco_drc_before.rpt"
}

# The timer gives the nets that case analysis holds no slew, so the nets
# below test_mode, which the constraints hold at 0, are counted and repaired
# with it free. Sign-off checks their slew in every mode (route-15: 205 ps on
# the inverted test_mode at a reset synchronizer's bypass).
set ::test_mode [get_ports test_mode]
proc ::eco_electrical_misses {} {
  unset_case_analysis $::test_mode
  set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 $::test_mode
  return $misses
}

# misses on extracted parasitics
define_process_corner -ext_model_index 0 X
::eco_extract 5_4_eco_before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
lassign [::eco_electrical_misses] slew_misses capacitance_misses
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses before" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $slew_misses $capacitance_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $capacitance_misses == 0} {
  puts "eco: nothing misses, the routed layout goes on unchanged with $violations_before router violations"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {

  # connections of every net before the repair
  proc ::eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    return [lsort $pins]
  }
  array set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set before([$net getName]) [::eco_net_pins $net]
    }
  }

  # repair, with unchanged cells held in place
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed $inst
    }
  }
  # The incremental routing drops the parasitics, so the layout is extracted
  # again once it has started, and the repair works on the routed wires. The
  # slew repair buffers without regard to timing, so setup is repaired after
  # it too.
  remove_fillers
  global_route -start_incremental
  ::eco_extract 5_4_eco_repair
  set_dont_use $::env(DONT_USE_CELLS)
  # The slew repair aims 10% under the limit: sign-off's extraction counts the
  # vias' resistance, which this one leaves out, and read route-8's last slew
  # misses 2 to 6 ps slower (70.4 to 70.8 ps, against 64.0 to 68.4 ps here).
  if {$slew_misses > 0 || $capacitance_misses > 0} {
    unset_case_analysis $::test_mode
    repair_design -slew_margin 10
    set_case_analysis 0 $::test_mode
  }
  repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
  foreach inst $fixed {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $fixed {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }

  # wires of every net whose pins changed or moved
  set rewired {}
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![info exists before($name)]} {
      incr added
    }
    if {![info exists before($name)] || $before($name) ne [::eco_net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rewired $net
    }
  }
  puts "eco: [llength $rewired] nets to route again, $added of them new"
  # The nets that the repair touched are routed into a finished layout, where
  # the router led short ones round the crowded corridor (route-8: 2-pin nets
  # 19 um apart took 80 to 166 um of wire and missed slew at sign-off). Where
  # the layout tool takes a length bound for each net, they get one from
  # their pins' span (flow/net_span.tcl), so that they go first and keep near
  # that span.
  if {[info exists ::env(NET_LENGTH_TCL)]} {
    source $::env(NET_LENGTH_TCL)
    puts "eco: [::apply_net_length_bounds [::net_length_bounds $rewired]] of them bounded in length"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

  # The layout tool then repairs setup and hold on its own extraction, routes
  # each round again and takes back a round that loses a check that had been
  # met. Its own slew rounds are not relied on: on route-7's successors they
  # cost 80 ps of setup and were taken back, where the repair above met all
  # but 32 slew limits for 17 ps of setup, which this one recovered.
  if {[info exists ::env(ECO_REPAIR_TCL)]} {
    ::eco_extract 5_4_eco_repaired
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew misses after the slew repair" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
      [lindex [::eco_electrical_misses] 0]]
    remove_fillers
    source $::env(ECO_REPAIR_TCL)
  }

  # clock pins over the clock-path transition limit, which the slew repair
  # above leaves alone
  source [file join [file dirname $::env(CLOCK_LAYER_REPAIR_TCL)] clock_slew_repair.tcl]
  ::repair_clock_slew $block

  # clock trunk wire below M5
  source $::env(CLOCK_LAYER_REPAIR_TCL)
  ::repair_clock_layers $block
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set violations_after [::eco_router_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  puts "eco: $violations_after router violations after the repair, $violations_before before, listed in 5_4_eco_drc.rpt"

  # A repair that leaves the router more violations than it found is taken
  # back, and the routed layout goes on as it was.
  if {$violations_after > $violations_before} {
    puts "eco: warning: the repair is taken back, since it left $violations_after router violations for $violations_before"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  } else {
    # The extraction drops the router's patches, so the layout is written first.
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

    ::eco_extract 5_4_eco_after
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses after" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
      {*}[::eco_electrical_misses]]
  }
}
