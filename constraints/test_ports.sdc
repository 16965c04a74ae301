# A chain runs on one clock, found from the register at its port. An unstitched
# port reaches no register and stays on core_clk.
proc scan_port_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set registers [sta::get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set registers [sta::get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        return [get_name $clock]
      }
    }
  }
  return core_clk
}

foreach port [get_ports scan_in[*]] {
  set outside [at_mean_arrival [scan_port_clock $port]]
  set_input_delay {*}$outside -max $default_input $port
  set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports scan_out[*]] {
  set outside [at_mean_arrival [scan_port_clock $port]]
  set_output_delay {*}$outside -max $default_output $port
  set_output_delay {*}$outside -min 0 $port
}

# scan_en changes twice in each scan pattern. Its budget counts against both
# clocks, since a chain runs on each, and the shift mode times it at the shift
# period to every scan enable and clock gate test enable. test_mode is held by
# case analysis in every signed-off mode: it is static and has no budget. The
# layout's ECO lifts its case analysis to repair the slew of the nets below
# it, and gives it scan_en's delay on core_clk for that.
if {$sdc_mode eq "flow"} {
  set test_controls [get_ports {scan_en test_mode}]
} else {
  set test_controls [get_ports scan_en]
}
set_input_delay {*}$core_outside -max $default_input $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
if {$sdc_mode ne "func"} {
  set_input_delay {*}$hclk_outside -max $default_input -add_delay [get_ports scan_en]
  set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  # Layout only: the shift mode times scan_en's setup at the shift period, so
  # the 690 ps setup to the scan enables is not repaired.
  set_false_path -setup -from [get_ports scan_en]
}
