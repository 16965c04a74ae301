# The flow's synthesis script, run with the inner stages written as hints
# for eqcheck. The stages do not change the netlist.

rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}

source tools/synth.tcl
