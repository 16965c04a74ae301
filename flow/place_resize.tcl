# constraints on the stitched netlist, then the scan enable's own tree ahead
# of the slew repair
source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
