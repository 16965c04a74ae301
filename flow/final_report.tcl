utl::set_metrics_stage "finish__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(ROUTE_CONSTRAINTS_TCL)
set ::extraction_options {}
if {[info exists ::env(STAGE_TOOL_TCL)]} {
  source $::env(STAGE_TOOL_TCL)
}

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis, so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# final database, DEF and netlist
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# router violations
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
set channel [open $::env(REPORTS_DIR)/6_final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  puts "final: warning: $violations router violations, listed in 6_final_drc.rpt"
}

# parasitics, read once for each corner
# The rules hold one process model, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing and limits
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "final: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# static drop
dict for {net voltage} $::env(PWR_NETS_VOLTAGES) {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -error_file $::env(REPORTS_DIR)/$net.rpt
}
dict for {net voltage} $::env(GND_NETS_VOLTAGES) {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -error_file $::env(REPORTS_DIR)/$net.rpt
}

report_cell_usage
report_metrics 6 "finish"
