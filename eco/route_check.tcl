set_thread_count $::env(ROUTE_THREADS)
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF_OUT)
set block [ord::get_db_block]
set failures {}

# a routed net must join all its pins by metal and cuts alone: shapes on one
# layer that overlap or touch are joined, and a via joins its own shapes
proc find_root {parents node} {
  upvar $parents parent
  while {$parent($node) != $node} {
    set node $parent($node)
  }
  return $node
}

proc net_pieces {net} {
  set shapes {}
  set pins {}
  set node 0
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
      }
    }
    lappend pins $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    lappend pins $node
    incr node
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set x [expr {[$shape xMin] - [$via_box xMin]}]
        set y [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
      }
      incr node
    }
  }

  for {set index 0} {$index < $node} {incr index} {
    set parent($index) $index
  }
  set count [llength $shapes]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $shapes $first] layer x_low y_low x_high y_high first_node
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $shapes $second] other_layer other_x_low other_y_low other_x_high other_y_high second_node
      if {$layer ne $other_layer || $other_x_low > $x_high || $other_x_high < $x_low ||
          $other_y_low > $y_high || $other_y_high < $y_low} {
        continue
      }
      set parent([find_root parent $first_node]) [find_root parent $second_node]
    }
  }
  set roots {}
  foreach pin $pins {
    lappend roots [find_root parent $pin]
  }
  return [llength [lsort -unique $roots]]
}

# wiring of the routed nets
set channel [open $::env(ROUTE_NETS)]
set names [lsearch -all -inline -not [lmap line [split [read $channel] \n] {string trim $line}] {}]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {\\(.)} $name {\1}]]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend failures "$name has no wiring in $::env(ROUTE_DEF_OUT)"
    continue
  }
  set pieces [net_pieces $net]
  if {$pieces != 1} {
    lappend failures "$name is open, its pins lie in $pieces pieces"
  }
}

# rules around each routed net
set report [file rootname $::env(ROUTE_DEF_OUT)].check_drc.rpt
set violations 0
set index 0
foreach area $::env(ROUTE_CHECK_AREAS) {
  drt::check_drc -output_file $report.$index -box $area
  set channel [open $report.$index]
  incr violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  incr index
}
if {$index != [llength $names]} {
  lappend failures "[llength $names] nets but $index areas to check"
}
if {$violations > 0} {
  lappend failures "$violations rule violations around the routed nets ($report.*)"
}
if {[llength $failures] > 0} {
  error "route check: [join $failures {; }]"
}
puts "route check: [llength $names] nets routed, each joins its pins, no rule violations in $index areas"
