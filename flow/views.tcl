source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output times and hides hold misses at the top.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::extraction_options {}
if {[info exists ::env(STAGE_TOOL_TCL)]} {
  source $::env(STAGE_TOOL_TCL)
}

# constraints without the driving cells, which name a cell of the slow library
# and would be counted into every arc of the model
set channel [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $channel]
close $channel
set kept [lsearch -all -inline -not -regexp [split [string map [list "\\\n" " "] $constraints] "\n"] {^\s*set_driving_cell\M}]
set view_sdc $views/${design}_${corner}_model.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $view_sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
write_spef $views/${design}_${corner}.spef
read_spef $views/${design}_${corner}.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_${corner} $views/${design}_${corner}.lib

# corner-free views, written with the first corner
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $views/$design.sdc
}
