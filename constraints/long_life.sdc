# Cell delays carry 5% of variation and 6% of ageing late (1.05 x 1.06), on
# data and clock alike and at every corner.
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The memory macros have a typical view only, so they get 10% each way before
# ageing (1.10 x 1.06 late).
set macro_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory == 1"]]
if {[llength $macro_cells]} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.166 $macro_cells
}

# transition limits
set_max_transition 70 [current_design]
set_max_transition -data_path 70 [all_clocks]
set_max_transition -clock_path 40 [all_clocks]
