# Clock pins over the constraints' clock-path transition limit.
#
# The tree builder bounds the slew at the registers' clock pins (-max_sink_slew
# in flow/cts.mk), and the ECO's slew repair leaves clock nets alone, so
# without this step the inputs of the tree's own buffers, of the memory clock
# buffers and of the clock gates can lie over the clock-path limit
# (runs/route-16.rst). Each clock net with a pin over the aim, 10% under the
# limit as for the data slews (flow/eco.tcl), first gets a larger tree buffer
# as its driver, kept only where the driver's own input stays under the aim
# and its row has room; where that fails, a load buffer is sized down by one
# step, kept only where that buffer's own loads stay under the aim. The cells
# keep their threshold voltage. A larger cell gets its room by pushing the
# cells of its row, else by moving to free sites nearby (::make_room); the
# placement is checked after every move, and the nets on the cells that
# changed or moved are routed again with length bounds. Pins that no such
# step brings under the aim are named and left.

# the clock-path limit of the constraints, in the timer's unit (ps)
proc ::clock_path_slew_limit {} {
  set file [file join [file dirname $::env(FLOW_SDC)] long_life.sdc]
  if {![file exists $file]} {
    error "clock slew: $file not found"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) \[all_clocks\]} $text -> limit]} {
    error "clock slew: no clock-path transition limit in $file"
  }
  return $limit
}

# every input pin of the clock network, from the clock ports through buffers,
# inverters and the clock pins of clock gates
proc ::clock_network_loads {} {
  set front {}
  foreach port {core_clk hclk} {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
      error "clock slew: clock port $port has no net"
    }
    lappend front $net
  }
  set seen [dict create]
  set loads {}
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend loads $load
      set cell [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell] || ([regexp {^ICG} $cell] && [get_property $load lib_pin_name] eq "CLK")} {
        foreach out [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
          set next [get_nets -quiet -of_objects $out]
          if {$next ne ""} {
            lappend front $next
          }
        }
      }
    }
  }
  return $loads
}

proc ::pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# clock pins over a slew, worst first: {pin slew} pairs
proc ::clock_pins_over {aim} {
  set rows {}
  foreach load [::clock_network_loads] {
    set slew [::pin_slew $load]
    if {$slew > $aim} {
      lappend rows [list [get_full_name $load] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $rows]
}

# larger tree buffers of the same threshold voltage, strongest first; the
# weaker ones take fewer sites, where the row has no room for the first
proc ::larger_tree_buffers {cell} {
  if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(\w+)$} $cell -> size vt]} {
    return {}
  }
  set larger [dict create x2 {x8 x6f x4} x3 {x8 x6f x4} x4 {x8 x6f} x4f {x8 x6f} x5 {x8 x6f} \
    x6f {x12 x10 x8} x8 {x12 x10} x10 {x12} x12 {x16f}]
  if {![dict exists $larger $size]} {
    return {}
  }
  return [lmap next [dict get $larger $size] {string cat BUF $next _ASAP7_75t_ $vt}]
}

# Room for a resized cell, which keeps its origin: the cells of its row that
# it now overlaps are pushed right, or, where a fixed cell, a macro or the
# core's edge stops them, the cell and its row are pushed left; no cell moves
# by more than 3 um. Returns the pushed cells, or "none" where neither way has
# room, with every cell back in place. The stock legalizer, given the resized
# cells with their rows' cells within 3 um and everything else held, moved a
# neighbour by 45 um in route-16's first trial (an output FIFO register,
# whose nets then read 107 ps of slew), so cells are pushed here instead.
proc ::push_row {block inst direction {from ""}} {
  set box [$inst getBBox]
  # pushed left, the cell has already moved: the cells that stood on its left
  # are those left of where it stood
  if {$from eq ""} {
    set from [$box xMin]
  }
  set units [$block getDbUnitsPerMicron]
  set reach [expr {3 * $units}]
  set core [$block getCoreArea]
  set row {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin] - 20 * $units || [$other_box xMin] >= [$box xMax] + 20 * $units} {
      continue
    }
    lappend row [list [$other_box xMin] $other]
  }
  set moves {}
  if {$direction eq "right"} {
    set edge [$box xMax]
    foreach entry [lsort -integer -index 0 $row] {
      lassign $entry x other
      if {$x < [$box xMin]} {
        continue
      }
      if {$x >= $edge} {
        break
      }
      set other_box [$other getBBox]
      if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock] || [$other_box dy] != [$box dy]
          || $edge - $x > $reach || $edge + [$other_box dx] > [$core xMax]} {
        return none
      }
      lappend moves $other [expr {$edge - $x}]
      set edge [expr {$edge + [$other_box dx]}]
    }
  } else {
    set edge [$box xMin]
    foreach entry [lsort -integer -decreasing -index 0 $row] {
      lassign $entry x other
      set other_box [$other getBBox]
      if {[$other_box xMin] >= $from} {
        continue
      }
      if {[$other_box xMax] <= $edge} {
        break
      }
      if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock] || [$other_box dy] != [$box dy]
          || [$other_box xMax] - $edge > $reach || $edge - [$other_box dx] < [$core xMin]} {
        return none
      }
      lappend moves $other [expr {$edge - [$other_box xMax]}]
      set edge [expr {$edge - [$other_box dx]}]
    }
  }
  return $moves
}

