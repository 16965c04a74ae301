source $::env(SCAN_REPLACE_TCL)

# Synthesis ties the test enable of the clock gates that it infers low, so
# each is moved to scan_en here, or its registers would not shift.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    error "post_floorplan: clock gate [$inst getName] has no test enable"
  }
  if {$net eq $scan_enable} continue

  # the floorplan's timing repair may already have buffered scan_en
  set source $net
  set driver [$source getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
    set driver [$source getFirstOutput]
  }
  if {$source eq $scan_enable} continue

  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "post_floorplan: test enable of [$inst getName] is on [$net getName], neither scan_en nor a tie"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}
puts "post_floorplan: $moved clock gates take scan_en on their test enable"

# A swapped flop loses the exceptions that name its pins, so the constraints
# are read again on the scan netlist.
read_sdc $::env(FLOW_SDC)

# The swap makes the flops anew, so the port registers join their bands after it.
source $::env(PORT_REGISTERS_TCL)
