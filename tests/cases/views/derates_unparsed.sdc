set late_cell_derate 1.113
set_timing_derate -late -cell_delay $late_cell_derate
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# transition limits
set_max_transition 70 [current_design]
set_max_transition -data_path 70 [all_clocks]
set_max_transition -clock_path 40 [all_clocks]
