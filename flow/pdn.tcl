# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 straps to bring them up, and an M8 and
# M9 mesh that is fed at the block's M9 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 20.160 -offset 10.000

# The M8 straps keep out of the row corridor between the macro rows. With the
# corridor on a strap pair (route-4), the stacks from the M5 straps there took
# 3.1 of its 8.9 um of M6 at the columns of buffers s, where the east-west
# wires of the lanes and the engine meet, and global routing overflowed there.
set block [ord::get_db_block]
set core_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set south_top $core_y
set macro_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]
  set top [expr {[$box yMax] / double([$block getDbUnitsPerMicron])}]
  if {abs($bottom - $core_y) < 0.01} {
    set south_top [expr {max($south_top, $top)}]
  }
  lappend macro_bottoms $bottom
}
set north_bottom {}
foreach bottom $macro_bottoms {
  if {$bottom > $south_top && ($north_bottom eq "" || $bottom < $north_bottom)} {
    set north_bottom $bottom
  }
}
if {$north_bottom eq ""} {
  error "pdn: no macro row above the south row"
}
set corridor_centre [expr {($south_top + $north_bottom) / 2.0}]
set m8_width 1.600
set m8_spacing 1.000
set m8_pitch 20.160
set m8_offset [expr {fmod($corridor_centre - $core_y - $m8_pitch / 2 - $m8_width / 2 - $m8_spacing / 2 + 10 * $m8_pitch, $m8_pitch)}]
puts [format "pdn: corridor %.3f to %.3f um, M8 straps from offset %.3f um" $south_top $north_bottom $m8_offset]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 20.160 -offset 5.000 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked V5 to V7 cuts and the V8 cuts are spread to the spacing that the
# design rules ask for, which is wider than the technology LEF's.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: their supply pins run across them on M4, and M5 straps over each
# macro join them to the M8 mesh.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 4.032 -offset 1.000
add_pdn_connect -grid memories -layers {M4 M5}
# Two rows of cuts are enough for a memory's few milliamperes, and keep the
# stacks' M6 and M7 landings short: at the M8 straps' full 1.6 um they took
# 14.6% of the M6 tracks over every macro, on which alone the lanes cross the
# macro columns.
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
