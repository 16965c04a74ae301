read_db $::env(PATCH_DB_IN)

set block [ord::get_db_block]
set units [$block getDefUnits]
set changed {}
set used {}

# The write strobe of CONTROL and STATUS becomes response & access_rst_n in
# place of reg_request, so that the write and the bridge's answer take the
# reset copy at one edge. reg_request enters the write decode at exactly two
# pins, a true copy at the decode of address 0 and an inverted one at the
# STATUS decode; both are checked before they are moved.
proc pin_of {name pin} {
  set instance [[ord::get_db_block] findInst $name]
  if {$instance eq "NULL"} {
    error "r7_1: no instance $name"
  }
  return [$instance findITerm $pin]
}

proc net_of {name pin} {
  set net [[pin_of $name $pin] getNet]
  if {$net eq "NULL"} {
    error "r7_1: $name/$pin is not connected"
  }
  return $net
}

proc expect_net {name pin net_name} {
  set net [net_of $name $pin]
  if {[$net getName] ne $net_name} {
    error "r7_1: $name/$pin is on [$net getName], not on $net_name"
  }
  return $net
}

proc note_changed {net} {
  global changed
  if {[$net getName] ni $changed} {
    lappend changed [$net getName]
  }
}

# nearest unused spare of a master to a point in um
proc take_spare {master x y} {
  global used
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set best NULL
  set best_distance 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $master || ![string match "spare_*" [$instance getName]]} {
      continue
    }
    if {[$instance getName] in $used} {
      continue
    }
    lassign [$instance getLocation] left bottom
    set distance [expr {hypot(double($left) / $units - $x, double($bottom) / $units - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $instance
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "r7_1: no spare $master left"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      note_changed $net
      $iterm disconnect
    }
  }
  puts [format "r7_1: %s %s, %.1f um from %.1f %.1f" [$best getName] $master $best_distance $x $y]
  return $best
}

proc connect {instance pin net} {
  [$instance findITerm $pin] connect $net
  note_changed $net
}

# the sources: the response register's inverted output and the inverted reset copy
set response_low [net_of {u_control_registers.response$_SDFF_PP0_} QN]
set access_low [expect_net _095769_ B net288882]

# the loads: the address-0 decode takes the strobe, the STATUS decode its inverse
set decode _100822_
set status_decode _100849_
expect_net $decode D net249761
expect_net $status_decode D net249758
lassign [[[ord::get_db_block] findInst $decode] getLocation] x y
set x [expr {double($x) / $units}]
set y [expr {double($y) / $units}]

# strobe = response & access_rst_n, and its inverse
set strobe [odb::dbNet_create $block eco_r7_1_write]
set strobe_low [odb::dbNet_create $block eco_r7_1_write_n]
set gate [take_spare NOR2x1_ASAP7_75t_R $x $y]
connect $gate A $response_low
connect $gate B $access_low
connect $gate Y $strobe
set inverse [take_spare OR2x2_ASAP7_75t_R $x $y]
connect $inverse A $response_low
connect $inverse B $access_low
connect $inverse Y $strobe_low

foreach {name pin net} [list $decode D $strobe $status_decode D $strobe_low] {
  set iterm [pin_of $name $pin]
  note_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_changed $net
}

foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}

set channel [open $::env(PATCH_USED) w]
puts $channel "# spare cells used by eco/r7_1.tcl"
puts $channel "island\tinstance\tmaster\tx_um\ty_um"
foreach name $used {
  set instance [$block findInst $name]
  lassign [$instance getLocation] left bottom
  puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" [lindex [split $name _] 1] $name [[$instance getMaster] getName] \
    [expr {double($left) / $units}] [expr {double($bottom) / $units}]]
}
close $channel

set channel [open $::env(PATCH_NETS) w]
puts $channel [join $changed "\n"]
close $channel

puts "r7_1: [llength $used] spares used, [llength $changed] nets changed: [join $changed { }]"
write_db $::env(PATCH_DB_OUT)
write_def $::env(PATCH_DEF_OUT)