# whether a span of x at a row's bottom lies within one row
proc ::in_row {block x0 x1 y} {
  if {![info exists ::clock_slew_rows]} {
    set ::clock_slew_rows [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend ::clock_slew_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  if {![dict exists $::clock_slew_rows $y]} {
    return 0
  }
  foreach span [dict get $::clock_slew_rows $y] {
    lassign $span left right
    if {$x0 >= $left && $x1 <= $right} {
      return 1
    }
  }
  return 0
}

proc ::make_room {block name growth} {
  set inst [$block findInst $name]
  if {[llength [::row_overlap $block $inst]] == 0 && ![catch {check_placement}]} {
    return {}
  }
  foreach direction {right left} {
    set moves [::try_push $block $inst $direction $growth]
    if {$moves ne "none"} {
      return [lmap {other shift} $moves {$other getName}]
    }
  }
  return [::move_to_gap $block $inst]
}

# Where neither push has room, the cell moves to the nearest free span of its
# width within 3 um across and four rows up or down, taking the row's
# orientation (route-16: a tree buffer between a placement blockage and a
# full row). Returns {} or "none", with the cell back in place.
proc ::move_to_gap {block inst} {
  set units [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set width [$box dx]
  set height [$box dy]
  lassign [$inst getLocation] x0 y0
  set orient0 [$inst getOrient]
  set reach [expr {3 * $units}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$box yMin]) <= 4 * $height && [$row_box xMax] > [$box xMin] - $reach && [$row_box xMin] < [$box xMax] + $reach} {
      lappend rows $row
    }
  }
  set cells {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMax] > [$box yMin] - 5 * $height && [$other_box yMin] < [$box yMax] + 5 * $height
        && [$other_box xMax] > [$box xMin] - $reach - $width && [$other_box xMin] < [$box xMax] + $reach + $width} {
      lappend cells $other_box
    }
  }
  set candidates {}
  foreach row $rows {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$row_box yMin]
    set busy {}
    foreach other_box $cells {
      if {[$other_box yMax] > $y && [$other_box yMin] < $y + $height} {
        lappend busy [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set left [expr {max([$row_box xMin], [$box xMin] - $reach)}]
    set right [expr {min([$row_box xMax], [$box xMax] + $reach)}]
    set start [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site}]
    for {set x $start} {$x + $width <= $right} {incr x $site} {
      set free 1
      foreach span $busy {
        lassign $span a b
        if {$x < $b && $x + $width > $a} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend candidates [list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $x $y [$row getOrient]]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    if {![catch {check_placement}]} {
      puts [format "clock slew: %s moved by %.3f um to free sites" [$inst getName] [expr {$distance / double($units)}]]
      return {}
    }
  }
  $inst setOrient $orient0
  $inst setLocation $x0 $y0
  return none
}

# One way of pushing: applied and returned as {cell shift ...}, or "none"
# with every cell back in place. Pushed left, the cell moves left by what it
# grew, so that its right edge stays where it was.
proc ::try_push {block inst direction growth} {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$direction eq "right"} {
    # the cells that it now overlaps go right
    set moves [::push_row $block $inst right]
    if {$moves eq "none"} {
      return none
    }
  } else {
    # the cell moves left by what it grew, and the cells on its left go left
    set overlap $growth
    if {$overlap > 3 * [$block getDbUnitsPerMicron] || [$box xMin] - $overlap < [[$block getCoreArea] xMin]} {
      return none
    }
    $inst setLocation [expr {$x - $overlap}] $y
    set moves [::push_row $block $inst left [$box xMin]]
    if {$moves eq "none"} {
      $inst setLocation $x $y
      return none
    }
    set moves [linsert $moves 0 $inst [expr {-$overlap}]]
  }
  # every cell must stay within its row, which macros and blockages cut
  set new_box [$inst getBBox]
  set fits [::in_row $block [$new_box xMin] [$new_box xMax] [$new_box yMin]]
  foreach {other shift} $moves {
    set other_box [$other getBBox]
    if {$other ne $inst && ![::in_row $block [expr {[$other_box xMin] + $shift}] [expr {[$other_box xMax] + $shift}] [$other_box yMin]]} {
      set fits 0
    }
  }
  if {$fits} {
    foreach {other shift} $moves {
      if {$other ne $inst} {
        lassign [$other getLocation] other_x other_y
        $other setLocation [expr {$other_x + $shift}] $other_y
      }
    }
    # Rows count as cut where a macro's halo lies too, which the rows don't
    # show, so the placement checker has the last word.
    if {![catch {check_placement}]} {
      return $moves
    }
    puts "clock slew: pushing the row $direction beside [$inst getName] fails the placement check, taken back"
    foreach {other shift} $moves {
      if {$other ne $inst} {
        lassign [$other getLocation] other_x other_y
        $other setLocation [expr {$other_x - $shift}] $other_y
      }
    }
  }
  $inst setLocation $x $y
  return none
}

# how far each cell of the row that a cell overlaps reaches into it
proc ::row_overlap {block inst} {
  set box [$inst getBBox]
  set overlaps {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    lappend overlaps [expr {[$box xMax] - [$other_box xMin]}]
  }
  return $overlaps
}

proc ::net_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# Sizes the drivers or loads of the nets with pins over the aim, in rounds;
# returns the resized instances.
proc ::size_clock_nets {aim rounds} {
  set block [ord::get_db_block]
  set changed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets {}
    foreach row [::clock_pins_over $aim] {
      set net [get_full_name [get_nets -of_objects [get_pins [lindex $row 0]]]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      break
    }
    set sized 0
    foreach name $nets {
      set net [get_nets $name]
      set driver_pin [::net_driver $net]
      if {$driver_pin eq ""} {
        puts "clock slew: $name has no driver"
        continue
      }
      set driver [get_cells -of_objects $driver_pin]
      set cell [get_property $driver ref_name]
      set candidates [::larger_tree_buffers $cell]
      set done 0
      set db_driver [$block findInst [get_full_name $driver]]
      set old_width [[$db_driver getMaster] getWidth]
      foreach larger $candidates {
        replace_cell $driver $larger
        set input [get_pins -of_objects $driver -filter "direction==input"]
        if {[::pin_slew $input] > $aim} {
          replace_cell $driver $cell
          continue
        }
        set pushed [::make_room $block [get_full_name $driver] [expr {[[$db_driver getMaster] getWidth] - $old_width}]]
        if {$pushed eq "none"} {
          puts "clock slew: no room beside [get_full_name $driver] for $larger"
          replace_cell $driver $cell
          continue
        }
        puts [format "clock slew: %s %s -> %s (its input %.1f ps%s)" [get_full_name $driver] $cell $larger \
          [::pin_slew $input] [expr {[llength $pushed] ? ", [llength $pushed] cells pushed" : ""}]]
        lappend changed [get_full_name $driver]
        incr sized
        set done 1
        break
      }
      if {$done} {
        continue
      }
      # a load buffer one size down, those of the largest input first: BUFx12
      # for BUFx12f, BUFx16f and BUFx24, BUFx8 for BUFx10 and BUFx12, BUFx4
      # for BUFx6f; none of them takes more sites
      set loads {}
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set load_cell [get_property [get_cells -of_objects $load] ref_name]
        if {[regexp {^BUF(x12f|x16f|x24|x6f|x10|x12)_ASAP7_75t_(\w+)$} $load_cell -> size vt]} {
          set rank [expr {$size in {x12f x16f x24} ? 2 : 1}]
          set smaller [expr {$rank == 2 ? "BUFx12_ASAP7_75t_$vt" : ($size eq "x6f" ? "BUFx4_ASAP7_75t_$vt" : "BUFx8_ASAP7_75t_$vt")}]
          lappend loads [list $rank [get_full_name [get_cells -of_objects $load]] $load_cell $smaller]
        }
      }
      set done 0
      foreach entry [lsort -integer -decreasing -index 0 $loads] {
        lassign $entry rank load_name load_cell smaller
        set load_inst [get_cells $load_name]
        replace_cell $load_inst $smaller
        set worst 0
        foreach far [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $load_inst -filter "direction==output"]] -filter "direction==input"] {
          set worst [expr {max($worst, [::pin_slew $far])}]
        }
        if {$worst <= $aim} {
          puts [format "clock slew: %s %s -> %s (its loads up to %.1f ps)" $load_name $load_cell $smaller $worst]
          lappend changed $load_name
          incr sized
          set done 1
          break
        }
        replace_cell $load_inst $load_cell
      }
      if {!$done} {
        puts "clock slew: $name ([get_full_name $driver], $cell) is left over the aim: no larger driver has room, and no load buffer one size down keeps its own loads under it"
      }
    }
    puts "clock slew: round $round, [llength $nets] nets over $aim ps, $sized cells resized"
    if {$sized == 0} {
      break
    }
  }
  return [lsort -unique $changed]
}

