proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR  cannot run: $name is not set"
    exit 2
  }
  foreach path $::env($name) {
    if {[string match FLAT_*_NETLIST $name] || [string match FLAT_*_SPEF $name] || [string match FLAT_*SDC $name] || $name eq "FLAT_LIBS"} {
      if {![file isfile $path] || [file size $path] == 0} {
        puts "ERROR  cannot run: $name file $path is missing or empty"
        exit 2
      }
    }
  }
  return $::env($name)
}

# the bank's constraints run in a child interpreter that records only the port delays
proc read_budgets {sdc} {
  set reader [interp create]
  $reader eval {
    set ::budgets {}
    proc get_ports {patterns} {
      return [list ports {*}$patterns]
    }
    proc all_inputs {args} {
      return [list ports *]
    }
    proc all_outputs {args} {
      return [list ports *]
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc source {args} {
    }
    proc record {direction arguments} {
      set bound max
      set positional {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -max { set bound max }
          -min { set bound min }
          -clock - -reference_pin { incr index }
          -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
          default { lappend positional $word }
        }
      }
      lassign $positional delay ports
      if {[lindex $ports 0] ne "ports"} {
        error "unread port list in set_${direction}_delay $arguments"
      }
      foreach pattern [lrange $ports 1 end] {
        dict set ::budgets $pattern $direction $bound $delay
      }
    }
    proc set_input_delay {args} {
      record input $args
    }
    proc set_output_delay {args} {
      record output $args
    }
    proc unknown {args} {
      return ""
    }
  }
  set ::env(IPF_MODE) func
  set file [open $sdc]
  set text [read $file]
  close $file
  $reader eval $text
  set budgets [$reader eval {set ::budgets}]
  interp delete $reader
  if {[dict size $budgets] == 0} {
    puts "ERROR  cannot run: no port delay read from $sdc"
    exit 2
  }
  return $budgets
}

proc budget_of {budgets port} {
  dict for {pattern entry} $budgets {
    if {[string match $pattern $port] || [string match $pattern "$port\[0\]"]} {
      return $entry
    }
  }
  return {}
}

# the top register nearest the mean clock arrival of the top's own registers
proc top_mean_arrival {clock} {
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_bank* $name] || [get_property [$pin instance] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    error "no top register is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 1 [lmap entry $arrivals { list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}] }]] 0 0]
  lappend ::top_reference_pins $clock [get_full_name $best] $mean [llength $arrivals]
  return [list -clock $clock -reference_pin $best]
}

proc top_reference {command code result operation} {
  if {[string match *sdc.tcl [lindex $command end]] && [info commands ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {
      return [top_mean_arrival $clock]
    }
  }
}

# worst path and its arrival at the bank edge
proc worst {pins delay bank direction} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set edge ""
  set inside 0
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set here [string match "u_bank$bank/*" $name]
    if {$direction eq "input" && $here && !$inside} {
      set edge [get_property $point arrival]
    }
    if {$direction eq "output" && $inside && !$here && $edge eq ""} {
      set edge [get_property $point arrival]
    }
    set inside $here
  }
  return [list [get_property $end slack] $edge]
}

