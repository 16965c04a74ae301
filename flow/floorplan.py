#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

# kit grid
ROW_HEIGHT = 0.270
# Macro corners sit on a 2.16 um grid in y (rows and M4 tracks both repeat
# there, so the macro pins stay on track) and a 0.432 um grid in x (sites and
# M5 tracks).
Y_GRID = 2.160
X_GRID = 0.432

# outline
UTILIZATION = 0.62
ASPECT = 1.5
DIE_MARGIN = 2.160

# bands and channels
PIN_CHANNEL = 8.0
# The corridor between the macro rows carries most of the wires that cross
# the s columns, since they gather at the die's middle; at 8.64 um its gcells
# over the s columns overflowed (route-13).
ROW_CORRIDOR = 10.80
INPUT_BAND = 8.0
DRAIN_BAND = 8.0
MINIMUM_ENGINE = 20.0
MINIMUM_NORTH_BAND = 10.0

# memories by column, west to east, as (north row, south row)
WEST_COLUMNS = [("correction0", "correction1"), ("buffer_b0", "buffer_b1"),
                ("buffer_a0", "buffer_a1"), ("buffer_s0", "buffer_s1")]
EAST_COLUMNS = [("buffer_s2", "buffer_s3"), ("buffer_a2", "buffer_a3"),
                ("buffer_b2", "buffer_b3"), ("correction2", "correction3")]
