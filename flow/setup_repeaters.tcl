# Setup repeaters that a repair added, taken out again where the stage should
# only size cells. Buffers go with remove_buffers. Inverters come in trees
# below a net of the netlist. The loads of a tree that see the net's own
# polarity go back on that net, the others on the tree's first inverter,
# which alone stays.
proc ::setup_repeater {inst pattern} {
  return [expr {[regexp {^(rebuffer|split|wire)[0-9]} [$inst getName]] && [regexp $pattern [[$inst getMaster] getName]]}]
}

proc ::remove_setup_repeaters {stage} {
  set block [ord::get_db_block]

  # buffers
  set buffers {}
  foreach inst [$block getInsts] {
    if {[setup_repeater $inst {^BUF}]} {
      lappend buffers [$inst getName]
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }

  # inverter trees
  set inverters [dict create]
  foreach inst [$block getInsts] {
    if {[setup_repeater $inst {^INV}]} {
      dict set inverters [$inst getName] $inst
    }
  }
  set roots {}
  dict for {name inst} $inverters {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $inverters [[$driver getInst] getName]]} {
      lappend roots $inst
    }
  }
  set removed 0
  set kept 0
  foreach root $roots {
    set source [[$root findITerm A] getNet]
    set inverted [[$root findITerm Y] getNet]
    if {$inverted eq "NULL" || [llength [$inverted getBTerms]] > 0} {
      incr kept
      continue
    }

    # loads of the tree by polarity
    set tree {}
    set loads {0 {} 1 {}}
    set whole 1
    set pending [list $root 1]
    while {[llength $pending] > 0} {
      set pending [lassign $pending inst parity]
      lappend tree $inst
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {$output ne $inverted && [llength [$output getBTerms]] > 0} {
        set whole 0
      }
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $inverters [$load getName]] && [[$iterm getMTerm] getName] eq "A"} {
          lappend pending $load [expr {!$parity}]
        } else {
          dict lappend loads $parity $iterm
        }
      }
    }
    if {!$whole} {
      incr kept [llength $tree]
      continue
    }

    # loads of the net's polarity go back on it, the others on the root
    set keep_root [expr {[llength [dict get $loads 1]] > 0}]
    set nets {}
    foreach inst $tree {
      if {$inst ne $root} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach iterm [dict get $loads 0] {
      $iterm disconnect
      $iterm connect $source
    }
    foreach iterm [dict get $loads 1] {
      if {[$iterm getNet] ne $inverted} {
        $iterm disconnect
        $iterm connect $inverted
      }
    }
    foreach inst $tree {
      if {$inst ne $root || !$keep_root} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {!$keep_root} {
      lappend nets $inverted
    } else {
      incr kept
    }
    foreach net $nets {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "$stage: [llength $buffers] setup buffers and $removed setup inverters taken out, $kept inverters kept"
}
