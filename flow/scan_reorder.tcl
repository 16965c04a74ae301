set block [ord::get_db_block]
set ::scan_units [$block getDbUnitsPerMicron]

# Chains are stitched by location before the clock tree exists, so that
# neighbours in a chain often sit on separate branches and need hold buffers on
# their scan inputs. Each chain keeps its flops, ports, first and last flop
# and edge order, and is walked again one leaf clock net at a time.

# chain record from the stitch
set record_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
if {![file exists $record_file]} {
  error "scan_reorder: $record_file not found"
}
set channel [open $record_file]
set record_lines [split [string trimright [read $channel] \n] \n]
close $channel
set chain_lines {}
array set chain_names {}
foreach line $record_lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    chain {
      lappend chain_lines $fields
    }
    flop {
      lassign $fields kind index position name
      if {$position != [llength [lindex [array get chain_names $index] 1]]} {
        error "scan_reorder: flop $name of chain $index out of order in $record_file"
      }
      lappend chain_names($index) $name
    }
    default {
      if {![string match #* $line]} {
        error "scan_reorder: unparsed line in $record_file: $line"
      }
    }
  }
}
if {[llength $chain_lines] == 0} {
  error "scan_reorder: no chain in $record_file"
}

array set scan_instances {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]} {
    set scan_instances([string map {\\ {}} [$inst getName]]) $inst
  }
}

# clock branch of a net: the nets above it to the root, each with the early
# arrival at its driver and the inversions on the way
proc ::scan_clock_branch {net} {
  global scan_branch_memo
  set key [$net getName]
  if {[info exists scan_branch_memo($key)]} {
    return $scan_branch_memo($key)
  }
  set driver [$net getFirstOutput]
  set arrival 0.0
  set above {}
  set inverted 0
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_min_rise]
    set input ""
    if {[regexp {^ICG} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set input [$inst findITerm A]
      set inverted 1
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      lassign [::scan_clock_branch [$input getNet]] above above_inverted
      set inverted [expr {$inverted ^ $above_inverted}]
    }
  }
  set result [list [concat $above [list [list $key $arrival]]] $inverted]
  set scan_branch_memo($key) $result
  return $result
}

# early arrival where two branches part
proc ::scan_common_arrival {first second} {
  set common 0.0
  foreach a $first b $second {
    if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} {
      break
    }
    set common [lindex $a 1]
  }
  return $common
}

# Moving from one leaf group to the next costs its distance, and each
# picosecond by which the next group's clock may come later than the
# current one's, with 5% derate on both uncommon parts, counts as
# SCAN_REORDER_UM_PER_PS of wire.
set ::scan_um_per_ps $::env(SCAN_REORDER_UM_PER_PS)
proc ::scan_late_cost {from_branch to_branch} {
  set from_arrival [lindex $from_branch end 1]
  set to_arrival [lindex $to_branch end 1]
  set common [::scan_common_arrival $from_branch $to_branch]
  set late [expr {$to_arrival - $from_arrival + 0.05 * ($to_arrival - $common) + 0.05 * ($from_arrival - $common)}]
  return [expr {$::scan_um_per_ps * max(0.0, $late)}]
}

proc ::scan_flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest-neighbour walk through one group from a point
proc ::scan_walk_group {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      lassign $member inst member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set chosen [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $chosen
    lassign $chosen inst x y
  }
  return $order
}

