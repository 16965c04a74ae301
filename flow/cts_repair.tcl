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

# arrivals on the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] signal_wires.tcl]
estimate_parasitics -placement

# The memories need 50 ps of hold on every input at both corners, since their
# views are typical only. Each memory gets a buffer of its own at its clock
# pin, fed from a net of its own domain close by whose arrival leads the mean
# clock arrival of the registers driving its inputs by MEMORY_CLOCK_LEAD_PS,
# so that hold at its pins is met without delay buffers. A memory found later
# than that once its buffer is timed moves to the next earlier net, and one
# found far earlier to the next later net, since its read data then misses
# hold at the read registers.
proc ::pin_early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc ::memory_register_clock_pins {inst} {
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
    }
  }
  set pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[regexp {/CLK$} [get_full_name $start]]} {
      lappend pins $start
    }
  }
  if {[llength $pins] == 0} {
    error "clock tree: no register drives the inputs of [$inst getName]"
  }
  return $pins
}

proc ::mean_early_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set memory_buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set memory_lead $::env(MEMORY_CLOCK_LEAD_PS)
set memory_buffer_delay $::env(MEMORY_CLOCK_BUFFER_PS)
set memory_reach [expr {$::env(MEMORY_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron]}]
set memory_index 0
array set memory_candidates {}
array set memory_registers {}
array set memory_buffer {}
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
  set memory_registers($inst_name) [::memory_register_clock_pins $inst]
  set target [expr {[::mean_early_arrival $memory_registers($inst_name)] - $memory_lead - $memory_buffer_delay}]

  # nets of the memory's own domain within reach, latest first
  set reach $memory_reach
  set candidates {}
  while {[llength $candidates] == 0} {
    foreach entry [::clock_tree_nets $net 0] {
      lassign $entry candidate parity leaf
      if {$parity || [string match clknet_memory_* [$candidate getName]]} {
        continue
      }
      lassign [::clock_net_driver_location $candidate] ok x y
      if {!$ok || abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        continue
      }
      set driver [$candidate getFirstOutput]
      set arrival 0.0
      if {$driver ne "NULL"} {
        set arrival [::pin_early_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      }
      lappend candidates [list [$candidate getName] $arrival]
    }
    set reach [expr {$reach * 2}]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set choice 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    if {abs([lindex $candidates $index 1] - $target) < abs([lindex $candidates $choice 1] - $target)} {
      set choice $index
    }
  }
  set memory_candidates($inst_name) [list $choice $candidates]

  set buffer [odb::dbInst_create $block $memory_buffer_master "clkbuf_memory_$memory_index"]
  set buffer_net [odb::dbNet_create $block "clknet_memory_$memory_index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet [lindex $candidates $choice 0]]
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set memory_buffer($inst_name) $buffer
  incr memory_index
}
global_connect
detailed_placement

# timed arrivals, and a step where a memory comes too late or too early
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach {inst_name net_name} $::memory_clock_pins {
    set lead [expr {[::mean_early_arrival $memory_registers($inst_name)] - [::pin_early_arrival "$inst_name/clk"]}]
    lassign $memory_candidates($inst_name) choice candidates
    if {$lead < $memory_lead - 10 && $choice + 1 < [llength $candidates]} {
      incr choice
    } elseif {$lead > $memory_lead + 30 && $choice > 0} {
      incr choice -1
    } else {
      continue
    }
    set buffer $memory_buffer($inst_name)
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet [lindex $candidates $choice 0]]
    $buffer setDoNotTouch 1
    set memory_candidates($inst_name) [list $choice $candidates]
    incr moved
  }
  if {$moved == 0} {
    break
  }
}

# port budgets against the built tree
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] signal_wires.tcl]
estimate_parasitics -placement
foreach {inst_name net_name} $::memory_clock_pins {
  set register_mean [::mean_early_arrival $memory_registers($inst_name)]
  set arrival [::pin_early_arrival "$inst_name/clk"]
  lassign $memory_candidates($inst_name) choice candidates
  puts [format "clock tree: %s below %s, clocked at %.1f ps, %.1f ps ahead of its registers' mean" \
    $inst_name [lindex $candidates $choice 0] $arrival [expr {$register_mean - $arrival}]]
}

source [file join [file dirname [info script]] tree_clearance.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Hold is repaired on the built tree, and setup waits for the global routes:
# on placement estimates the tree step's setup repair inserted 6,050 buffers
# (trial 1) or 14,643 (trial 2), rebuilding whole trees for a few hundred ends.
repair_timing_helper -hold

# The hold repair also mends the setup that its hold buffers take, once with
# 18,208 buffers (route-13, trial 13); setup waits for the global routes, so
# those buffers and inverters are taken out again.
source [file join [file dirname [info script]] setup_repeaters.tcl]
remove_setup_repeaters "clock tree"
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

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "clock tree: [llength [$block getInsts]] instances, $hold_buffers hold buffers"

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
