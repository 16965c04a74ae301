# laypnr's own options for the clock tree, routing and ECO stages

# The reset and crossing paths that the constraints leave out of reach would
# otherwise stop the repair early for every path, so the repair goes on to
# close the ends that it can reach.
set_opt_config -close_reachable 1
