# macro clock pins onto the register tree of their own clock
# each gets a buffer of its own beside the pin, a copy of the nearest leaf buffer on that buffer's input net,
# so that it arrives with the flops and its 25 fF do not slow a leaf
set block [ord::get_db_block]

proc leaf_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $net $inversions]
    }
  }
}

if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins]} {
  set leaves {}
  foreach net [$block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[$master findMTerm SI] ne "NULL"} {
          incr sinks
        }
      }
    }
    if {!$sinks} continue
    lassign [leaf_root $net] root inversions
    if {$inversions % 2} continue
    set box [$net getTermBBox]
    dict lappend leaves [$root getName] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {![dict exists $leaves $root_name]} {
      utl::error FLW 951 "no register tree leaf under $root_name for $inst_name/$pin_name"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root_name] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_driver ""
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf_driver [$candidate getInst]
      }
    }
    if {$leaf_driver eq "" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
      utl::error FLW 953 "the leaf [$best getName] is not driven by a buffer"
    }
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer_name "macro_clock_buffer_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 952 "$inst_name/$pin_name on $buffer_name, fed beside [$best getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um away"
  }
}

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
