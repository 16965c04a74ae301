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

proc ::repair_clock_layers {block} {
  set previous {}
  for {set round 1} {$round <= 6} {incr round} {
    set nets [::low_trunk_nets $round]
    puts "clock layers: [llength $nets] trunk nets with wire below M5, round $round"
    if {[llength $nets] == 0} {
      return 0
    }
    global_route -start_incremental
    set rerouted $nets
    foreach name $nets {
      if {$name in $previous} {
        foreach other [::abut_trunk_load $block $name] {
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
