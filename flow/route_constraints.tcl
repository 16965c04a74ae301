# The stage loads the constraints as written at the end of the last stage, so
# the port budgets are read again against the tree as it now stands.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
