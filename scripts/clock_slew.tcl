# Slew at every input pin of the clock network, from the clock ports through
# buffers, inverters and the clock pins of clock gates, one corner and mode a
# session; run by scripts/clock_slew_check.py, which judges the figures.
foreach name {SLEW_LIBS SLEW_NETLIST SLEW_TOP SLEW_SPEF SLEW_SDC SLEW_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_slew: $name is not set"
  }
}
foreach path [concat $::env(SLEW_LIBS) $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
  if {![file exists $path]} {
    error "clock_slew: $path not found"
  }
}
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
foreach file $::env(SLEW_SDC) {
  source $file
}
set_propagated_clock [all_clocks]

set front {}
foreach port $::env(SLEW_PORTS) {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    error "clock_slew: clock port $port has no net"
  }
  lappend front $net
}
set seen [dict create]
set count 0
while {[llength $front] > 0} {
  set front [lassign $front net]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set name [get_full_name $load]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    incr count
    set cell [get_property [get_cells -of_objects $load] ref_name]
    set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    puts [format "clock_slew: pin %s %s %.3f" $name $cell $slew]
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
puts "clock_slew: pins $count"
