foreach name {VIEW_LIBS VIEW_NETLIST VIEW_TOP VIEW_SPEF VIEW_SDC VIEW_CORNER VIEW_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_timing: $name is not set"
  }
}
foreach path [concat $::env(VIEW_LIBS) $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file exists $path]} {
    error "view_timing: $path not found"
  }
}

# one corner a session, as the views were written
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# Port figures count from the clock edge at the block's pin, so a source
# latency in the constraints would move them all.
set channel [open $::env(VIEW_SDC)]
set constraints [read $channel]
close $channel
if {[regexp -line {^\s*set_clock_latency\M.*$} $constraints line]} {
  error "view_timing: the constraints set a clock latency ($line)"
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set figures [open $::env(VIEW_FIGURES).part w]
puts $figures "corner\t$::env(VIEW_CORNER)"
puts "view_timing: worst setup slack [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps"

# clocks and their edges
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "view_timing: clock [get_name $clock] has [llength $sources] sources"
  }
  set port [get_full_name [lindex $sources 0]]
  lappend clock_ports $port
  set rising([get_name $clock]) [lindex [$clock waveform] 0]
  puts $figures "clock\t[get_name $clock]\t$port\t[get_property [get_ports $port] slew_max_rise]\t[get_property [get_ports $port] slew_max_fall]"
}

proc edge_name {end} {
  return [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
}

# setup and hold behind each input, against the clock at its pin
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  puts $figures "input\t$name\t[get_property $port slew_max_rise]\t[get_property $port slew_max_fall]"
  foreach transition {rise fall} {
    foreach delay {max min} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        set internal [expr {[$end data_arrival_time] - [$start arrival]}]
        set role [$end check_role]
        if {[$end is_path_delay]} {
          set kind path_delay
          set clock -
          set value $internal
        } elseif {$role in {setup hold recovery removal}} {
          set kind ${role}_[edge_name $end]
          set clock [get_name [$end target_clk]]
          if {$delay eq "max"} {
            set value [expr {$internal + [$end margin] - [$end target_clk_delay]}]
          } else {
            set value [expr {[$end target_clk_delay] + [$end margin] - $internal}]
          }
        } else {
          set kind [string map {" " _} $role]
          set clock -
          set value $internal
        }
        puts $figures "figure\t$name\t$kind\t$delay\t$clock\t$transition\t[ps $value]\t[ps [$end slack]]\t[get_full_name [$end pin]]"
      }
    }
  }
}

# clock to output, from the rising clock edge at the clock's pin
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts $figures "output\t$name\t[format %.4f [expr {$load * 1e15}]]"
  foreach clock [all_clocks] {
    foreach transition {rise fall} {
      foreach delay {max min} {
        foreach end [find_timing_paths -rise_from $clock -${transition}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set start [[$end path] start_path]
          set start_name [get_full_name [$start pin]]
          if {[llength [get_ports -quiet $start_name]]} {
            set kind through
            set value [expr {[$end data_arrival_time] - [$start arrival]}]
          } else {
            set kind rising_edge
            set value [expr {[$end data_arrival_time] - [$end source_clk_latency] - $rising([get_name $clock])}]
          }
          puts $figures "figure\t$name\t$kind\t$delay\t[get_name $clock]\t$transition\t[ps $value]\t[ps [$end slack]]\t$start_name"
        }
      }
    }
  }
}

puts $figures "end"
close $figures
file rename -force $::env(VIEW_FIGURES).part $::env(VIEW_FIGURES)
puts "view_timing: wrote $::env(VIEW_FIGURES)"
