source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted [json_string $item]
  }
  return "\[[join $quoted {, }]\]"
}

# the timer's report and warnings of a script, as text
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$result: [string trim $text]"
  }
  return $text
}

proc first_of {items} {
  return [lrange $items 0 19]
}

# A section that stops on an error is written as that error, which the gate
# fails on, so a check that could not run never reads as a zero.
proc section {name script} {
  if {[catch {uplevel 1 $script} result]} {
    puts "route_checks: $name could not be computed: $result"
    set ::sections($name) "{\"error\": [json_string $result]}"
    return
  }
  set ::sections($name) $result
}

set report_file [env_or ROUTE_CHECKS_JSON $::env(REPORTS_DIR)/route_checks.json]
file delete -force $report_file
file mkdir [file dirname $report_file]
array set sections {}

set database [env_or ROUTE_CHECKS_DB 5_route.odb]
set database_sdc [env_or ROUTE_CHECKS_SDC 5_route.sdc]
load_design $database $database_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
section unmatched_constraints {
  # A query for a port that cannot exist must be caught as a warning first,
  # to show that the timer's warnings reach the capture at all.
  set probe route_checks_absent_port
  set text [capture {
    get_ports $probe
    read_sdc $::env(FLOW_SDC)
  }]
  set lines [split $text \n]
  if {[lsearch -regexp $lines "'$probe' not found"] < 0} {
    error "the timer's warnings were not captured"
  }
  set misses {}
  foreach line $lines {
    if {[string match *$probe* $line]} {
      continue
    }
    if {[regexp -nocase {not found|no match|matched nothing|does nothing|is empty} $line]} {
      lappend misses [string trim $line]
    }
  }
  format "{\"count\": %d, \"file\": %s, \"first\": %s}" \
    [llength $misses] [json_string $::env(FLOW_SDC)] [json_list [first_of $misses]]
}

# unconstrained endpoints
section unconstrained {
  set_propagated_clock [all_clocks]
  set text [capture {
    check_setup -verbose -unconstrained_endpoints
  }]
  set count 0
  set names {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } else {
      set listing 0
    }
  }
  if {$count != [llength $names]} {
    error "the timer gave $count unconstrained endpoints and listed [llength $names]"
  }
  format "{\"count\": %d, \"first\": %s}" $count [json_list [first_of $names]]
}

# macros and cell placement
section macros {
  # macro corners sit on the floorplan's grid of 0.432 um by 2.16 um
  set grid_x [expr {round(0.432 * $dbu)}]
  set grid_y [expr {round(2.16 * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "no macro in the design"
  }

  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    # the database's FIRM and LOCKED are both FIXED in DEF
    if {$status ni {FIRM LOCKED}} {
      lappend problems "$name is $status, not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid_x || [$box yMin] % $grid_y} {
      lappend problems "$name at ([$box xMin] [$box yMin]) is off the macro grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  # check_placement stops on its first failing class, so its lines are kept
  # whole rather than counted per cell
  set cells {}
  set failed [catch {capture {check_placement -verbose}} message]
  if {$failed} {
    foreach line [split $message \n] {
      if {[string trim $line] ne ""} {
        lappend cells [string trim $line]
      }
    }
  }
  format "{\"count\": %d, \"macros\": %d, \"macro_problems\": %d, \"cell_placement\": %s, \"first\": %s}" \
    [expr {[llength $problems] + $failed}] [llength $macros] [llength $problems] \
    [expr {$failed ? "\"fails\"" : "\"passes\""}] [json_list [first_of [concat $problems $cells]]]
}

# supply pins
section supplies {
  set supply_nets {POWER VDD GROUND VSS}
  foreach {type name} $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "no $type net $name"
    }
  }
  set problems {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists supply_pins($master_name)]} {
      set supply_pins($master_name) {}
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
          lappend supply_pins($master_name) [$mterm getName] [dict get $supply_nets $type]
        }
      }
    }
    if {[llength $supply_pins($master_name)] == 0} {
      lappend problems "[$inst getName] ($master_name) has no supply pin"
      continue
    }
    foreach {pin expected} $supply_pins($master_name) {
      incr checked
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/$pin is unconnected"
      } elseif {[$net getName] ne $expected} {
        lappend problems "[$inst getName]/$pin is on [$net getName], not $expected"
      }
    }
  }
  format "{\"count\": %d, \"pins\": %d, \"first\": %s}" \
    [llength $problems] $checked [json_list [first_of $problems]]
}

# unrouted nets
section unrouted {
  set names {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr checked
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  format "{\"count\": %d, \"nets\": %d, \"first\": %s}" \
    [llength $names] $checked [json_list [first_of $names]]
}

# router violations
section routing {
  set metrics_file [env_or ROUTE_CHECKS_METRICS $::env(LOG_DIR)/5_2_route.json]
  set channel [open $metrics_file]
  set metrics [read $channel]
  close $channel
  if {![regexp {"detailedroute__route__drc_errors"\s*:\s*(\d+)} $metrics -> count]} {
    error "no router violation count in $metrics_file"
  }
  # the router reports no open count in its metrics, so none is read
  format "{\"count\": %d, \"source\": %s}" $count [json_string $metrics_file]
}

# report
set fields [list "\"database\": [json_string $database]"]
foreach name {unmatched_constraints unconstrained macros supplies unrouted routing} {
  lappend fields "[json_string $name]: $sections($name)"
}
set channel [open $report_file.new w]
puts $channel "{\n  [join $fields ",\n  "]\n}"
close $channel
file rename -force $report_file.new $report_file
puts "route_checks: wrote $report_file"