BANK_MACRO = "fakeram_256x128"
OVERLAP_MACRO = "fakeram7_64x256"


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_netlist_masters(path):
    counts = {}
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in pathlib.Path(path).read_text().splitlines():
        match = statement.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # areas
    sizes = read_lef_sizes(arguments.lef)
    counts = read_netlist_masters(arguments.netlist)
    missing = sorted(master for master in counts if master not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    macro_masters = {BANK_MACRO, OVERLAP_MACRO}
    cell_area = sum(counts[m] * sizes[m][0] * sizes[m][1] for m in counts if m not in macro_masters)
    macro_area = sum(counts.get(m, 0) * sizes[m][0] * sizes[m][1] for m in macro_masters)
    if counts.get(BANK_MACRO, 0) != 16 or counts.get(OVERLAP_MACRO, 0) != 1:
        sys.exit(f"floorplan: expected 16 {BANK_MACRO} and 1 {OVERLAP_MACRO}, "
                 f"found {counts.get(BANK_MACRO, 0)} and {counts.get(OVERLAP_MACRO, 0)}")

    # outline
    core_area = (cell_area + macro_area) / UTILIZATION
    core_width = snap_up(math.sqrt(core_area * ASPECT), X_GRID)
    core_height = snap_up(core_width / ASPECT, Y_GRID)
    core_x = DIE_MARGIN
    core_y = DIE_MARGIN
    die_width = core_width + 2 * DIE_MARGIN
    die_height = core_height + 2 * DIE_MARGIN

    # columns
    bank_width, bank_height = sizes[BANK_MACRO]
    overlap_width = sizes[OVERLAP_MACRO][0]
    input_band = snap_up(INPUT_BAND, X_GRID)
    column_pitch = snap_up(bank_width + PIN_CHANNEL, X_GRID)
    south_y = core_y
    north_y = snap_up(south_y + bank_height + ROW_CORRIDOR, Y_GRID)
    macro_top = north_y + bank_height
    west_start = core_x + input_band
    engine_start = west_start + 4 * column_pitch
    east_start = snap_up(core_x + core_width - DRAIN_BAND - 4 * column_pitch, X_GRID)
    engine_width = east_start - engine_start
    north_band = core_y + core_height - macro_top
    # The overlap store stands at the south end of the engine band, against the
    # pin channel of buffer s1, with its own channel on its east side, so that
    # its width goes to the engine and not to a band of its own.
    overlap_x = engine_start
    overlap_channel_end = snap_up(overlap_x + overlap_width + PIN_CHANNEL, X_GRID)
    if east_start - overlap_channel_end < MINIMUM_ENGINE:
        sys.exit(f"floorplan: engine band beside the overlap store {east_start - overlap_channel_end:.2f} um "
                 f"is under {MINIMUM_ENGINE} um")
    if north_band < MINIMUM_NORTH_BAND:
        sys.exit(f"floorplan: north band {north_band:.2f} um is under {MINIMUM_NORTH_BAND} um")

    placements = [("u_overlap", overlap_x, core_y, "MY")]
    for index, (north, south) in enumerate(WEST_COLUMNS):
        x = west_start + index * column_pitch
        placements.append((f"u_{north}", x, north_y, "MY"))
        placements.append((f"u_{south}", x, south_y, "MY"))
    for index, (north, south) in enumerate(EAST_COLUMNS):
        x = snap_up(east_start + index * column_pitch + column_pitch - bank_width, X_GRID)
        placements.append((f"u_{north}", x, north_y, "R0"))
        placements.append((f"u_{south}", x, south_y, "R0"))

    # The row corridor over the innermost columns (buffers s) carries the
    # wires between the engine band and every column behind them, and above
    # the memories only M6 runs east and west. On route-8 its stretches over
    # the s columns held about 850 cells each, nearly full, and global
    # routing overflowed there; the placement blockage keeps them free of
    # cells, so that their tracks carry those wires.
    corridor_blockages = []
    for x in (west_start + (len(WEST_COLUMNS) - 1) * column_pitch,
              snap_up(east_start + column_pitch - bank_width, X_GRID)):
        corridor_blockages.append((x, south_y + bank_height, x + bank_width, north_y))

    # pin rows, each from one point of the die edge to another
    centre = snap_up(die_width / 2, X_GRID)
    # Each handshake's valid and ready pins stand side by side, so that the
    # register that takes one and drives the other (in_ready_raw,
    # out_valid_raw) sits by both. In name order they were 26 and 31 um apart,
    # and those two registers were the worst ends after sizing in most layouts
    # (route-13).
    pin_rows = [
        ("in_*", "M4", (0, core_y + 8.0), (0, macro_top), ("in_valid", "in_ready")),
        ("out_*", "M4", (die_width, core_y + 8.0), (die_width, macro_top), ("out_valid", "out_ready")),
        ("hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready hreadyout hresp hrdata*", "M5",
         (centre - 100.0, die_height), (centre - 12.0, die_height), ()),
        ("core_rst_n test_mode scan_en scan_in* scan_out*", "M5",
         (centre + 12.0, die_height), (centre + 72.0, die_height), ()),
    ]
    clock_pins = [("core_clk", centre), ("hclk", centre - 6.0)]

    # bands that hold the registers at the sample ports
    port_bands = [
        ("in_*", (core_x, core_x + input_band, core_y, core_y + core_height)),
        ("out_*", (core_x + core_width - DRAIN_BAND, core_x + core_width, core_y, core_y + core_height)),
    ]

    output = pathlib.Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)

    (output / "geometry.mk").write_text(
        "# generated by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}\n")

    with open(output / "macros.tcl", "w") as tcl:
        tcl.write("# generated by flow/floorplan.py\n")
        tcl.write("proc place_memory {pattern x y orientation} {\n"
                  "  set found {}\n"
                  "  foreach inst [[ord::get_db_block] getInsts] {\n"
                  "    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {\n"
                  "      lappend found $inst\n"
                  "    }\n"
                  "  }\n"
                  "  if {[llength $found] != 1} {\n"
                  "    error \"floorplan: $pattern matches [llength $found] macros\"\n"
                  "  }\n"
                  "  set inst [lindex $found 0]\n"
                  "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation\n"
                  "  $inst setPlacementStatus FIRM\n"
                  "  puts \"floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]\"\n"
                  "}\n\n")
        for name, x, y, orientation in placements:
            tcl.write(f"place_memory *{name}.* {x:.3f} {y:.3f} {orientation}\n")
        tcl.write("\nproc block_corridor {x_low y_low x_high y_high} {\n"
                  "  set block [ord::get_db_block]\n"
                  "  set unit [$block getDbUnitsPerMicron]\n"
                  "  odb::dbBlockage_create $block [expr {round($x_low * $unit)}] [expr {round($y_low * $unit)}] "
                  "[expr {round($x_high * $unit)}] [expr {round($y_high * $unit)}]\n"
                  "  puts \"floorplan: no cells in the corridor from $x_low $y_low to $x_high $y_high\"\n"
                  "}\n\n")
        for x_low, y_low, x_high, y_high in corridor_blockages:
            tcl.write(f"block_corridor {x_low:.3f} {y_low:.3f} {x_high:.3f} {y_high:.3f}\n")

    with open(output / "pins.tcl", "w") as tcl:
        tcl.write("# generated by flow/floorplan.py\n")
        tcl.write("proc place_pin_row {patterns layer start end {follows {}}} {\n"
                  "  set names [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]]\n"
                  "  foreach {name after} $follows {\n"
                  "    set index [lsearch -exact $names $name]\n"
                  "    if {$index < 0 || [lsearch -exact $names $after] < 0} {\n"
                  "      error \"floorplan: $name or $after is not in the pin row of $patterns\"\n"
                  "    }\n"
                  "    set names [lreplace $names $index $index]\n"
                  "    set names [linsert $names [expr {[lsearch -exact $names $after] + 1}] $name]\n"
                  "  }\n"
                  "  lassign $start x y\n"
                  "  lassign $end x_end y_end\n"
                  "  set step_x [expr {($x_end - $x) / [llength $names]}]\n"
                  "  set step_y [expr {($y_end - $y) / [llength $names]}]\n"
                  "  set x [expr {$x + $step_x / 2}]\n"
                  "  set y [expr {$y + $step_y / 2}]\n"
                  "  foreach name $names {\n"
                  "    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary\n"
                  "    set x [expr {$x + $step_x}]\n"
                  "    set y [expr {$y + $step_y}]\n"
                  "  }\n"
                  "}\n\n")
        for patterns, layer, start, end, follows in pin_rows:
            tcl.write(f"place_pin_row {{{patterns}}} {layer} {{{start[0]:.3f} {start[1]:.3f}}} "
                      f"{{{end[0]:.3f} {end[1]:.3f}}} {{{' '.join(follows)}}}\n")
        for name, x in clock_pins:
            tcl.write(f"place_pin -pin_name {name} -layer M5 -location {{{x:.3f} {die_height:.3f}}} "
                      "-force_to_die_boundary\n")
        tcl.write("\n# every port must have its place\n"
                  "foreach bterm [[ord::get_db_block] getBTerms] {\n"
                  "  if {[$bterm getSigType] in {POWER GROUND}} continue\n"
                  "  if {[$bterm getFirstPinPlacementStatus] eq \"NONE\"} {\n"
                  "    error \"floorplan: port [$bterm getName] has no pin\"\n"
                  "  }\n"
                  "}\n")

    with open(output / "port_registers.tcl", "w") as tcl:
        tcl.write("# generated by flow/floorplan.py\n"
                  "# The registers at a sample port are kept in its band, in the rows nearest\n"
                  "# its pin: those that an input reaches, where it reaches only a few, and\n"
                  "# those that drive an output and only a few other endpoints. The band is\n"
                  "# cut between neighbouring pins on row boundaries, so no two regions overlap.\n"
                  "proc port_registers {port} {\n"
                  "  if {[get_property $port direction] eq \"input\"} {\n"
                  "    set registers [sta::get_fanout -from $port -endpoints_only -only_cells]\n"
                  "    if {[llength $registers] > 4} {\n"
                  "      return {}\n"
                  "    }\n"
                  "    return $registers\n"
                  "  }\n"
                  "  set registers {}\n"
                  "  foreach register [sta::get_fanin -to $port -startpoints_only -only_cells] {\n"
                  "    set outputs [get_pins -of_objects $register -filter \"direction == output\"]\n"
                  "    if {[llength [sta::get_fanout -from $outputs -endpoints_only]] <= 4} {\n"
                  "      lappend registers $register\n"
                  "    }\n"
                  "  }\n"
                  "  return $registers\n"
                  "}\n\n"
                  "proc keep_port_registers {patterns x_low x_high y_low y_high} {\n"
                  "  set block [ord::get_db_block]\n"
                  "  set unit [$block getDbUnitsPerMicron]\n"
                  "  set row [lindex [$block getRows] 0]\n"
                  "  set row_height [[$row getSite] getHeight]\n"
                  "  set row_origin [lindex [$row getOrigin] 1]\n"
                  "  set pins {}\n"
                  "  foreach port [get_ports $patterns] {\n"
                  "    set box [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox]\n"
                  "    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $port]\n"
                  "  }\n"
                  "  set pins [lsort -integer -index 0 $pins]\n"
                  "  set low [expr {round($y_low * $unit)}]\n"
                  "  set kept 0\n"
                  "  for {set index 0} {$index < [llength $pins]} {incr index} {\n"
                  "    lassign [lindex $pins $index] y port\n"
                  "    if {$index + 1 < [llength $pins]} {\n"
                  "      set middle [expr {($y + [lindex $pins $index+1 0]) / 2}]\n"
                  "      set high [expr {$row_origin + round(double($middle - $row_origin) / $row_height) * $row_height}]\n"
                  "    } else {\n"
                  "      set high [expr {round($y_high * $unit)}]\n"
                  "    }\n"
                  "    set region \"\"\n"
                  "    foreach register [port_registers $port] {\n"
                  "      set inst [$block findInst [get_full_name $register]]\n"
                  "      if {$inst eq \"NULL\" || [[$inst getMaster] isBlock] || [$inst getRegion] ne \"NULL\"} continue\n"
                  "      if {$region eq \"\" && $high > $low} {\n"
                  "        set region [odb::dbRegion_create $block \"port_[get_name $port]\"]\n"
                  "        $region setRegionType INCLUSIVE\n"
                  "        odb::dbBox_create $region [expr {round($x_low * $unit)}] $low [expr {round($x_high * $unit)}] $high\n"
                  "      }\n"
                  "      if {$region ne \"\"} {\n"
                  "        $region addInst $inst\n"
                  "        incr kept\n"
                  "      }\n"
                  "    }\n"
                  "    set low [expr {max($low, $high)}]\n"
                  "  }\n"
                  "  puts \"floorplan: $kept registers of $patterns kept at their pins\"\n"
                  "}\n\n")
        for patterns, (x_low, x_high, y_low, y_high) in port_bands:
            tcl.write(f"keep_port_registers {{{patterns}}} {x_low:.3f} {x_high:.3f} {y_low:.3f} {y_high:.3f}\n")

    utilization = (cell_area + macro_area) / (core_width * core_height)
    (output / "floorplan.txt").write_text(
        f"cell_area_um2 {cell_area:.1f}\n"
        f"macro_area_um2 {macro_area:.1f}\n"
        f"core_um {core_width:.3f} {core_height:.3f}\n"
        f"utilization {utilization:.4f}\n"
        f"engine_band_um {engine_width:.3f}\n"
        f"north_band_um {north_band:.3f}\n")


if __name__ == "__main__":
    main()
