# D pins of a bit synchronizer's first stage, found by instance name
proc synchronizer_input {name} {
  set cells [get_cells -hierarchical *${name}?stage?0?*]
  if {[llength $cells] != 1} {
    error "constraints: $name has [llength $cells] first stages"
  }
  return [get_pins -of_objects $cells -filter "name == D"]
}

# Clock and data pins of registers found by name. Exceptions name pins, not
# cells, because those on cells are lost when scan swaps the flops.
proc register_clocks {patterns} {
  return [get_pins -of_objects [get_cells -hierarchical $patterns] -filter "name == CLK"]
}
proc register_inputs {patterns} {
  return [get_pins -of_objects [get_cells -hierarchical $patterns] -filter "name == D"]
}

# The crossings keep their bounds in shift as well, where the capture cycles
# of a pattern take the synchronizers' functional inputs; no chain runs
# between the clocks. The bound is the functional core period in both modes.
set crossing_bound 690
# Request and acknowledge of the register bridge are four-phase handshakes
# behind two-flop synchronizers, so only their transport is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -to [synchronizer_input u_request_sync]
set_false_path -hold -to [synchronizer_input u_request_sync]
set_max_delay $crossing_bound -ignore_clock_latency -to [synchronizer_input u_acknowledge_sync]
set_false_path -hold -to [synchronizer_input u_acknowledge_sync]

# The synchronized core reset tells the fabric side whether the core answers.
set_max_delay $crossing_bound -ignore_clock_latency -to [synchronizer_input u_core_active_sync]
set_false_path -hold -to [synchronizer_input u_core_active_sync]

# hresetn clears the bridge's core half through its own synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to [synchronizer_input u_fabric_reset_sync]
set_false_path -hold -to [synchronizer_input u_fabric_reset_sync]

# The held command is stable from before the request rises until after the
# core has taken it, and the answer is stable while the acknowledge is high,
# so these words cross without synchronizers within one core cycle.
set held_command [register_clocks {*bridge?held_write* *bridge?held_address* *bridge?held_data*}]
set core_command [register_inputs {*bridge?reg_write* *bridge?reg_address*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_command -to $core_command
set_false_path -hold -from $held_command -to $core_command
set core_answer [register_clocks {*bridge?answer_error* *bridge?answer_data*}]
set fabric_answer [register_inputs {*bridge?response_error* *bridge?response_read_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_answer -to $fabric_answer
set_false_path -hold -from $core_answer -to $fabric_answer