# order a run of one edge between fixed ends
proc ::scan_order_run {flops start end x y branch} {
  array set groups {}
  array set group_branch {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    lappend groups($leaf) [concat [list $inst] [::scan_flop_location $inst]]
    set group_branch($leaf) [lindex [::scan_clock_branch $net] 0]
  }
  set end_leaf ""
  if {$end ne ""} {
    set end_leaf [[[$end findITerm CLK] getNet] getName]
  }
  set order {}
  set current_leaf ""
  if {$start ne ""} {
    set current_leaf [[[$start findITerm CLK] getNet] getName]
  }
  while {[array size groups] > 0} {
    set best ""
    set best_cost 0
    foreach leaf [lsort [array names groups]] {
      if {$leaf eq $current_leaf} {
        set cost -1.0
      } else {
        set distance 1e12
        foreach member $groups($leaf) {
          lassign $member inst member_x member_y
          set distance [expr {min($distance, abs($member_x - $x) + abs($member_y - $y))}]
        }
        set cost [expr {$distance / double($::scan_units) + [::scan_late_cost $branch $group_branch($leaf)]}]
        if {$leaf eq $end_leaf && [array size groups] > 1} {
          set cost [expr {$cost + 1e9}]
        }
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    foreach member [::scan_walk_group $groups($best) $x $y] {
      lassign $member inst x y
      lappend order $inst
    }
    set branch $group_branch($best)
    set current_leaf $best
    unset groups($best)
  }
  return [list $order $x $y $branch]
}

proc ::scan_falling {inst} {
  regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge
  set inverted [lindex [::scan_clock_branch [[$inst findITerm CLK] getNet]] 1]
  return [expr {($edge eq "L") ^ $inverted}]
}

proc ::scan_wire {order} {
  set wire 0
  set last ""
  foreach inst $order {
    lassign [::scan_flop_location $inst] x y
    if {$last ne ""} {
      incr wire [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  return $wire
}

# new order of each chain
unset -nocomplain ::scan_branch_memo
array set new_order {}
set wire_before 0
set wire_after 0
set leaf_changes_before 0
set leaf_changes_after 0
foreach fields $chain_lines {
  set index [lindex $fields 1]
  set flops {}
  foreach name $chain_names($index) {
    if {![info exists scan_instances($name)]} {
      error "scan_reorder: flop $name of chain $index not found"
    }
    lappend flops $scan_instances($name)
  }
  if {[llength $flops] != [lindex $fields 3]} {
    error "scan_reorder: chain $index has [llength $flops] flops, its record says [lindex $fields 3]"
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # runs of one edge keep their order
  set runs {}
  set run {}
  set run_edge ""
  foreach inst $flops {
    set edge [::scan_falling $inst]
    if {$run_edge ne "" && $edge != $run_edge} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    set run_edge $edge
  }
  lappend runs $run

  lassign [::scan_flop_location $first] x y
  set branch [lindex [::scan_clock_branch [[$first findITerm CLK] getNet]] 0]
  set order [list $first]
  set run_count [llength $runs]
  set run_index 0
  foreach run $runs {
    incr run_index
    set members $run
    set start ""
    set end ""
    if {$run_index == 1} {
      set start $first
      set members [lrange $members 1 end]
    }
    if {$run_index == $run_count} {
      set end $last
      set members [lrange $members 0 end-1]
    }
    lassign [::scan_order_run $members $start $end $x $y $branch] run_order x y branch
    set order [concat $order $run_order]
  }
  if {[llength $flops] > 1} {
    lappend order $last
  }
  if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
    error "scan_reorder: chain $index lost or gained flops"
  }
  set new_order($index) $order

  incr wire_before [::scan_wire $flops]
  incr wire_after [::scan_wire $order]
  foreach list [list $flops $order] counter {leaf_changes_before leaf_changes_after} {
    set previous ""
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }
}

# restitch: every scan input but the first takes the new predecessor's output
proc ::scan_remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getITermCount] != 1 || [$net getBTermCount] != 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend names [$input_net getName]
    }
  }
  return $removed
}

set released {}
set moved 0
foreach index [lsort -integer [array names new_order]] {
  set previous ""
  foreach inst $new_order($index) {
    if {$previous ne ""} {
      set output_net [[$previous findITerm QN] getNet]
      if {$output_net eq "NULL"} {
        error "scan_reorder: [$previous getName] has no scan output net"
      }
      set input [$inst findITerm SI]
      set input_net [$input getNet]
      if {$input_net ne $output_net} {
        if {$input_net ne "NULL"} {
          $input disconnect
          lappend released [$input_net getName]
        }
        $input connect $output_net
        incr moved
      }
    }
    set previous $inst
  }
}
set removed [::scan_remove_unloaded $released]

# every link of the new order in place
foreach index [lsort -integer [array names new_order]] {
  set previous ""
  foreach inst $new_order($index) {
    if {$previous ne "" && [[$inst findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
      error "scan_reorder: chain $index broken at [$inst getName]"
    }
    set previous $inst
  }
}

# chain record for the later stages
set channel [open [file join $::env(RESULTS_DIR) 4_scan_chains.tsv] w]
puts $channel "# chain\tdomain\tflops\tinversions\tscan_in\tscan_out"
foreach fields $chain_lines {
  puts $channel [join $fields \t]
}
puts $channel "# flop\tchain\tposition\tinstance"
foreach fields $chain_lines {
  set index [lindex $fields 1]
  set position 0
  foreach inst $new_order($index) {
    puts $channel "flop\t$index\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $channel
puts [format "scan_reorder: %d scan inputs moved, %d buffers removed, leaf changes %d to %d, wire %.0f um to %.0f um" \
  $moved $removed $leaf_changes_before $leaf_changes_after \
  [expr {$wire_before / double($::scan_units)}] [expr {$wire_after / double($::scan_units)}]]
