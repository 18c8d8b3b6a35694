# congestion at the strip's middle cut: a global route of the placed top,
# then the nets and free horizontal tracks that cross the vertical line through the die's middle
set out $::env(CUT_OUT)
file mkdir $out
read_db $::env(CUT_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cut_x [expr {([$die xMin] + [$die xMax]) / 2}]

# the strip runs from the banks' north edges to the top of the core
set strip_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipf_bank"} {
    set strip_bottom [expr {min($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set strip_top [[$block getCoreArea] yMax]

# horizontal layers up to the routing limit
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  if {[$layer getRoutingLevel] < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} continue
  lappend layers [$layer getName]
}

# supply wires that cover the cut, by layer
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box xMin] <= $cut_x && [$box xMax] >= $cut_x} {
        dict lappend supply [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# tracks across the cut within the strip, less those under supply wires
set capacity {}
foreach name $layers {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  set free 0
  foreach y [$grid getGridY] {
    if {$y < $strip_bottom || $y > $strip_top} continue
    set covered 0
    if {[dict exists $supply $name]} {
      foreach span [dict get $supply $name] {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      incr free
    }
  }
  dict set capacity $name $free
}

# the units that a net joins: banks and SRAMs by instance, registers by their
# first name level, ports as port; flat gates and the layout's buffers carry no unit
proc net_units {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found [lindex [split $name .] 0]
    } elseif {[string match *.* $name]} {
      lappend found [lindex [split $name .] 0]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  set found [lsort -unique $found]
  if {![llength $found]} {
    return gates
  }
  return [join $found " "]
}

# signal nets whose guides cross the cut inside the strip
set crossing {}
set units {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set crossed 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMax] > $strip_bottom && [$box yMin] < $strip_top} {
      set name [[$guide getLayer] getName]
      if {$name in $layers} {
        dict incr crossing $name
        set crossed 1
      }
    }
  }
  incr nets $crossed
  if {$crossed} {
    dict incr units [net_units $net]
  }
}

set markers 0
if {[file exists $out/congestion.rpt]} {
  set handle [open $out/congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
}

set report [open $out/middle_cut.txt w]
puts $report [format "cut x %.1f um, strip %.1f to %.1f um (%.1f um)" [expr {$cut_x / double($dbu)}] \
  [expr {$strip_bottom / double($dbu)}] [expr {$strip_top / double($dbu)}] [expr {($strip_top - $strip_bottom) / double($dbu)}]]
puts $report "nets crossing the cut $nets"
set used 0
set free 0
foreach name $layers {
  set count [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  set tracks [dict get $capacity $name]
  puts $report [format "%s crossings %d, free tracks %d, usage %.1f%%" $name $count $tracks [expr {$tracks ? 100.0 * $count / $tracks : 0}]]
  incr used $count
  incr free $tracks
}
puts $report [format "all horizontal layers: crossings %d, free tracks %d, usage %.1f%%" $used $free [expr {100.0 * $used / $free}]]
puts $report "global route overflow markers $markers"
puts $report "crossing nets by the units they join, largest groups:"
foreach entry [lrange [lsort -integer -decreasing -index 1 [lmap {unit count} $units { list $unit $count }]] 0 9] {
  puts $report [format "  %-40s %d" {*}$entry]
}
close $report
