set block [ord::get_db_block]
set db [ord::get_db]
set maximum_length 1500

# chain count from the package
if {[info exists ::env(SCAN_RTL_DIR)]} {
  set rtl_dir $::env(SCAN_RTL_DIR)
} else {
  set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
}
set package_file [file join $rtl_dir channelizer_pkg.sv]
if {![file exists $package_file]} {
  error "scan_stitch: $package_file not found"
}
set channel [open $package_file]
set package_text [read $channel]
close $channel
if {![regexp {localparam\s+int\s+SCAN_CHAINS\s*=\s*(\d+)\s*;} $package_text -> chain_count]} {
  error "scan_stitch: SCAN_CHAINS not found in $package_file"
}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port {scan_in scan_out} {
    if {[$block findBTerm "$port\[$index\]"] eq "NULL"} {
      error "scan_stitch: port $port\[$index\] missing for $chain_count chains"
    }
  }
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  error "scan_stitch: more scan_in ports than the $chain_count chains of the package"
}

# bit synchronizer flops from the rtl
set wrapper_file [file join $rtl_dir bit_synchronizer.sv]
if {![file exists $wrapper_file]} {
  error "scan_stitch: $wrapper_file not found"
}
set channel [open $wrapper_file]
set wrapper_text [read $channel]
close $channel
set register_names [lsort -unique [regexp -all -inline -- {\m\w+(?=\s*<=)} $wrapper_text]]
if {[llength $register_names] == 0} {
  error "scan_stitch: no register found in $wrapper_file"
}
set synchronizer_instances {}
foreach source [glob -nocomplain -directory $rtl_dir *.sv] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -- {\mbit_synchronizer\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend synchronizer_instances $name
  }
}
set synchronizer_instances [lsort -unique $synchronizer_instances]
set register_group "([join $register_names |])"

# clock domain of a net, traced back through buffers, inverters and clock gates
proc scan_clock_source {net} {
  global scan_clock_memo
  set visited {}
  set inverted 0
  while {1} {
    if {[info exists scan_clock_memo($net)]} {
      lassign $scan_clock_memo($net) port parity
      set result [list $port [expr {$parity ^ $inverted}]]
      break
    }
    lappend visited $net $inverted
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver ne ""} {
      set result [list [$driver getName] $inverted]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set cell [[$driver getInst] getMaster]
    set cell_name [$cell getName]
    if {[regexp {^ICG} $cell_name]} {
      set input_pin CLK
    } elseif {[regexp {^(BUF|HB|CKBUF)} $cell_name]} {
      set input_pin A
    } elseif {[regexp {^(INV|CKINV)} $cell_name]} {
      set input_pin A
      set inverted [expr {!$inverted}]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $cell_name [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm $input_pin] getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: $cell_name [[$driver getInst] getName] has no clock input"
    }
  }
  lassign $result port parity
  foreach {seen seen_inverted} $visited {
    set scan_clock_memo($seen) [list $port [expr {$parity ^ $seen_inverted}]]
  }
  return $result
}

# the net behind a port, past buffers that serve only it
proc scan_port_net {net} {
  while {[$net getITermCount] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      break
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      break
    }
    set net $output
  }
  return $net
}