# a Tcl error anywhere is a check that could not run, exit 2, not a miss
if {[catch {
  set corner [need FLAT_CORNER]
  set budgets [read_budgets [need FLAT_BANK_SDC]]

  # cell and SRAM libraries; the bank's own views would hide its insides
  foreach lib [lsort -unique [need FLAT_LIBS]] {
    if {![string match *ipf_bank* [file tail $lib]]} {
      read_liberty $lib
    }
  }
  read_verilog [need FLAT_BANK_NETLIST]
  read_verilog [need FLAT_TOP_NETLIST]
  link_design basalt_ipf
  read_spef [need FLAT_TOP_SPEF]
  foreach bank {0 1 2 3} {
    read_spef -path u_bank$bank [need FLAT_BANK_SPEF]
  }
  # the tree is built, so the top's port delays count from the mean clock arrival as in sign-off
  # The top's sign-off sees the banks as timing views, so its mean is that of the
  # top's own registers. Flat, the banks' 51,000 registers would pull the mean about
  # 70 ps earlier, so the reference is taken from the top's registers alone once the
  # constraints have loaded their helpers.
  trace add execution source leave top_reference
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc [need FLAT_TOP_SDC]
  trace remove execution source leave top_reference
  if {![info exists ::top_reference_pins] || [llength $::top_reference_pins] == 0} {
    puts "ERROR  cannot run: the top's constraints chose no reference register"
    exit 2
  }
  foreach {reference_clock reference_pin reference_arrival reference_count} $::top_reference_pins {
    puts [format "info  %s port budgets from %s at %.1f ps, the mean of %d top registers" $reference_clock $reference_pin $reference_arrival $reference_count]
  }
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]

  # mean clock arrival at each bank's registers
  foreach bank {0 1 2 3} {
    set count($bank) 0
    set total($bank) 0.0
  }
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_bank([0-3])/} [get_full_name $pin] -> bank]} {
      incr count($bank)
      set total($bank) [expr {$total($bank) + [get_property $pin arrival_max_rise]}]
    }
  }

  # ports of a bank, by bus
  set groups {}
  foreach pin [get_pins u_bank0/*] {
    set name [regsub {^u_bank0/} [get_full_name $pin] ""]
    set bus [regsub {\[[0-9]+\]$} $name ""]
    if {$bus ni $groups} {
      lappend groups $bus
    }
  }
  if {[llength $groups] == 0} {
    puts "ERROR  cannot run: u_bank0 has no pins"
    exit 2
  }

  set misses 0
  set items 0
  puts [format "corner %s, mean clock arrival at the bank registers: %s" $corner \
    [join [lmap bank {0 1 2 3} {format "u_bank%d %.1f ps (%d)" $bank [expr {$count($bank) ? $total($bank) / $count($bank) : 0}] $count($bank)}] ", "]]
  foreach bank {0 1 2 3} {
    if {$count($bank) == 0} {
      puts "ERROR  cannot run: no register found in u_bank$bank"
      exit 2
    }
    set mean [expr {$total($bank) / $count($bank)}]
    foreach group $groups {
      set pins [get_pins -quiet "u_bank$bank/$group u_bank$bank/$group\\\[*\\\]"]
      set direction [expr {[get_property [lindex $pins 0] direction] eq "output" ? "output" : "input"}]
      # an input's budget is its latest arrival at the bank edge, an output's the period less its output delay
      set budget [budget_of $budgets $group]
      if {[dict exists $budget $direction max]} {
        set bound [dict get $budget $direction max]
        if {$direction eq "output"} {
          set bound [expr {$period - $bound}]
        }
        set shown [format "%.0f" $bound]
      } else {
        set shown "none"
      }
      if {$group in {clk scan_en}} {
        puts [format "info  u_bank%d %-22s  %s, not a data path in func" $bank $group $direction]
        continue
      }
      set setup [worst $pins max $bank $direction]
      set hold [worst $pins min $bank $direction]
      incr items
      if {$setup eq {} || $hold eq {}} {
        # a port whose top-level nets join nothing else is unused at the top, not untimed
        set joined 0
        foreach pin $pins {
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)} {
            incr joined
          }
        }
        if {$joined == 0} {
          incr items -1
          puts [format "info  u_bank%d %-6s %-22s  joins nothing at the top" $bank $direction $group]
          continue
        }
        puts [format "MISS  u_bank%d %-6s %-22s  no path through %d joined pins  limit a timed path" $bank $direction $group $joined]
        incr misses
        continue
      }
      lassign $setup setup_slack edge
      set hold_slack [lindex $hold 0]
      set ok [expr {$setup_slack >= 0 && $hold_slack >= 0}]
      if {!$ok} {
        incr misses
      }
      set seen [expr {$edge eq "" ? "-" : [format "%.0f" [expr {$edge - $mean}]]}]
      puts [format "%-4s  u_bank%d %-6s %-22s  setup %7.1f, hold %7.1f ps  edge at %5s of %5s ps  limit >= 0 ps" \
        [expr {$ok ? "ok" : "MISS"}] $bank $direction $group $setup_slack $hold_slack $seen $shown]
    }
  }

  # whole design, with its worst paths in the log
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  foreach {name value} [list "setup, whole design" $setup_wns "hold, whole design" $hold_wns] {
    incr items
    set ok [expr {$value >= 0}]
    if {!$ok} {
      incr misses
    }
    puts [format "%-4s  %-31s  %20.1f ps  limit >= 0 ps" [expr {$ok ? "ok" : "MISS"}] $name $value]
  }
  puts "flat timing $corner: $items items, $misses missed"
  exit [expr {$misses ? 1 : 0}]
} message]} {
  puts "ERROR  cannot run: $message"
  exit 2
}