# Routes again the nets on the cells that were resized or pushed, against
# the locations before the sizing. Returns the number of nets routed.
proc ::route_resized {block changed locations} {
  set units [$block getDbUnitsPerMicron]
  set farthest 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name]} {
      lassign [dict get $locations $name] x0 y0
      lassign [$inst getLocation] x1 y1
      set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
  }
  puts [format "clock slew: cells pushed by up to %.3f um" [expr {$farthest / double($units)}]]
  # every move was checked; a placement that fails here stops the stage
  check_placement -verbose
  set touched $changed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] && $name ni $touched} {
      lappend touched $name
    }
  }
  set nets {}
  foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  set shifted {}
  foreach name $changed {
    if {[dict get $locations $name] ne [[$block findInst $name] getLocation]} {
      lassign [dict get $locations $name] x0 y0
      lassign [[$block findInst $name] getLocation] x1 y1
      lappend shifted [format "%s by %.3f, %.3f um" $name [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    }
  }
  puts "clock slew: [llength $changed] cells resized, [llength $shifted] of them moved ([join $shifted {, }]), [expr {[llength $touched] - [llength $changed]}] other cells moved, [llength $nets] nets to route again"
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The nets get the length bounds of the ECO's other nets where the layout
  # tool takes them: without, a scan enable net and three output FIFO nets of
  # cells that shifted came back at 87 to 107 ps of slew.
  if {[info exists ::env(NET_LENGTH_TCL)]} {
    puts "clock slew: [::apply_net_length_bounds [::net_length_bounds [lmap name $nets {$block findNet $name}]]] of them bounded in length"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  return [llength $nets]
}

# Repairs on a fresh extraction, routes, and extracts again, for up to five
# passes; returns the number of clock pins left over the limit.
proc ::repair_clock_slew {block} {
  set limit [::clock_path_slew_limit]
  set aim [expr {0.9 * $limit}]
  for {set pass 1} {$pass <= 5} {incr pass} {
    ::eco_extract 5_4_eco_clock_slew_$pass
    set over [::clock_pins_over $aim]
    puts [format "clock slew: pass %d, %d clock pins over %.1f ps, %d over the limit of %s ps%s" $pass \
      [llength $over] $aim [llength [::clock_pins_over $limit]] $limit \
      [expr {[llength $over] ? [format ", worst %s %.1f ps" {*}[lindex $over 0]] : ""}]]
    if {[llength $over] == 0} {
      return 0
    }
    remove_fillers
    set locations [dict create]
    foreach inst [$block getInsts] {
      dict set locations [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    set changed [::size_clock_nets $aim 4]
    if {[llength $changed] == 0} {
      global_route -end_incremental
      break
    }
    ::route_resized $block $changed $locations
  }
  ::eco_extract 5_4_eco_clock_slew_after
  set left [::clock_pins_over $limit]
  puts [format "clock slew: %d clock pins over the limit of %s ps after the repair%s" [llength $left] $limit \
    [expr {[llength $left] ? [format ", worst %s %.1f ps" {*}[lindex $left 0]] : ""}]]
  return [llength $left]
}
