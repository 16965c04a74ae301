# constraints on the stitched netlist, then the scan enable's own tree ahead
# of the slew repair
source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# chain ends held by the stitch through the global placement
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place_resize: $released chain end flops released"
