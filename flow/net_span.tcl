# Length bounds for nets, from the span of their pins: the half perimeter of
# the box round the centres of the cells and ports that a net joins.
proc ::net_span {net} {
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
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
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A net may take 1.5 times its span and 10 um: room for the turns of a
# net of a few pins and for the ways into the pins.
set ::net_length_factor 1.5
set ::net_length_allowance 10.0
proc ::net_length_bound {net} {
  return [expr {$::net_length_factor * [::net_span $net] + $::net_length_allowance}]
}

# {net bound ...} for the nets of two or more pins
proc ::net_length_bounds {nets} {
  set bounds {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend bounds $net [::net_length_bound $net]
    }
  }
  return $bounds
}
