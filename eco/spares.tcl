read_db $::env(SPARE_DB_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set orients {N R0 FS MX}

# plan lines: island, cell (with the fillers that it replaces), fill
set channel [open $::env(SPARE_PLAN)]
set plan [split [string trim [read $channel]] "\n"]
close $channel

set islands {}
set spares {}
set removed 0
set refilled 0
foreach line $plan {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if {$kind eq "island"} {
    lappend islands [lindex $fields 1]
    continue
  }
  lassign $fields kind island name master_name x y orient fillers
  if {$kind ni {cell fill}} {
    error "spares: unparsed plan line: $line"
  }
  foreach filler [split $fillers " "] {
    if {$filler eq ""} {
      continue
    }
    set instance [$block findInst $filler]
    if {$instance eq "NULL" || ![string match "FILLER_*" $filler]} {
      error "spares: no filler $filler for $name"
    }
    odb::dbInst_destroy $instance
    incr removed
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set instance [odb::dbInst_create $block $master $name]
  $instance setOrient [dict get $orients $orient]
  $instance setLocation $x $y
  $instance setPlacementStatus FIRM
  if {$kind eq "fill"} {
    incr refilled
    continue
  }
  lappend spares [list $island $instance]
}

# tie nets, one pair an island
foreach island $islands {
  foreach level {lo hi} pin {L H} tie {tielo tiehi} {
    set net [odb::dbNet_create $block spare_${island}_$level]
    set tie_instance [$block findInst spare_${island}_$tie]
    [$tie_instance findITerm $pin] connect $net
  }
}

# inputs tied; asynchronous set and reset held off
set tied 0
foreach spare $spares {
  lassign $spare island instance
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set level lo
    if {[$mterm getName] in {RESETN SETN}} {
      set level hi
    }
    $iterm connect [$block findNet spare_${island}_$level]
    incr tied
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the router and repairs leave spares alone
foreach spare $spares {
  [lindex $spare 1] setDoNotTouch 1
}
foreach island $islands {
  [$block findNet spare_${island}_lo] setDoNotTouch 1
  [$block findNet spare_${island}_hi] setDoNotTouch 1
}

# spare list and the nets that routing must add
set channel [open $::env(SPARE_LIST) w]
puts $channel "# spare cells written by eco/spares.tcl"
puts $channel "island\tinstance\tmaster\tx_um\ty_um"
foreach spare $spares {
  lassign $spare island instance
  lassign [$instance getLocation] x y
  puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $island [$instance getName] [[$instance getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $channel

set channel [open $::env(SPARE_NETS) w]
foreach island $islands {
  puts $channel spare_${island}_lo
  puts $channel spare_${island}_hi
}
close $channel

puts "spares: [llength $islands] islands, [llength $spares] spare cells, $tied inputs tied, $removed fillers taken out, $refilled fill sites filled again"
write_db $::env(SPARE_DB_OUT)
write_def $::env(SPARE_DEF_OUT)
