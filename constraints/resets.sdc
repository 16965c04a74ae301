# core_rst_n is asserted asynchronously and released through the reset
# synchronizer, so the delay bound alone times it and removal is not checked.
if {$sdc_mode ne "shift"} {
  set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}
