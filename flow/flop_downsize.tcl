# Scan flops that the repairs made x3 or x4, or faster than RVT, go back to x2
# and RVT where their pins keep the setup margin and their output nets the slew
# margin. The repairs size by slack and leakage and not by the clock's load:
# on route-11 trial 3a, 7,401 flops were x3 or x4, and an x4 flop at RVT drew
# 2.42 uW under the workload against 1.54 uW at x2 (1.86 uW as x2 LVT). The x2
# flop is narrower, so no cell moves.
set ::flop_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::flop_slew_limit [expr {70.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
set flop_guard 15

proc ::flop_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

proc ::flop_keeps_margins {inst} {
  if {[get_property [::flop_pin $inst D] slack_max] < $::flop_setup_margin} {
    return 0
  }
  if {[get_property [::flop_pin $inst QN] slack_max] < $::flop_setup_margin} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $::flop_slew_limit} {
        return 0
      }
    }
  }
  return 1
}

# candidates with the guard beyond the margin at both pins, each tried first
# as an x2 RVT flop, the least power, and then as an x2 of its own flavour
set flop_candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx([234])_ASAP7_75t_(.*)$} $master -> drive flavour]} {
    continue
  }
  if {$drive == 2 && $flavour eq "R"} {
    continue
  }
  if {[get_property [::flop_pin $inst D] slack_max] < $::flop_setup_margin + $flop_guard} {
    continue
  }
  if {[get_property [::flop_pin $inst QN] slack_max] < $::flop_setup_margin + $flop_guard} {
    continue
  }
  set choices [list SDFHx2_ASAP7_75t_R]
  if {$flavour ne "R" && $drive != 2} {
    lappend choices "SDFHx2_ASAP7_75t_$flavour"
  }
  lappend flop_candidates [list $inst $master $choices]
}

global_route -start_incremental
set flop_pending $flop_candidates
set flop_kept 0
foreach choice_index {0 1} {
  set tried {}
  foreach candidate $flop_pending {
    lassign $candidate inst master choices
    if {$choice_index < [llength $choices]} {
      replace_cell [$inst getName] [lindex $choices $choice_index]
      lappend tried $candidate
    }
  }
  estimate_parasitics -global_routing

  # flops whose pins or nets now miss a margin take their size back
  set flop_pending {}
  foreach candidate $tried {
    lassign $candidate inst master choices
    if {[::flop_keeps_margins $inst]} {
      incr flop_kept
    } else {
      replace_cell [$inst getName] $master
      lappend flop_pending $candidate
    }
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "flop sizes: %d of %d flops now x2 or RVT, %d kept their cell; setup %.1f ps, %d slew misses" \
  $flop_kept [llength $flop_candidates] [expr {[llength $flop_candidates] - $flop_kept}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::max_slew_violation_count]]
