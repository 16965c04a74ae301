foreach name {ROUTE_DEF_IN ROUTE_NETS ROUTE_DEF_OUT ROUTE_THREADS ROUTE_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "route nets: $name is not set"
  }
}
if {[file normalize $::env(ROUTE_DEF_IN)] eq [file normalize $::env(ROUTE_DEF_OUT)]} {
  error "route nets: ROUTE_DEF_OUT must differ from ROUTE_DEF_IN"
}
set start [clock milliseconds]
proc step_done {step} {
  puts [format "route nets: %s done at %.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}
set work [file rootname $::env(ROUTE_DEF_OUT)]
set python [expr {[info exists ::env(ROUTE_PYTHON)] ? $::env(ROUTE_PYTHON) : "python3"}]
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir hold_nets.tcl]
set_thread_count $::env(ROUTE_THREADS)

foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF_IN)
set block [ord::get_db_block]
step_done "reading"

# nets to route
set channel [open $::env(ROUTE_NETS)]
set names {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    lappend names $name
  }
}
close $channel
if {[llength $names] == 0} {
  error "route nets: $::env(ROUTE_NETS) names no net"
}
if {[llength [lsort -unique $names]] != [llength $names]} {
  error "route nets: $::env(ROUTE_NETS) names a net twice"
}
set routed_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {\\(.)} $name {\1}]]
  }
  if {$net eq "NULL"} {
    error "route nets: no net $name in $::env(ROUTE_DEF_IN)"
  }
  if {[$net isSpecial]} {
    error "route nets: $name is a special net"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "route nets: $name has fewer than two pins"
  }
  if {[$net getWire] ne "NULL"} {
    puts "route nets: $name has wiring, which is routed anew"
    odb::dbWire_destroy [$net getWire]
  }
  set routed([$net getName]) 1
  lappend routed_nets $net
}

proc held_signature {nets} {
  set boxes 0
  set sum 0
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr boxes
        set sum [expr {($sum * 31 + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]) % 2305843009213693951}]
      }
    }
  }
  return [list $boxes $sum]
}

set routed_names {}
foreach net $routed_nets {
  dict set routed_names [$net getName] 1
}
lassign [hold_nets $block $routed_names] held_nets unlisted shape_count
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
if {[llength $unlisted] > 0} {
  error "route nets: [llength $unlisted] nets without wiring are not in $::env(ROUTE_NETS): [join [lrange $unlisted 0 9] { }]"
}
set held_before [held_signature $held_nets]
puts "route nets: [llength $names] nets to route, [llength $held_nets] nets held with $shape_count shapes"
step_done "holding"

# routing; clock trunk nets keep the trunk's layers and length bounds
# (flow/clock_trunk_nets.tcl), through the layout tool's commands in
# CLOCK_TRUNK_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ROUTE_CLOCK_TRUNK)] && $::env(ROUTE_CLOCK_TRUNK)} {
  foreach name {NET_SPAN_TCL CLOCK_TRUNK_TCL} {
    if {![info exists ::env($name)]} {
      error "route nets: $name is not set for the clock trunk"
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M5-$::env(MAX_ROUTING_LAYER)
  source $::env(NET_SPAN_TCL)
  set ::clock_trunk $routed_nets
  set ::clock_trunk_bounds [::net_length_bounds $::clock_trunk]
  source $::env(CLOCK_TRUNK_TCL)
  puts "route nets: [llength $::clock_trunk] nets on the clock trunk's layers, M5 to $::env(MAX_ROUTING_LAYER)"
}
global_route -allow_congestion -verbose
set drc_report $work.drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  error "route nets: the router wrote no violation report"
}
set channel [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
step_done "routing"

# checks in this session
set failures {}
if {$router_violations > 0} {
  lappend failures "$router_violations router violations left ($drc_report)"
}
set unrouted {}
set areas {}
foreach net $routed_nets {
  set wire [$net getWire]
  set area {}
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$area eq ""} {
        set area $corners
      }
      lassign $area x_low y_low x_high y_high
      set area [list [expr {min($x_low, [lindex $corners 0])}] [expr {min($y_low, [lindex $corners 1])}] \
        [expr {max($x_high, [lindex $corners 2])}] [expr {max($y_high, [lindex $corners 3])}]]
    }
  }
  if {$area eq ""} {
    lappend unrouted [$net getName]
  } else {
    lappend areas $area
  }
}
if {[llength $unrouted] > 0} {
  lappend failures "[llength $unrouted] nets without wiring: [join [lrange $unrouted 0 9] { }]"
}
set held_after [held_signature $held_nets]
set rewired 0
foreach net $held_nets {
  if {![$net isSpecial] || [$net getWire] ne "NULL"} {
    incr rewired
  }
}
if {$held_after ne $held_before || $rewired > 0} {
  lappend failures "held wiring changed in the routing session ($held_before against $held_after, $rewired nets)"
}
if {[llength $failures] > 0} {
  error "route nets: [join $failures {; }]"
}

# only the routed nets keep wiring in the routing DEF, and that wiring is
# spliced into the input DEF, whose other lines stay as they are
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set routing_def $work.routing.def
write_def $routing_def
exec $python $eco_dir/splice_def.py --nets $::env(ROUTE_NETS) --routing $routing_def \
  $::env(ROUTE_DEF_IN) $::env(ROUTE_DEF_OUT) >@ stdout 2>@ stderr
step_done "splicing"

# the output read again as it stands, in a session of its own
set margin 2000
set ::env(ROUTE_CHECK_AREAS) [lmap area $areas {
  lassign $area x_low y_low x_high y_high
  list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]
}]
exec [info nameofexecutable] -exit $eco_dir/route_check.tcl >@ stdout 2>@ stderr
puts [format "route nets: %d nets routed, %d nets held unchanged, %.1f s" \
  [llength $names] [llength $held_nets] [expr {([clock milliseconds] - $start) / 1000.0}]]
