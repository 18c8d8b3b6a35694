# compares the placed pins of a DEF or database with pin_order.txt, bit for bit
# the layout and the list come from LAYOUT and PIN_ORDER_FILE
source [file join [file dirname [info script]] pin_order.tcl]

set layout $::env(LAYOUT)
set order_file [file join [file dirname [info script]] pin_order.txt]
if {[info exists ::env(PIN_ORDER_FILE)]} {
  set order_file $::env(PIN_ORDER_FILE)
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set order [read_pin_order $order_file]

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0
proc fail {message} {
  upvar failures failures
  puts "FAIL: $message"
  incr failures
}

# edge of each placed pin, and its place along that edge
set placed {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "[$bterm getName] is not placed"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {-$y}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } else {
    fail "[$bterm getName] is not on the die edge"
    continue
  }
  dict set placed [$bterm getName] [list $edge $along]
}

# every listed pin on its edge, and the north and west edges in the written order
dict for {edge names} $order {
  set positions {}
  foreach name $names {
    if {![dict exists $placed $name]} {
      fail "$name is listed but has no placed pin"
      continue
    }
    lassign [dict get $placed $name] placed_edge along
    if {$placed_edge ne $edge} {
      fail "$name is on the $placed_edge edge, listed for the $edge edge"
    }
    lappend positions [list $name $along]
    dict unset placed $name
  }
  if {$edge eq "south"} {
    continue
  }
  set previous ""
  foreach entry $positions {
    lassign $entry name along
    if {$previous ne "" && $along <= [lindex $previous 1]} {
      fail "$name does not follow [lindex $previous 0] on the $edge edge"
    }
    set previous $entry
  }
}
foreach name [dict keys $placed] {
  fail "$name is placed but not listed"
}

if {$failures} {
  puts "pin order: $failures failures"
  exit 1
}
puts "pin order: [llength [dict get $order north]] north and [llength [dict get $order west]] west pins follow $order_file"
