# Trunk wire that the router leads below M5 away from the pins, such as a
# change of M5 track through M4 (route-10 trial 3: 0.34 um beside a leaf
# buffer), is routed again: the nets that scripts/clock_layers.py lists lose
# their wires and the router takes them anew, for up to six rounds.
proc ::low_trunk_nets {round} {
  set def_file $::env(RESULTS_DIR)/5_4_clock_layers_$round.def
  write_def $def_file
  set status [catch {exec $::env(CLOCK_LAYERS_PYTHON) $::env(CLOCK_LAYERS_SCRIPT) $def_file --list 100000} output]
  file delete $def_file
  if {![regexp -line {^clock_layers: (PASS|FAIL)} $output -> verdict]} {
    error "clock layers: no verdict from $::env(CLOCK_LAYERS_SCRIPT): $output"
  }
  set nets {}
  set ::low_trunk_segments [dict create]
  foreach {line net layer length x0 y0 x1 y1} [regexp -all -inline -line {^clock_layers:   (\S+) (M\d) ([0-9.]+) um from \(([-0-9.]+), ([-0-9.]+)\) to \(([-0-9.]+), ([-0-9.]+)\)} $output] {
    puts "clock layers: $net has $length um on $layer"
    if {$net ni $nets} {
      lappend nets $net
    }
    dict lappend ::low_trunk_segments $net [list $x0 $y0 $x1 $y1]
  }
  if {$verdict eq "FAIL" && [llength $nets] == 0} {
    error "clock layers: the check failed without naming a net: $output"
  }
  if {$verdict eq "PASS" && $status != 0} {
    error "clock layers: the check passed but exited with an error: $output"
  }
  return $nets
}

# Two tree cells of one row a few sites apart are joined on M2 between them,
# and routing the net again gives the same hop (route-15: 0.24 um over a third
# trunk buffer between them, three rounds). The load is moved to abut its
# driver, into free sites or in trade with one cell of its width, so that the
# hop lies within the cells' pin access.
proc ::abut_trunk_load {block name} {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] != 1} {
    return {}
  }
  set source [[$driver getInst] getBBox]
  set load [[lindex $loads 0] getInst]
  set box [$load getBBox]
  if {[$source yMin] != [$box yMin]} {
    return {}
  }
  set limit [expr {[$block getDbUnitsPerMicron]}]
  if {[$box xMin] >= [$source xMax]} {
    set low [$source xMax]
    set high [$box xMin]
    set shift [expr {$low - $high}]
  } elseif {[$box xMax] <= [$source xMin]} {
    set low [$box xMax]
    set high [$source xMin]
    set shift [expr {$high - $low}]
  } else {
    return {}
  }
  if {$high == $low || $high - $low > $limit} {
    return {}
  }
  set between {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] && [$other xMax] > $low && [$other xMin] < $high} {
      lappend between $inst
    }
  }

  # a free gap closes; a cell of the load's width that fills it trades places
  # with the load
  set moved [list $load]
  if {[llength $between] == 0} {
    lassign [$load getLocation] x y
    $load setLocation [expr {$x + $shift}] $y
  } elseif {[llength $between] == 1} {
    set other [lindex $between 0]
    set other_box [$other getBBox]
    if {[$other_box dx] != [$box dx] || [$other_box yMin] != [$box yMin] || [$other_box dx] != $high - $low} {
      return {}
    }
    lassign [$load getLocation] x y
    lassign [$other getLocation] other_x other_y
    $load setLocation $other_x $other_y
    $other setLocation $x $y
    lappend moved $other
  } else {
    return {}
  }
  puts "clock layers: [$load getName] moved to abut [[$driver getInst] getName], [llength $moved] cells moved"
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] in {SIGNAL CLOCK} && [$other getName] ni $nets} {
        lappend nets [$other getName]
      }
    }
  }
  return $nets
}

