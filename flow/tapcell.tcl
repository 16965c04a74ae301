# The pin channels keep their rows up to two sites from the macro edges, and
# rows end one row short of a macro above or below, where the rail would
# otherwise lie on the macro's obstruction.
cut_rows -halo_width_x 0.108 -halo_width_y 0.270

# Every cell must lie within 30 um of a tap along both of its wells. A tap
# serves the wells that its row shares with the rows above and below, so in
# a stack of row pieces of one extent every other row gets taps, and so do
# the top and bottom rows. Along a row the taps stand at most 54 um apart,
# which leaves no cell centre more than 27 um from one. The kit's tap
# placement relies on end caps and skips short rows beside the macros, which
# would double the taps, so they are placed here.
set tap_pitch 54.0

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

# row pieces by extent
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] $row]
}

set taps 0
dict for {extent rows} $pieces {
  lassign $extent low high
  set site [[[lindex $rows 0 1] getSite] getWidth]
  set count [expr {int(ceil(double($high - $low) / ($tap_pitch * $unit)))}]
  set rows [lsort -integer -index 0 $rows]
  set previous_y ""
  set stack_index 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y row
    set row_height [[$row getSite] getHeight]
    if {$previous_y eq "" || $y - $previous_y != $row_height} {
      set stack_index 0
    }
    set previous_y $y
    set next [lindex $rows [expr {$index + 1}]]
    set last [expr {$next eq "" || [lindex $next 0] - $y != $row_height}]
    if {$stack_index % 2 == 0 || $last} {
      for {set k 0} {$k < $count} {incr k} {
        set centre [expr {$low + ($k + 0.5) * ($high - $low) / $count}]
        set x [expr {$low + round(($centre - $tap_width / 2.0 - $low) / $site) * $site}]
        set x [expr {max($low, min($x, $high - $tap_width))}]
        set inst [odb::dbInst_create $block $tap_master "TAP_$taps"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr taps
      }
    }
    incr stack_index
  }
}
puts "tapcell: $taps taps in [llength [$block getRows]] row pieces"
