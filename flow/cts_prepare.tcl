# options of the layout tool, kept with the tool's own files
if {[info exists ::env(STAGE_TOOL_TCL)]} {
  source $::env(STAGE_TOOL_TCL)
}

read_sdc $::env(CLOCK_TREE_SDC)

# Clock wires are estimated on M5, where the tree above the leaf buffers runs,
# and not with the platform's default, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] signal_wires.tcl]

# The memories leave their clock nets while the tree is built, so that the
# builder gives them no macro tree of their own, and join the register tree
# in the tree step's closing hook.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock tree: memory [$inst getName] has no clock net"
  }
  lappend ::memory_clock_pins [$inst getName] [$net getName]
  $iterm disconnect
}
puts "clock tree: [expr {[llength $::memory_clock_pins] / 2}] memory clock pins taken off their nets"
