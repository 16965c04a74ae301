# laypnr's options for the timing models

# laypnr times the inputs of a gate that one signal drives as switching
# together, and sign-off times them one by one. The models are written as
# sign-off times the block: with the default, a sample input that drives two
# pins of one OA222x2 came out 15 ps faster at the slow corner, and the hold
# arcs of the sample ports up to 17 ps above flat timing (route-9).
set_joint_inputs 0
