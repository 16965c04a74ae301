set block [ord::get_db_block]
set db [ord::get_db]

# reset synchronizer flops from the rtl
# these keep their asynchronous reset, because no scan flop of the kit has one.
if {[info exists ::env(SCAN_RTL_DIR)]} {
  set rtl_dir $::env(SCAN_RTL_DIR)
} else {
  set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
}
set wrapper_file [file join $rtl_dir reset_synchronizer.sv]
if {![file exists $wrapper_file]} {
  error "scan_replace: $wrapper_file not found"
}
set channel [open $wrapper_file]
set wrapper_text [read $channel]
close $channel
set register_names [lsort -unique [regexp -all -inline -- {\m\w+(?=\s*<=)} $wrapper_text]]
if {[llength $register_names] == 0} {
  error "scan_replace: no register found in $wrapper_file"
}

set instance_names {}
foreach source [glob -nocomplain -directory $rtl_dir *.sv] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -- {\mreset_synchronizer\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend instance_names $name
  }
}
set instance_names [lsort -unique $instance_names]
if {[llength $instance_names] == 0} {
  error "scan_replace: no reset_synchronizer instance found in $rtl_dir"
}
set synchronizer_pattern "(^|\[./\])([join $instance_names |])\[./\]([join $register_names |])(\[^A-Za-z0-9_\]|$)"

# tie for the scan enable until the chains are stitched
if {[info exists ::env(TIELO_CELL_AND_PORT)]} {
  lassign $::env(TIELO_CELL_AND_PORT) tie_master_name tie_pin_name
} else {
  set tie_master_name TIELOx1_ASAP7_75t_R
  set tie_pin_name L
}
set tie_master [$db findMaster $tie_master_name]
if {$tie_master eq "NULL"} {
  error "scan_replace: tie cell $tie_master_name not found"
}
set tie_net [$block findNet scan_enable_tie]
if {$tie_net eq "NULL"} {
  set tie_net [odb::dbNet_create $block scan_enable_tie]
  set tie_inst [odb::dbInst_create $block $tie_master scan_enable_tie]
  [$tie_inst findITerm $tie_pin_name] connect $tie_net
}

# flops and their scan twins
set swaps {}
set already_scan 0
set kept_synchronizer 0
set latches 0
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^SDF[HL]x\d_} $master_name]} {
    incr already_scan
    continue
  }
  if {[regexp {^D[HL]Lx\d_} $master_name]} {
    incr latches
    continue
  }
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {[regexp $synchronizer_pattern $name]} {
    incr kept_synchronizer
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
    lappend unmapped "$name ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    lappend unmapped "$name ($master_name, no SDF${edge}x${drive}_$flavor)"
    continue
  }
  lappend swaps $inst $scan_master
}
if {[llength $unmapped] > 0} {
  foreach item [lrange $unmapped 0 19] {
    puts "scan_replace: no scan twin for $item"
  }
  error "scan_replace: [llength $unmapped] flops have no scan twin"
}
if {$kept_synchronizer == 0} {
  error "scan_replace: no reset synchronizer flop found under [join $instance_names {, }]"
}

# constraints as they stand, since exceptions on a destroyed instance's pins are dropped with it
close [file tempfile constraint_file .sdc]
write_sdc -no_timestamp $constraint_file

# swap
array set swapped_by_master {}
foreach {inst scan_master} $swaps {
  set master_name [[$inst getMaster] getName]
  set inst_name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  set connections {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet] [$iterm getModNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name 0 $module]
  foreach {pin net mod_net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$net ne "NULL" && $mod_net ne "NULL"} {
      $iterm connect $net $mod_net
    } elseif {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$pin eq "D" && $net ne "NULL"} {
      # the scan input follows the data input, so the flop works whatever the enable
      [$scan_inst findITerm SI] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $tie_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped_by_master($master_name)
}

# constraints that the swap lost
proc scan_constraint_lines {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  file delete $file
  set lines {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  return $lines
}
set before [scan_constraint_lines $constraint_file]
close [file tempfile constraint_file .sdc]
write_sdc -no_timestamp $constraint_file
set after [scan_constraint_lines $constraint_file]
set lost [lmap line $before {expr {$line in $after ? [continue] : $line}}]
foreach line $lost {
  uplevel #0 $line
}
close [file tempfile constraint_file .sdc]
write_sdc -no_timestamp $constraint_file
set after [scan_constraint_lines $constraint_file]
foreach line $before {
  if {$line ni $after} {
    error "scan_replace: the swap lost a constraint: [string range $line 0 200]"
  }
}

# report
foreach master_name [lsort [array names swapped_by_master]] {
  puts [format "scan_replace: %-26s %7d" $master_name $swapped_by_master($master_name)]
}
puts "scan_replace: swapped [expr {[llength $swaps] / 2}], already scan $already_scan, reset synchronizer flops kept $kept_synchronizer, latches $latches"
puts "scan_replace: [llength $lost] constraints that named swapped flops applied again"
if {[$tie_net getITermCount] <= 1} {
  odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
  odb::dbNet_destroy $tie_net
}
