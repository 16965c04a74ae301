# Nets of the clock trees that drive a buffer, an inverter or a clock gate,
# found from the clock ports through the tree's cells.
proc ::clock_trunk_nets {ports} {
  set block [ord::get_db_block]
  set trunk {}
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock trunk: port $port has no net"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set is_trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
        set is_trunk 1
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
        set is_trunk 1
      }
    }
    if {$is_trunk} {
      lappend trunk $net
    }
  }
  return $trunk
}

# The global router keeps the trunk on M5 to M7 by its clock layer range; the
# detailed router and the repairs keep to it where the layout tool takes a
# layer range for each net.
set ::clock_trunk [::clock_trunk_nets {core_clk hclk}]
puts "clock trunk: [llength $::clock_trunk] nets kept on M5 to $::env(MAX_ROUTING_LAYER)"

# The tree is balanced on wires about as long as its pins' span, so the
# trunk is bounded to that span where the layout tool takes a length for each
# net: on route-8 one branch of the framer's gated tree, 93 um across, was led
# 214 um round the crowded corridor, and its 40 ps of wire delay and 122 ps
# of slew made a sample port register late against the mean arrival.
source $::env(NET_SPAN_TCL)
set ::clock_trunk_bounds [::net_length_bounds $::clock_trunk]
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}
