# Cells that the repairs left larger or faster than their slack needs go back
# where every output keeps the setup margin and its net the slew margin. The
# repairs size by slack and leakage but not by switching power: on route-11
# trial 3a, 7,401 scan flops were x3 or x4, and an x4 flop at RVT drew
# 2.42 uW under the workload against 1.54 uW at x2 (1.86 uW as x2 LVT), while
# SLVT buffers drew about twice what RVT buffers of the same size did. Scan
# flops try x2 RVT first and then x2 of their own flavour, and other cells
# outside the clock tree try RVT. The x2 flop is narrower and a flavour has
# the same footprint, so no cell moves.
set ::recovery_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::recovery_slew_limit [expr {70.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
set recovery_guard 15
set block [ord::get_db_block]

proc ::output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc ::worst_output_slack {inst} {
  set worst 1e9
  foreach pin [::output_pins $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ::keeps_margins {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $::recovery_setup_margin} {
      return 0
    }
  }
  if {[::worst_output_slack $inst] < $::recovery_setup_margin} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {[get_property $pin slew_max] > $::recovery_slew_limit} {
        return 0
      }
    }
  }
  return 1
}

# Each candidate is tried with its first choice, all at once; those that miss
# a margin take their cell back and try the next choice.
proc ::recover_cells {candidates} {
  set pending $candidates
  set kept 0
  foreach choice_index {0 1} {
    set tried {}
    foreach candidate $pending {
      lassign $candidate inst master choices
      if {$choice_index < [llength $choices]} {
        replace_cell [$inst getName] [lindex $choices $choice_index]
        lappend tried $candidate
      }
    }
    estimate_parasitics -global_routing
    set pending {}
    foreach candidate $tried {
      lassign $candidate inst master choices
      if {[::keeps_margins $inst]} {
        incr kept
      } else {
        replace_cell [$inst getName] $master
        lappend pending $candidate
      }
    }
  }
  return $kept
}

proc ::library_has {master} {
  return [expr {[[ord::get_db] findMaster $master] ne "NULL"}]
}

# candidates with the guard beyond the margin
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    continue
  }
  if {[regexp {^(clkbuf_|TAP_)} [$inst getName]] || [regexp {^(ICG|TIE|TAP|FILL|DECAP|DFFASRHQN)} $master]} {
    continue
  }
  if {[::worst_output_slack $inst] < $::recovery_setup_margin + $recovery_guard} {
    continue
  }
  if {[regexp {^SDFHx([234])_} $master -> drive]} {
    if {[get_property [get_pins "[$inst getName]/D"] slack_max] < $::recovery_setup_margin + $recovery_guard} {
      continue
    }
    set choices {}
    if {$master ne "SDFHx2_ASAP7_75t_R"} {
      lappend choices SDFHx2_ASAP7_75t_R
    }
    if {$flavour ne "R" && $drive != 2} {
      lappend choices "SDFHx2_ASAP7_75t_$flavour"
    }
    if {[llength $choices] > 0} {
      lappend flops [list $inst $master $choices]
    }
  } elseif {$flavour ne "R"} {
    regsub {_(L|SL)$} $master {_R} slower
    if {[::library_has $slower]} {
      lappend others [list $inst $master [list $slower]]
    }
  }
}

global_route -start_incremental
set flops_kept [::recover_cells $flops]
set others_kept [::recover_cells $others]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "power recovery: %d of %d scan flops now x2 or RVT, %d of %d other cells now RVT; setup %.1f ps, %d slew misses" \
  $flops_kept [llength $flops] $others_kept [llength $others] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::max_slew_violation_count]]
