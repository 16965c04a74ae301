# Tree cells whose trunk pins lie under the M5 straps of the grid, or in the
# gap of a strap pair, have no way straight up to the trunk layers, and the
# router steps aside on M4 (route-9: 0.21 um at a leaf buffer's input between
# the overlap store's channel straps). Such cells are moved off the straps by
# whole sites before timing repair, and the rows are legalized again. A pin
# counts as clear where all of it lies 0.05 um or more from every strap: with
# one M5 pitch of it clear, the router still took a wide output pin in the gap
# of a strap pair and stepped to the next track on M4 (route-11, 0.24 um).
proc ::m5_straps {block} {
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}

# x ranges of a pin, shifted by dx, that keep the clearance from every strap
proc ::pin_free_spans {box dx straps clearance} {
  set free [list [list [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]]]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set low [expr {$x0 - $clearance}]
    set high [expr {$x1 + $clearance}]
    set kept {}
    foreach span $free {
      lassign $span left right
      if {$right <= $low || $left >= $high} {
        lappend kept $span
        continue
      }
      if {$left < $low} {
        lappend kept [list $left $low]
      }
      if {$right > $high} {
        lappend kept [list $high $right]
      }
    }
    set free $kept
  }
  return $free
}

# trunk pins of each tree cell
proc ::trunk_pins_by_cell {block} {
  array set pins {}
  foreach name {core_clk hclk} {
    foreach entry [::clock_tree_nets [[$block findBTerm $name] getNet] 1] {
      lassign $entry net parity leaf
      if {$leaf} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        lappend pins([$inst getName]) $iterm
      }
    }
  }
  return [array get pins]
}

proc ::pin_clear {iterm dx straps clearance} {
  set box [$iterm getBBox]
  set spans [::pin_free_spans $box $dx $straps $clearance]
  return [expr {[llength $spans] == 1 && [lindex $spans 0 0] == [$box xMin] + $dx && [lindex $spans 0 1] == [$box xMax] + $dx}]
}

proc ::blocked_tree_cells {block straps clearance} {
  set blocked {}
  foreach {name iterms} [::trunk_pins_by_cell $block] {
    foreach iterm $iterms {
      if {![::pin_clear $iterm 0 $straps $clearance]} {
        lappend blocked [list [$block findInst $name] $iterms]
        break
      }
    }
  }
  return $blocked
}

# fixed cells of each row, which a moved cell must not cover
proc ::fixed_spans_by_row {block} {
  array set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
  return [array get spans]
}

proc ::covers_fixed {inst dx fixed_spans} {
  set box [$inst getBBox]
  set left [expr {[$box xMin] + $dx}]
  set right [expr {[$box xMax] + $dx}]
  if {![dict exists $fixed_spans [$box yMin]]} {
    return 0
  }
  foreach span [dict get $fixed_spans [$box yMin]] {
    lassign $span x0 x1
    if {$right > $x0 && $left < $x1} {
      return 1
    }
  }
  return 0
}

set tree_strap_clearance [ord::microns_to_dbu 0.05]
set straps [::m5_straps $block]
set fixed_spans [::fixed_spans_by_row $block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 1} {$round <= 3} {incr round} {
  set blocked [::blocked_tree_cells $block $straps $tree_strap_clearance]
  puts "clock tree: [llength $blocked] tree cells with a trunk pin under the M5 straps, round $round"
  if {[llength $blocked] == 0} {
    break
  }
  set moved {}
  foreach entry $blocked {
    lassign $entry inst iterms
    lassign [$inst getLocation] x y
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
      set dx [expr {$step * $site_width}]
      if {[::covers_fixed $inst $dx $fixed_spans]} {
        continue
      }
      set clear 1
      foreach iterm $iterms {
        if {![::pin_clear $iterm $dx $straps $tree_strap_clearance]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setLocation [expr {$x + $dx}] $y
        $inst setPlacementStatus LOCKED
        lappend moved $inst
        break
      }
    }
  }

  # The moved cells hold their places and their neighbours make way.
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
}
foreach entry [::blocked_tree_cells $block $straps $tree_strap_clearance] {
  puts "clock tree: warning: [[lindex $entry 0] getName] keeps a trunk pin under the M5 straps"
}