# scan flops by domain
unset -nocomplain ::scan_clock_memo
array set domain_flops {}
set unplaced 0
set synchronizer_count 0
array set synchronizer_seen {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x\d_} $master_name -> edge]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: $name has no clock"
  }
  lassign [scan_clock_source $clock_net] domain inverted
  set falling [expr {($edge eq "L") ^ $inverted}]
  set synchronizer 0
  foreach instance $synchronizer_instances {
    if {[regexp "(^|\[./\])$instance\[./\]$register_group\(\[^A-Za-z0-9_\]|$)" $name]} {
      set synchronizer 1
      set synchronizer_seen($instance) 1
      incr synchronizer_count
      break
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend domain_flops($domain) [list $inst $x $y $synchronizer $falling]
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flops are not placed; stitch after global placement"
}
foreach instance $synchronizer_instances {
  if {![info exists synchronizer_seen($instance)]} {
    error "scan_stitch: no scan flop found for bit_synchronizer $instance"
  }
}
set domains [lsort [array names domain_flops]]
if {[llength $domains] == 0} {
  error "scan_stitch: no scan flop found"
}

# chains for each domain
set needed 0
array set domain_chains {}
foreach domain $domains {
  set domain_chains($domain) [expr {([llength $domain_flops($domain)] + $maximum_length - 1) / $maximum_length}]
  incr needed $domain_chains($domain)
}
foreach domain $domains {
  puts "scan_stitch: $domain has [llength $domain_flops($domain)] scan flops and needs $domain_chains($domain) chains"
}
puts "scan_stitch: $needed chains needed for at most $maximum_length flops each, $chain_count in the package"
if {$needed > $chain_count} {
  error "scan_stitch: SCAN_CHAINS = $chain_count is below the $needed chains needed"
}

# spare chains shorten the largest domain's, so that every other domain keeps the count it needs
set largest [lindex $domains 0]
foreach domain $domains {
  if {[llength $domain_flops($domain)] > [llength $domain_flops($largest)]} {
    set largest $domain
  }
}
incr domain_chains($largest) [expr {$chain_count - $needed}]

# ports by domain
# the largest domain takes the lowest indices and each other domain follows in name order, so that
# the constraints can give every scan port the clock of its chain.
set domain_order [concat [list $largest] [lsearch -all -inline -not -exact $domains $largest]]
set index 0
foreach domain $domain_order {
  puts "scan_stitch: $domain chains on scan_in\[$index\] to scan_in\[[expr {$index + $domain_chains($domain) - 1}]\]"
  incr index $domain_chains($domain)
}

proc scan_port_location {port} {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position of the flop nearest a port, of the wanted edge (falling 1) where one is left
proc scan_nearest {flops port edge avoid_synchronizer} {
  lassign [scan_port_location $port] port_x port_y
  set best -1
  set best_cost 0
  set position 0
  foreach flop $flops {
    lassign $flop inst x y synchronizer falling
    set cost [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$falling != $edge} {
      set cost [expr {$cost + 1e12}]
    }
    if {$avoid_synchronizer && $synchronizer} {
      set cost [expr {$cost + 1e13}]
    }
    if {$best < 0 || $cost < $best_cost} {
      set best $position
      set best_cost $cost
    }
    incr position
  }
  return $best
}

# order by location
# Every chain starts and ends on the free flop of its domain nearest its own
# scan_in and scan_out, so that the long hop between the port cluster and the
# chain's stripe lies between two flops, on a path that only shift times.
# The next global placement starts again from the centre, and its pull along
# the long hops took loosely tied end flops up to 59 um back toward their
# stripes, so the end flops are held in place until it is done
# (flow/place_resize.tcl releases them).
set chains {}
set index 0
foreach domain $domain_order {
  set pool $domain_flops($domain)
  set count $domain_chains($domain)
  if {[llength $pool] < 2 * $count} {
    error "scan_stitch: $domain has [llength $pool] scan flops, fewer than two for each of its $count chains"
  }
  set ends {}
  for {set chain $index} {$chain < $index + $count} {incr chain} {
    set position [scan_nearest $pool [$block findBTerm "scan_in\[$chain\]"] 1 0]
    set first [lindex $pool $position]
    set pool [lreplace $pool $position $position]
    set position [scan_nearest $pool [$block findBTerm "scan_out\[$chain\]"] 0 1]
    set last [lindex $pool $position]
    set pool [lreplace $pool $position $position]
    lappend ends [list $first $last]
    foreach flop [list $first $last] {
      [lindex $flop 0] setPlacementStatus FIRM
    }
  }

  # each chain takes a vertical stripe of the rest, west to east, runs south on the west half of
  # the stripe and north on the east half, so that both ends of the stripe lie near the north edge
  set flops [lsort -integer -index 1 $pool]
  set total [llength $flops]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $members $half end]]
    lassign [lindex $ends $stripe] first last
    set order [concat [list $first] $west $east [list $last]]

    # falling-edge flops go first, so that a chain changes edge at most once
    set order [concat [lsearch -all -inline -index 4 $order 1] [lsearch -all -inline -index 4 $order 0]]

    # a synchronizer stage moves off the chain's end
    set tail [lsearch -all -index 3 $order 0]
    if {[llength $tail] == 0} {
      error "scan_stitch: a chain of $domain holds only synchronizer flops"
    }
    set move [lindex $tail end]
    set order [concat [lreplace $order $move $move] [list [lindex $order $move]]]

    lappend chains [list $domain $order]
  }
  incr index $count
}

# scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_stitch: scan_en port missing or unconnected"
}
set enable_net [scan_port_net [$enable_port getNet]]

# stitch
set tie_cells {}
set records {}
set index -1
foreach chain $chains {
  lassign $chain domain order
  incr index
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_port connect $previous
  }
  set previous [scan_port_net $previous]
  set wire 0
  set last_x ""
  foreach flop $order {
    lassign $flop inst x y
    foreach pin {SE SI} net [list $enable_net $previous] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    if {$last_x ne ""} {
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  # replace the rtl tie on the scan output
  set output_port [$block findBTerm "scan_out\[$index\]"]
  set net [$output_port getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: scan_out\[$index\] is unconnected"
  }
  if {[$net getBTermCount] > 1} {
    # a tie shared by several ports: this port gets a net of its own
    set own_net [odb::dbNet_create $block "scan_out_$index"]
    $output_port disconnect
    $output_port connect $own_net
    set tie_source [$net getFirstOutput]
    if {$tie_source eq "NULL" || ![regexp {^(TIE|BUF)} [[[$tie_source getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$index\] shares a net that no tie drives"
    }
    set net $own_net
  }
  while {1} {
    if {[$net getFirstOutput] eq "NULL" && [$net getBTermCount] == 1} {
      regexp {_ASAP7_75t_\w+$} [[[lindex $order end 0] getMaster] getName] flavor
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2$flavor] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      set box [[lindex $order end 0] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: scan_out\[$index\] has no driver"
    }
    set cell [[$driver getInst] getMaster]
    if {[regexp {^TIE} [$cell getName]]} {
      lappend tie_cells [$driver getInst]
      $driver disconnect
      continue
    }
    if {![regexp {^BUF} [$cell getName]]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$cell getName] [[$driver getInst] getName], not by a tie"
    }
    set input [[$driver getInst] findITerm A]
    set input_net [$input getNet]
    set source [$input_net getFirstOutput]
    if {$source ne "NULL" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      lappend tie_cells [$source getInst]
      $input disconnect
      $input connect $previous
      break
    }
    set net $input_net
  }

  set length [llength $order]
  lappend records [list $index $domain $length $length $wire $order]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  lassign [scan_port_location $input_port] port_x port_y
  set input_distance [expr {(abs([lindex $order 0 1] - $port_x) + abs([lindex $order 0 2] - $port_y)) / $units}]
  lassign [scan_port_location $output_port] port_x port_y
  set output_distance [expr {(abs([lindex $order end 1] - $port_x) + abs([lindex $order end 2] - $port_y)) / $units}]
  puts [format "scan_stitch: chain %2d %-9s %5d flops, %5d inversions, %8.1f um, first %s %.1f um from its port, last %s %.1f um from its port" \
    $index $domain $length $length [expr {$wire / $units}] \
    [[lindex $order 0 0] getName] $input_distance [[lindex $order end 0] getName] $output_distance]
}

# ties and buffers left without loads
set tie_net [$block findNet scan_enable_tie]
if {$tie_net ne "NULL"} {
  lappend tie_cells [[$tie_net getFirstOutput] getInst]
}
set candidates [lsort -unique [lmap inst $tie_cells {$inst getName}]]
while {[llength $candidates] > 0} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL" || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set source [$net getFirstOutput]
      if {$source ne "NULL"} {
        lappend candidates [[$source getInst] getName]
      }
    }
    $iterm disconnect
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# chain record for the shift check
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set record_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set record_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
} else {
  error "scan_stitch: neither SCAN_CHAIN_FILE nor RESULTS_DIR is set"
}
set channel [open $record_file w]
puts $channel "# chain\tdomain\tflops\tinversions\tscan_in\tscan_out"
foreach record [lsort -integer -index 0 $records] {
  lassign $record index domain length inversions wire order
  puts $channel "chain\t$index\t$domain\t$length\t$inversions\tscan_in\[$index\]\tscan_out\[$index\]"
}
puts $channel "# flop\tchain\tposition\tinstance"
foreach record [lsort -integer -index 0 $records] {
  lassign $record index domain length inversions wire order
  set position 0
  foreach flop $order {
    puts $channel "flop\t$index\t$position\t[string map {\\ {}} [[lindex $flop 0] getName]]"
    incr position
  }
}
close $channel
puts "scan_stitch: $chain_count chains, $synchronizer_count synchronizer flops, record in $record_file"
