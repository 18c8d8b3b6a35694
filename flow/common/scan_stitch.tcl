# scan stitching by location, after global placement
# SCAN_CHAINS gives each clock domain its chains by port index, such as "clk:0-3 cfg_clk:4", and
# SCAN_NOT_LAST the flops (patterns) that may not end a chain
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# up the west half of a stripe and down the east half, in bands of ten rows that alternate
proc chain_order {flops band} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      lappend west [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    } else {
      lappend east [list $inst [expr {$row % 2 ? $x : -$x}] $row]
    }
  }
  set west [lsort -integer -increasing -index 2 [lsort -integer -index 1 $west]]
  set east [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $east]]
  lmap flop [concat $west $east] {lindex $flop 0}
}

# a flop that takes D from a flop of another clock within two gates, such as a
# synchronizer's first stage behind its reset gate
proc first_stage {inst roots} {
  set own [dict get $roots [[$inst findITerm CLK] getNet]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master findMTerm SI] ne "NULL"} {
        if {[dict get $roots [[$source findITerm CLK] getNet]] ne $own} {
          return 1
        }
        continue
      }
      if {[$master isBlock]} continue
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# scan flops by clock domain
set domains {}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {$root eq ""} {
    utl::error FLW 940 "[$inst getName] has no clock port behind its clock pin"
  }
  lassign [centre_of $inst] x y
  dict lappend domains $root [list $inst $x $y]
}

set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain flops first last"

set planned {}
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):([0-9]+)(?:-([0-9]+))?$} $entry -> domain first last]} {
    utl::error FLW 941 "SCAN_CHAINS entry $entry is not DOMAIN:FIRST-LAST"
  }
  if {$last eq ""} {
    set last $first
  }
  if {![dict exists $domains $domain]} {
    utl::error FLW 942 "no scan flops on clock $domain"
  }
  lappend planned $domain
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set count [expr {$last - $first + 1}]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set order [chain_order $stripe $band]

    # a chain must not end on a synchronizer's first stage, so such a flop trades places with the nearest other
    if {[info exists ::env(SCAN_NOT_LAST)]} {
      for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
        set name [[lindex $order $at] getName]
        set matched 0
        foreach pattern $::env(SCAN_NOT_LAST) {
          if {[string match $pattern $name]} {
            set matched 1
          }
        }
        if {!$matched} {
          break
        }
      }
      if {$at < 0} {
        utl::error FLW 947 "every flop of chain $index matches SCAN_NOT_LAST"
      }
      set last [lindex $order end]
      lset order end [lindex $order $at]
      lset order $at $last
    }

    # a chain may not end on such a flop, whose output then also drives the scan output,
    # so it moves to the front of the chain
    set moves 0
    while {[first_stage [lindex $order end] $roots] && $moves < [llength $order]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr moves
    }
    if {[first_stage [lindex $order end] $roots]} {
      utl::error FLW 947 "chain $index holds only flops that take data from another clock"
    }

    # shift data enters at scan_in
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 943 "no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $net
    }

    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # the RTL ties scan_out low, so the tie goes and a buffer from the last flop takes its place
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set out_net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $out_net]
    }
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      if {![regexp {^TIE} [[$tie getMaster] getName]]} {
        utl::error FLW 944 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
      }
      $driver disconnect
      odb::dbInst_destroy $tie
    }
    set last_flop [lindex $order end]
    set buffer_name [regsub {^SDFHx[0-9]} [[$last_flop getMaster] getName] BUFx2]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_name] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [centre_of $last_flop] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [$last_flop getName]"
  }
}
close $report

foreach domain [dict keys $domains] {
  if {$domain ni $planned} {
    utl::error FLW 945 "scan flops on clock $domain have no chain in SCAN_CHAINS"
  }
}
utl::info FLW 946 "scan chains stitched: [join $::env(SCAN_CHAINS)]"
