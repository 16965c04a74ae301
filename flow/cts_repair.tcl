set block [ord::get_db_block]

# Nets of a clock tree below a net, each with its inversion parity and
# whether it reaches a register or memory clock pin. Buffers and inverters are
# followed, and clock gates only where asked, so that a memory stays in its
# own gated domain.
proc ::clock_tree_nets {net through_gates} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net parity]
    set leaf 0
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend children [[$inst findITerm Y] getNet] $parity
      } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
        lappend children [[$inst findITerm Y] getNet] [expr {!$parity}]
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        if {$through_gates} {
          lappend children [[$inst findITerm GCLK] getNet] $parity
        }
      } else {
        set leaf 1
      }
    }
    lappend found [list $net $parity $leaf]
    foreach {child child_parity} $children {
      if {$child ne "NULL"} {
        lappend pending $child $child_parity
      }
    }
  }
  return $found
}

proc ::clock_net_driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [$driver getAvgXY]
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getFirstPinLocation]
  }
  return {0 0 0}
}

# Memories onto their own tree: a memory with a leaf buffer close by takes
# that leaf, and one without gets a buffer of its own at its pin, fed from the
# net above the nearest leaf, so that it is clocked about when the registers
# are and not at the end of a long leaf wire.
set memory_buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set near_leaf [expr {$::env(MEMORY_CLOCK_LEAF_UM) * [$block getDbUnitsPerMicron]}]
set attached 0
set buffered 0
foreach {inst_name net_name} $::memory_clock_pins {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock tree: clock net $net_name of $inst_name is gone"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "clock tree: clock pin of $inst_name has no shape"
  }
  set best ""
  set best_distance 0
  foreach entry [::clock_tree_nets $net 0] {
    lassign $entry leaf_net parity leaf
    if {!$leaf || $parity} {
      continue
    }
    lassign [::clock_net_driver_location $leaf_net] ok x y
    if {!$ok} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf net of $net_name for $inst_name"
  }
  set leaf_driver [$best getFirstOutput]
  set parent ""
  if {$leaf_driver ne "NULL"} {
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
  }
  if {$best_distance <= $near_leaf || $parent eq "" || $parent eq "NULL"} {
    $iterm connect $best
    incr attached
    puts [format "clock tree: %s on leaf %s, %.1f um from its driver" $inst_name [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    continue
  }
  set buffer_name "clkbuf_memory_$buffered"
  set buffer [odb::dbInst_create $block $memory_buffer_master $buffer_name]
  set buffer_net [odb::dbNet_create $block "clknet_memory_$buffered"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
  puts "clock tree: $inst_name on its own buffer $buffer_name below [$parent getName]"
}
puts "clock tree: $attached memory clock pins on register leaf nets, $buffered on buffers of their own"
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock wires above the leaf buffers get double width and spacing on the
# trunk layers. Leaf nets keep the default rule, since they end on M1 pins in
# crowded rows.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set trunk_nets 0
foreach name {core_clk hclk} {
  foreach entry [::clock_tree_nets [[$block findBTerm $name] getNet] 1] {
    lassign $entry net parity leaf
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
    }
  }
}
puts "clock tree: $trunk_nets nets above the leaf buffers on the trunk rule"

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
