# The stock placement steps load the constraints as written after the
# floorplan, before the chains were stitched, so they are read again here and
# each scan port takes the clock of its chain.
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] signal_wires.tcl]
