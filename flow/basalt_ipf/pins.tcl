source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set order [read_pin_order $::env(PIN_ORDER_FILE)]

# every signal port is listed exactly once
set listed {}
dict for {edge names} $order {
  foreach name $names {
    dict set listed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    error "pins: port [$bterm getName] is not in $::env(PIN_ORDER_FILE)"
  }
  dict unset listed [$bterm getName]
}
if {[dict size $listed]} {
  error "pins: listed but not in the design: [dict keys $listed]"
}

proc on_track {value pitch offset} {
  expr {round(($value - $offset) / $pitch) * $pitch + $offset}
}

# north edge on M5, west to east at one even step of whole tracks
set north [dict get $order north]
set track 0.048
set keepout 10.0
set step [expr {floor(($die_right - $die_left - 2 * $keepout) / ([llength $north] - 1) / $track) * $track}]
if {$step < 2 * $track} {
  error "pins: [llength $north] north pins do not fit on the edge"
}
set span [expr {$step * ([llength $north] - 1)}]
set x [on_track [expr {($die_left + $die_right - $span) / 2}] $track 0.012]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts [format "pins: %d on the north edge, %.3f um apart, from %.3f to %.3f um" \
  [llength $north] $step [expr {$x - $step - $span}] [expr {$x - $step}]]

# west edge on M4, north to south, in the strip below the hint SRAMs
set lowest_hint $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set lowest_hint [expr {min($lowest_hint, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set strip_bottom $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipf_bank"} {
    set strip_bottom [expr {min($strip_bottom, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set west [dict get $order west]
set west_step [expr {4 * $track}]
set y [on_track [expr {($lowest_hint + $strip_bottom + $west_step * ([llength $west] - 1)) / 2}] $track 0.012]
if {$y > $lowest_hint - 2.0 || $y - $west_step * ([llength $west] - 1) < $strip_bottom + 2.0} {
  error "pins: the west pins do not fit between the banks and the hint SRAMs"
}
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list $die_left $y] -force_to_die_boundary
  set y [expr {$y - $west_step}]
}

# south edge on M5
# A port that joins a bank's scan pin is placed right under that pin, all
# others share the channel between banks 1 and 2 with the clock.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipf_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
set channel_centre [expr {([[[lindex $banks 1] getBBox] xMax] + [[[lindex $banks 2] getBBox] xMin]) / 2.0 / $dbu}]
set channel_pins {}
foreach name [dict get $order south] {
  set bterm [$block findBTerm $name]
  set bank_x ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ipf_bank"} {
      set box [$iterm getBBox]
      set bank_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {$bank_x eq ""} {
    lappend channel_pins $name
  } else {
    place_pin -pin_name $name -layer M5 -location [list [on_track $bank_x $track 0.012] $die_bottom] -force_to_die_boundary
  }
}

# the clock in the middle of the channel, the rest on both sides of it
set channel_step [expr {8 * $track}]
set clock_x [on_track $channel_centre $track 0.012]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_bottom] -force_to_die_boundary
set side 1
set distance 1
foreach name [lsearch -all -inline -not -exact $channel_pins clk] {
  set x [expr {$clock_x + $side * $distance * $channel_step}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  if {$side < 0} {
    incr distance
  }
  set side [expr {-$side}]
}
