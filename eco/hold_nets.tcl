# The router moves regular wires that stand in its way, so every net that is
# not routed anew is made special, its wire turned into special shapes of the
# same geometry. Returns the held nets and the count of their shapes.
proc hold_nets {block routed_names} {
  set held {}
  set unlisted {}
  set shape_count 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed_names [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
            [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shape_count
      }
      odb::dbWire_destroy $wire
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unlisted [$net getName]
    }
    $net setSpecial
    lappend held $net
  }
  return [list $held $unlisted $shape_count]
}
