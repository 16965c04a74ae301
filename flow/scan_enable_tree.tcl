# A planned buffer tree for scan_en, laid before the slew repair. The repair
# alone buffered its 14,175 loads with about 2,300 buffers, net by net
# (place-4, route-4); boxes of sinks with one buffer each need about 500.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc ::scan_enable_source {block} {
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan enable tree: no net on port scan_en"
  }
  set net [$bterm getNet]

  # a lone buffer at the port is the tree's source
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Groups of items by square boxes, each group at most max_items, as lists of
# {x y item}; a box with more is cut in two along its longer side.
proc ::scan_enable_groups {items box_size max_items} {
  set boxes [dict create]
  foreach entry $items {
    lassign $entry x y
    dict lappend boxes [list [expr {int($x / $box_size)}] [expr {int($y / $box_size)}]] $entry
  }
  set groups {}
  set pending [dict values $boxes]
  while {[llength $pending] > 0} {
    set pending [lassign $pending group]
    if {[llength $group] <= $max_items} {
      lappend groups $group
      continue
    }
    set xs [lmap entry $group {lindex $entry 0}]
    set ys [lmap entry $group {lindex $entry 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -real -index $index $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

proc ::scan_enable_centre {group} {
  set x 0.0
  set y 0.0
  foreach entry $group {
    set x [expr {$x + [lindex $entry 0]}]
    set y [expr {$y + [lindex $entry 1]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

set source_net [::scan_enable_source $block]
set items {}
foreach iterm [$source_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set location [[$iterm getInst] getLocation]
    set x [lindex $location 0]
    set y [lindex $location 1]
  }
  lappend items [list [expr {double($x) / $unit}] [expr {double($y) / $unit}] $iterm]
}
puts "scan enable tree: [llength $items] loads on [$source_net getName]"

# levels: box size in um, most loads of one buffer, buffer cell
set levels {
  {12.0 40 BUFx6f_ASAP7_75t_L}
  {50.0 16 BUFx12f_ASAP7_75t_L}
  {150.0 10 BUFx12f_ASAP7_75t_L}
}
set buffers 0
set level_index 0
foreach level $levels {
  lassign $level box_size max_items cell
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan enable tree: no cell $cell"
  }
  set next_items {}
  foreach group [::scan_enable_groups $items $box_size $max_items] {
    lassign [::scan_enable_centre $group] x y
    set name "scan_enable_${level_index}_$buffers"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType SIGNAL
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    lappend next_items [list $x $y [$inst findITerm A]]
    incr buffers
  }
  puts "scan enable tree: level $level_index, [llength $next_items] buffers of $cell"
  set items $next_items
  incr level_index
}
foreach entry $items {
  [lindex $entry 2] connect $source_net
}
global_connect
puts "scan enable tree: $buffers buffers, [llength $items] driven by [$source_net getName]"
