# transition limits
set_max_transition 70 [current_design]
set_max_transition -data_path 70 [all_clocks]
set_max_transition -clock_path 40 [all_clocks]
