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
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 20.160 -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 20.160 -offset 5.000 \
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
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
