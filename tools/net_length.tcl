# laypnr's length bound for nets: a net with a greatest length goes first in
# its routers and gives way last, and is kept near the span of its pins.
# ::bound_net_length gives each net factor times the span (half perimeter of
# its pins' cells) and the allowance, in um, and returns how many it bounded.
proc ::bound_net_length {nets factor allowance} {
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set bounded 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set_net_routing -max_length [format %.1f [expr {$factor * $span + $allowance}]] [$net getName]
    incr bounded
  }
  return $bounded
}
