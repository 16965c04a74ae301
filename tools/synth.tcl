# gatesyn script; every input comes from tools/flow.mk through the environment

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first and the macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)

# SLVT is held well under its cap of 32% of the cells by a higher price on
# leakage than the default of 0.04. The clock tree counts as no latency,
# because the port delays count from the mean clock arrival at the registers.
# With the default tree the port paths seemed to miss by its 160 ps, and
# gatesyn then relaxed the whole clock (FLOW-042).
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) latency 0]

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enabled registers get clock gates in place of their hold multiplexers. The
# gates' test enables are tied low here and join scan_en after the floorplan.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# design
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)
# The reset synchronizer stays whole, so that its test-mode bypass is a gate
# of its own, which the case analysis of test_mode then cuts.
set_keep_hierarchy reset_synchronizer
link_design

# constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist -flat $::env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
report_memories > $reports/memories.txt
