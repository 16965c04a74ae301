# one clock, and the project's clock-path transition limit
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 10 [get_ports clk]
set_max_transition -clock_path 40 [all_clocks]
