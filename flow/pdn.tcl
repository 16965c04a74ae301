# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core and macros
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $unit}]
set core_x1 [expr {[$core xMax] / $unit}]
set core_y0 [expr {[$core yMin] / $unit}]
set core_y1 [expr {[$core yMax] / $unit}]

# A macro's pin channel lies on the side that its signal pins face.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set side [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  lappend macros [list [expr {[$box xMin] / $unit}] [expr {[$box xMax] / $unit}] \
    [expr {[$box yMin] / $unit}] [expr {[$box yMax] / $unit}] $side]
}
if {[llength $macros] == 0} {
  error "pdn: no macros found"
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Bands that no macro, channel or macro column takes fill the rest of a span.
proc fill_gaps {pieces low high role} {
  set filled $pieces
  set edge $low
  foreach span [merge_spans [lmap piece $pieces {lrange $piece 0 1}]] {
    if {[lindex $span 0] > $edge + 0.01} {
      lappend filled [list $edge [lindex $span 0] $role]
    }
    set edge [lindex $span 1]
  }
  if {$high > $edge + 0.01} {
    lappend filled [list $edge $high $role]
  }
  return [lsort -real -index 0 $filled]
}

# columns, west to east, each with its pin side
# A macro column stands over most of the core's height. A lone macro that
# takes only part of it (the overlap store, at the south end of the engine
# band) makes no column: the band above it is the engine's and takes the
# engine's straps. Counted as a column, it left the engine band west of x =
# 152 um with a column's straps, and route-12 had its largest drop there
# (2.94% on VDD at 127.4, 52.7 um, above the overlap store).
set columns {}
foreach span [merge_spans [lmap macro $macros {lrange $macro 0 1}]] {
  lassign $span low high
  set height 0.0
  foreach macro $macros {
    if {[lindex $macro 0] >= $low && [lindex $macro 1] <= $high} {
      set height [expr {$height + [lindex $macro 3] - [lindex $macro 2]}]
    }
  }
  if {$height < 0.5 * ($core_y1 - $core_y0)} {
    puts [format "pdn: macros from %.3f to %.3f take %.1f um of the core's height and make no column" $low $high $height]
    continue
  }
  set sides [lsort -unique [lmap macro $macros {
    expr {[lindex $macro 0] >= $low && [lindex $macro 1] <= $high ? [lindex $macro 4] : [continue]}
  }]]
  if {[llength $sides] != 1} {
    error "pdn: the macros of column $low to $high face both ways"
  }
  lappend columns [list $low $high $sides]
}

# A pin channel is as wide as the gap to the next column on the pin side.
# Where a column faces a band instead, the channel is as wide as the one
# behind the column.
set strips {}
for {set index 0} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns $index] low high side
  set west_gap [expr {$index > 0 ? $low - [lindex $columns $index-1 1] : $low - $core_x0}]
  set east_gap [expr {$index + 1 < [llength $columns] ? [lindex $columns $index+1 0] - $high : $core_x1 - $high}]
  lappend strips [list $low $high column]
  if {$side eq "east"} {
    set width [expr {$east_gap <= $high - $low ? $east_gap : $west_gap}]
    lappend strips [list $high [expr {min($high + $width, $core_x1)}] channel]
  } else {
    set width [expr {$west_gap <= $high - $low ? $west_gap : $east_gap}]
    lappend strips [list [expr {max($low - $width, $core_x0)}] $low channel]
  }
}
set strips [fill_gaps $strips $core_x0 $core_x1 band]

# macro rows, the corridor between them and the bands beyond them
set levels [fill_gaps [lmap row [merge_spans [lmap macro $macros {lrange $macro 2 3}]] {list {*}$row row}] \
  $core_y0 $core_y1 band]
for {set index 1} {$index + 1 < [llength $levels]} {incr index} {
  if {[lindex $levels $index 2] eq "band"} {
    lset levels $index 2 corridor
  }
}

# Standard cells: M1 and M2 rails, M5 straps to bring them up, and an M8 and
# M9 mesh that is fed at the block's M9 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Each strip of the core gets pairs of straps, ground first, spread evenly and
# at most a pitch apart: one in every pin channel, in the corridor and in each
# narrow band.
proc add_pairs {layer width spacing pitch low high origin} {
  set count [expr {max(1, int(ceil(($high - $low) / $pitch - 0.001)))}]
  for {set k 0} {$k < $count} {incr k} {
    set centre [expr {$low + ($k + 0.5) * ($high - $low) / $count}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$centre - $origin - ($width + $spacing) / 2.0}] -number_of_straps 1 -snap_to_grid
  }
  return $count
}

# vertical M5 straps
# The engine band between the two innermost pin channels draws as much
# current per area as the channels, so its straps stand at half the pitch.
set strap_pitch 20.16
for {set index 0} {$index < [llength $strips]} {incr index} {
  lassign [lindex $strips $index] low high role
  set pitch $strap_pitch
  if {$role eq "band" && [lindex $strips $index-1 2] eq "channel" && [lindex $strips $index+1 2] eq "channel"} {
    set role engine
    set pitch [expr {$strap_pitch / 2}]
  }
  set count [add_pairs M5 0.120 0.072 $pitch $low $high $core_x0]
  puts [format "pdn: M5 %s %.3f to %.3f, %d pairs" $role $low $high $count]
}

# horizontal M8 straps, which also join the M5 straps of the corridor and the bands
foreach level $levels {
  lassign $level low high role
  set count [add_pairs M8 1.600 1.000 $strap_pitch $low $high $core_y0]
  puts [format "pdn: M8 %s %.3f to %.3f, %d pairs" $role $low $high $count]
}
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $strap_pitch -offset 5.000 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked V5 to V7 cuts and the V8 cuts are spread to the spacing that the
# design rules ask for, which is wider than the technology LEF's. A stack
# takes at most eight rows of cuts, so that its M6 and M7 pieces are 0.60 um
# tall, within the 0.64 um M6 width limit, and reach 11 nm past the end cuts
# as the V7 enclosure rule asks; across the whole 1.6 um M8 strap they were
# 1.5 um tall and ended flush with the cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: their supply pins run across them on M4, and M5 straps over each
# macro join them to the M8 mesh.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 4.032 -offset 1.000
add_pdn_connect -grid memories -layers {M4 M5}
# Over a macro M6 is the only east-west layer, and stacks of eight rows left
# one to three of its tracks in a gcell at the strap rows, so the memories'
# stacks take four.
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
