# laypnr's repair of a routed layout: it times on its own extraction, repairs
# slew, setup and hold, routes each round and takes back a round that loses
# a check that had been met
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES) {*}$::extraction_options] \
  -repair_args {-skip_pin_swap -skip_gate_cloning} \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
