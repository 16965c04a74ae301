# The pin channels keep their rows up to two sites from the macro edges, and
# rows end one row short of a macro above or below, where the rail would
# otherwise lie on the macro's obstruction.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.108 \
  -halo_width_y 0.270

# The kit's tap rule leaves out short rows beside macros, which the pin
# channels are made of, so every row that still has no tap gets one here.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set covered 0
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= $low && $x < $high} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $low [$box yMin]
    $inst setPlacementStatus FIXED
    incr added
  }
}
puts "tapcell: $added rows had no tap and got one"
