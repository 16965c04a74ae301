# gatesyn script; every input comes from tools/flow.mk through the environment

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first and the macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)

# SLVT is held well under its cap of 32% of the cells by a higher price on
# leakage than the default of 0.04.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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