# A net listed again whose load can't abut its driver is routed again with
# the small nets (up to six pins) of the cells within 0.5 um of its low wire,
# so that the router finds the place in another state (route-16: a two-pin
# net between buffers two rows apart kept the same 0.21 um hop on M2 in four
# rounds). They get the length bounds of the ECO's other nets where the layout
# tool takes them: with 1 um and no bound, 117 to 140 nets were routed again
# and some of them detoured to 107 ps of slew.
proc ::trunk_neighbour_nets {block name} {
  set units [$block getDbUnitsPerMicron]
  set nets {}
  foreach segment [dict get $::low_trunk_segments $name] {
    lassign $segment x0 y0 x1 y1
    set left [expr {round((min($x0, $x1) - 0.5) * $units)}]
    set right [expr {round((max($x0, $x1) + 0.5) * $units)}]
    set bottom [expr {round((min($y0, $y1) - 0.5) * $units)}]
    set top [expr {round((max($y0, $y1) + 0.5) * $units)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $nets && [$net getName] ne $name
            && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 6} {
          lappend nets [$net getName]
        }
      }
    }
  }
  if {[llength $nets] > 0} {
    set bounded 0
    if {[info exists ::env(NET_LENGTH_TCL)]} {
      set bounded [::apply_net_length_bounds [::net_length_bounds [lmap other $nets {$block findNet $other}]]]
    }
    puts "clock layers: $name routed again with [llength $nets] nets of the cells beside its low wire, $bounded of them bounded in length"
  }
  return $nets
}

# A net listed a third time has its cell nearest to the low wire moved by one
# to four sites along its row, into free sites, so that its pins meet the
# tracks anew (route-16: a resized tree buffer kept 0.29 um of M4 at its
# output through neighbours routed again).
proc ::nudge_trunk_cell {block name} {
  set net [$block findNet $name]
  lassign [lindex [dict get $::low_trunk_segments $name] 0] x0 y0 x1 y1
  set units [$block getDbUnitsPerMicron]
  set px [expr {round(($x0 + $x1) / 2.0 * $units)}]
  set py [expr {round(($y0 + $y1) / 2.0 * $units)}]
  set nearest ""
  set best 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $px, 0, $px - [$box xMax])}]
    set dy [expr {max([$box yMin] - $py, 0, $py - [$box yMax])}]
    if {$nearest eq "" || $dx + $dy < $best} {
      set nearest $inst
      set best [expr {$dx + $dy}]
    }
  }
  if {$nearest eq ""} {
    return {}
  }
  # each offset from where the cell first stood is tried once
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cell [$nearest getName]
  if {![info exists ::nudge_origin($cell)]} {
    set ::nudge_origin($cell) [$nearest getLocation]
    set ::nudge_tried($cell) {0}
  }
  lassign [$nearest getLocation] x y
  lassign $::nudge_origin($cell) x0 y0
  foreach step {1 -1 2 -2 3 -3 4 -4} {
    if {$step in $::nudge_tried($cell)} {
      continue
    }
    lappend ::nudge_tried($cell) $step
    $nearest setLocation [expr {$x0 + $step * $site}] $y0
    if {![catch {check_placement}]} {
      puts "clock layers: $cell moved by $step sites from where it stood, beside the low wire of $name"
      set nets {}
      foreach iterm [$nearest getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] in {SIGNAL CLOCK}} {
          lappend nets [$other getName]
        }
      }
      return $nets
    }
  }
  $nearest setLocation $x $y
  return {}
}

proc ::repair_clock_layers {block} {
  set previous {}
  set listed [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set nets [::low_trunk_nets $round]
    puts "clock layers: [llength $nets] trunk nets with wire below M5, round $round"
    if {[llength $nets] == 0} {
      return 0
    }
    global_route -start_incremental
    set rerouted $nets
    foreach name $nets {
      dict incr listed $name
      if {$name in $previous} {
        set others [::abut_trunk_load $block $name]
        if {[llength $others] == 0 && [dict get $listed $name] >= 3} {
          set others [::nudge_trunk_cell $block $name]
        }
        if {[llength $others] == 0} {
          set others [::trunk_neighbour_nets $block $name]
        }
        foreach other $others {
          if {$other ni $rerouted} {
            lappend rerouted $other
          }
        }
      }
    }
    foreach name $rerouted {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    set previous $nets
  }
  set nets [::low_trunk_nets 7]
  puts "clock layers: warning: [llength $nets] trunk nets keep wire below M5 after six rounds"
  return [llength $nets]
}
