# laypnr's own options for the clock tree, routing, ECO, final and view stages

# The reset and crossing paths that the constraints leave out of reach would
# otherwise stop the repair early for every path, so the repair goes on to
# close the ends that it can reach.
set_opt_config -close_reachable 1

# Where the router left shorts, the extraction keeps its result and lists each
# fault as a warning, so that the stage goes on and sign-off judges the layout.
set ::extraction_options -allow_connection_faults
