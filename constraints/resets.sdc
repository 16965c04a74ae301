# core_rst_n is asserted asynchronously and released through the reset
# synchronizers, so the delay bound alone times it and removal is not checked.
# The bound ignores clock latency, so the budget counts from the ideal edge.
if {$sdc_mode ne "shift"} {
  set reset_port [get_ports core_rst_n]
  set_input_delay -clock core_clk -max $default_input $reset_port
  set_input_delay -clock core_clk -min 0 $reset_port
  set_max_delay $core_period -ignore_clock_latency -from $reset_port
  set_false_path -hold -from $reset_port

  # Outside scan, core_rst_n acts only through the synchronizers' clear pins;
  # the test-mode bypass that synthesis merges into the next gates is held
  # off. Assertion then reaches the synchronous resets, the clock gate
  # enables, in_ready and out_valid without a clock, and the access reset
  # copy through its own two flops. The reset is held for at least 16 cycles,
  # so the edge at which each register takes it does not matter, and the two
  # ports fall asynchronously by design.
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
  set_false_path -from $reset_port -to [concat [all_registers -data_pins] $gate_enables [all_outputs]]
}
