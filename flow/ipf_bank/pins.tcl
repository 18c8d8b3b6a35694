# pin placement, after the power grid so that pins keep off the M5 straps
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set pin_layer M5
set layer [$tech findLayer $pin_layer]
set pitch [expr {double([$layer getPitch]) / $dbu}]
set track_offset 0.012

# ports of a group, bits ascending
proc ports_of {block patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 930 "pin group pattern $pattern matches no port"
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# M5 tracks that a strap covers, or that lie within a pitch of one
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
      lappend blocked [list [expr {double([$box xMin]) / $dbu - $pitch}] [expr {double([$box xMax]) / $dbu + $pitch}]]
    }
  }
}

proc free_tracks {from to pitch offset blocked} {
  set tracks {}
  set index [expr {int(ceil(($from - $offset) / $pitch))}]
  for {set x [expr {$offset + $index * $pitch}]} {$x <= $to} {set x [expr {$x + $pitch}]} {
    set free 1
    foreach range $blocked {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

# spreads the pins evenly over the free tracks of one stretch of an edge
proc place_row {names from to y pitch offset blocked layer} {
  set tracks [free_tracks $from $to $pitch $offset $blocked]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 931 "$count pins do not fit in [llength $tracks] free tracks from $from to $to um"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int($index * $step + $step / 2)}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# north edge, west to east
# the slot group stands at the middle over the request entry, the western groups face the stream file
# and the register port, the eastern ones the L2 interface at the east end of the strip
set west_groups [ports_of $block {
  prefetch_valid prefetch_line*
  inval_req inval_done walking event_hit event_miss event_merge
  event_prefetch_taken event_prefetch_dropped event_fill_dropped
  rsp_valid rsp_retry rsp_port* rsp_wave*
}]
set low_line {}
set high_line {}
foreach name [ports_of $block rsp_line*] {
  regexp {\[([0-9]+)\]} $name -> bit
  if {$bit < 256} {
    lappend low_line $name
  } else {
    lappend high_line $name
  }
}
set middle_group [ports_of $block {
  slot_valid slot_kind* slot_port* slot_wave* slot_line*
  clk rst_n
  offer_fill offer_replay* entry_freed
}]
set east_groups [ports_of $block {
  fill_valid fill_beat fill_entry* fill_data*
  miss_credit miss_valid miss_line* miss_entry* miss_prefetch
}]

set corner 2.0
set middle_width [expr {[llength $middle_group] * 2 * $pitch}]
set middle_from [expr {$die_width / 2 - $middle_width / 2}]
set middle_to [expr {$die_width / 2 + $middle_width / 2}]
place_row [concat $west_groups $low_line] $corner [expr {$middle_from - $pitch}] $die_height $pitch $track_offset $blocked $pin_layer
place_row $middle_group $middle_from $middle_to $die_height $pitch $track_offset $blocked $pin_layer
place_row [concat $high_line $east_groups] [expr {$middle_to + $pitch}] [expr {$die_width - $corner}] $die_height $pitch $track_offset $blocked $pin_layer

# south edge: scan pins in the gaps between the data SRAMs, chain by chain from west to east
set gaps {}
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set edges [lsort -real -index 0 $edges]
for {set i 0} {$i < 3} {incr i} {
  lappend gaps [list [lindex $edges $i 1] [lindex $edges [expr {$i + 1}] 0]]
}
lassign $gaps west_gap middle_gap east_gap
set margin 2.0
place_row [ports_of $block {scan_in[0] scan_out[0]}] \
  [expr {[lindex $west_gap 0] + $margin}] [expr {[lindex $west_gap 1] - $margin}] 0 $pitch $track_offset $blocked $pin_layer
place_row [ports_of $block {scan_in[1] scan_out[1] scan_en scan_in[2] scan_out[2]}] \
  [expr {[lindex $middle_gap 0] + $margin}] [expr {[lindex $middle_gap 1] - $margin}] 0 $pitch $track_offset $blocked $pin_layer
place_row [ports_of $block {scan_in[3] scan_out[3]}] \
  [expr {[lindex $east_gap 0] + $margin}] [expr {[lindex $east_gap 1] - $margin}] 0 $pitch $track_offset $blocked $pin_layer

# every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 932 "port [$bterm getName] has no place"
  }
}
