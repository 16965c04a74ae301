# core_rst_n is asserted asynchronously and released through the reset
# synchronizer, so only its propagation is bounded and removal is not checked.
if {$sdc_mode ne "shift"} {
  set_max_delay 690 -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}
