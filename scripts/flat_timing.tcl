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

source [file join [file dirname [info script]] bank_budgets.tcl]

# a property as a number, or empty where no path reaches the pin
proc timed {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc extreme {function values} {
  set values [lsearch -all -inline -not $values ""]
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

# no LEF is read, so an SRAM is known by its library cell, not as a macro
proc sram {pin} {
  set cell [get_lib_cells -quiet -of_objects [$pin instance]]
  expr {$cell ne "" && [get_property $cell is_memory]}
}

# the top register nearest the mean clock arrival of the top's own registers
proc top_mean_arrival {clock} {
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_bank* $name] || [sram $pin]} continue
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

# leaf pins on the nets of a bank port, split at the bank edge
proc edge_pins {pin bank} {
  set inside {}
  set outside {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} continue
    if {[string match "u_bank$bank/*" [get_full_name $other]]} {
      lappend inside $other
    } else {
      lappend outside $other
    }
  }
  $pins finish
  return [list $inside $outside]
}

proc loads {pins} {
  lsearch -all -inline -exact -not [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : ""} }] ""
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format "%.1f" $value]}
}

# a Tcl error anywhere is a check that could not run, exit 2, not a miss
# Known misses that stay open (scripts/open_items.txt, one a line: check title | item | recorded value |
# reason). A listed port group reads OPEN while its latest arrival is no later than the recorded one
# and it misses nothing else; a listed group that is met misses, and one that no row measures stops the check.
proc read_open_items {path title} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "ERROR  cannot run: list of open items $path is missing or empty"
    exit 2
  }
  set items [dict create]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [lmap field [split $line |] {string trim $field}]
    if {[llength $fields] != 4 || "" in $fields || ![string is double -strict [lindex $fields 2]]} {
      puts "ERROR  cannot run: $path line $number: not 'check | item | recorded value | reason'"
      exit 2
    }
    if {[lindex $fields 0] eq $title} {
      dict set items [regsub -all { +} [lindex $fields 1] " "] [lrange $fields 2 3]
    }
  }
  close $stream
  return $items
}

if {[catch {
  set corner [need FLAT_CORNER]
  set open_items [read_open_items [need FLAT_OPEN_ITEMS] "flat timing $corner"]
  set open_seen {}
  set opened 0
  set bank_sdc [need FLAT_BANK_SDC]
  set budgets [read_budgets $bank_sdc]
  set setup_uncertainty [dict get $budgets uncertainty setup]
  set hold_uncertainty [dict get $budgets uncertainty hold]

  # a self-test lowers one group's max budget
  set cut_group ""
  if {[info exists ::env(FLAT_BUDGET_CUT)] && $::env(FLAT_BUDGET_CUT) ne ""} {
    lassign $::env(FLAT_BUDGET_CUT) cut_group cut_amount
    if {![string is double -strict $cut_amount]} {
      puts "ERROR  cannot run: FLAT_BUDGET_CUT must be a port group and a time in ps, not $::env(FLAT_BUDGET_CUT)"
      exit 2
    }
  }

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
  set ::env(IPF_MODE) func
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

  # late and early mean clock arrival at each bank's registers, without its SRAMs
  foreach bank {0 1 2 3} {
    set count($bank) 0
    set late_total($bank) 0.0
    set early_total($bank) 0.0
  }
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_bank([0-3])/} [get_full_name $pin] -> bank] && ![sram $pin]} {
      incr count($bank)
      set late_total($bank) [expr {$late_total($bank) + [get_property $pin arrival_max_rise]}]
      set early_total($bank) [expr {$early_total($bank) + [get_property $pin arrival_min_rise]}]
    }
  }
  foreach bank {0 1 2 3} {
    if {$count($bank) == 0} {
      puts "ERROR  cannot run: no register found in u_bank$bank"
      exit 2
    }
    set late_mean($bank) [expr {$late_total($bank) / $count($bank)}]
    set early_mean($bank) [expr {$early_total($bank) / $count($bank)}]
  }
  puts [format "corner %s, clock period %.0f ps, uncertainty %s and %s ps, bank mean clock arrival late and early: %s" $corner \
    $period $setup_uncertainty $hold_uncertainty \
    [join [lmap bank {0 1 2 3} {format "u_bank%d %.1f and %.1f ps (%d)" $bank $late_mean($bank) $early_mean($bank) $count($bank)}] ", "]]

  # port groups of a bank: each bus, split where its bits have different budgets
  set groups {}
  foreach pin [get_pins u_bank0/*] {
    set port [regsub {^u_bank0/} [get_full_name $pin] ""]
    set bus [regsub {\[[0-9]+\]$} $port ""]
    set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
    set maximum [budget_of $budgets $direction max $port]
    set minimum [budget_of $budgets $direction min $port]
    if {$bus eq $cut_group && $maximum ne ""} {
      set maximum [expr {$maximum - $cut_amount}]
    }
    dict lappend groups [list $bus $direction $maximum $minimum] $port
  }
  if {[dict size $groups] == 0} {
    puts "ERROR  cannot run: u_bank0 has no pins"
    exit 2
  }
  if {$cut_group ne ""} {
    if {[llength [lsearch -all -index 0 [dict keys $groups] $cut_group]] == 0} {
      puts "ERROR  cannot run: FLAT_BUDGET_CUT names $cut_group, which is no port group of the bank"
      exit 2
    }
    puts "info  max budget of $cut_group cut by $cut_amount ps"
  }
  set buses [lmap key [dict keys $groups] { lindex $key 0 }]

  set misses 0
  set items 0
  set judged 0
  puts "info  columns: latest and earliest arrival at the bank edge (outputs: outside delay) against the max and min budget, then setup and hold slack"
  foreach bank {0 1 2 3} {
    foreach pin [get_pins u_bank$bank/*] {
      set bank_pin($bank/[regsub "^u_bank$bank/" [get_full_name $pin] ""]) $pin
    }
  }
  foreach bank {0 1 2 3} {
    dict for {key ports} $groups {
      lassign $key bus direction maximum minimum
      set name $bus
      if {[llength [lsearch -all -exact $buses $bus]] > 1} {
        set name "$bus\[[join [lmap port $ports { regsub {^.*\[([0-9]+)\]$} $port {\1} }] ,]\]"
      }
      if {[named_in [dict get $budgets clock_ports] $bus] || ([named_in [dict get $budgets constant_ports] $bus] && $maximum eq "")} {
        puts [format "info  u_bank%d %-6s %-22s  no data path in func" $bank $direction $name]
        continue
      }

      # figures of each bit at its edge pins
      set late {}
      set early {}
      set setup_required {}
      set hold_required {}
      set setup_slack {}
      set hold_slack {}
      set joined 0
      foreach port $ports {
        lassign [edge_pins $bank_pin($bank/$port) $bank] inside outside
        set edge [loads [expr {$direction eq "input" ? $inside : $outside}]]
        if {[llength $edge] > 0 && [llength [expr {$direction eq "input" ? $outside : $inside}]] > 0} {
          incr joined
        }
        foreach pin $edge {
          foreach rise_fall {rise fall} {
            set late_arrival [timed [get_property $pin arrival_max_$rise_fall]]
            set early_arrival [timed [get_property $pin arrival_min_$rise_fall]]
            set late_slack [timed [get_property $pin slack_max_$rise_fall]]
            set early_slack [timed [get_property $pin slack_min_$rise_fall]]
            lappend late $late_arrival
            lappend early $early_arrival
            if {$late_slack ne "" && $late_arrival ne ""} {
              lappend setup_slack $late_slack
              lappend setup_required [expr {$late_arrival + $late_slack}]
            }
            if {$early_slack ne "" && $early_arrival ne ""} {
              lappend hold_slack $early_slack
              lappend hold_required [expr {$early_arrival - $early_slack}]
            }
          }
        }
      }
      if {$joined == 0} {
        puts [format "info  u_bank%d %-6s %-22s  joins nothing at the top" $bank $direction $name]
        continue
      }
      incr items
      incr judged
      if {[llength $setup_slack] == 0 || [llength $hold_slack] == 0} {
        puts [format "MISS  u_bank%d %-6s %-22s  no timed path through %d joined pins" $bank $direction $name $joined]
        incr misses
        continue
      }

      # the four figures, each from the bank's mean clock arrival on its own side
      if {$direction eq "input"} {
        set latest [expr {[extreme max $late] - $late_mean($bank)}]
        set earliest [expr {[extreme min $early] - $early_mean($bank)}]
      } else {
        set latest [expr {$late_mean($bank) + $period - $setup_uncertainty - [extreme min $setup_required]}]
        set earliest [expr {$early_mean($bank) + $hold_uncertainty - [extreme max $hold_required]}]
      }
      set worst_setup [extreme min $setup_slack]
      set worst_hold [extreme min $hold_slack]

      set reasons {}
      if {$maximum eq ""} {
        lappend reasons "no max budget"
      } elseif {$latest > $maximum} {
        lappend reasons [format "%.1f ps above the max budget" [expr {$latest - $maximum}]]
      }
      # An output's earliest outside delay is shown but not judged. One min budget can't serve both
      # corners, because the top's capturing registers clock up to 41 ps after the bank at the slow
      # corner and 20 ps at the fast one, while the bank's outputs leave 28 ps after it at the fast corner.
      set notes {}
      if {$minimum eq ""} {
        lappend reasons "no min budget"
      } elseif {$earliest < $minimum && $direction eq "input"} {
        lappend reasons [format "%.1f ps below the min budget" [expr {$minimum - $earliest}]]
      } elseif {$earliest < $minimum} {
        lappend notes [format "earliest %.1f ps below the min budget, not judged" [expr {$minimum - $earliest}]]
      }
      if {$worst_setup < 0} {
        lappend reasons "negative setup slack"
      }
      if {$worst_hold < 0} {
        lappend reasons "negative hold slack"
      }
      set verdict [expr {[llength $reasons] ? "MISS" : "ok"}]
      set item "u_bank$bank $direction $name"
      if {[dict exists $open_items $item]} {
        lappend open_seen $item
        lassign [dict get $open_items $item] recorded reason
        if {![llength $reasons]} {
          lappend reasons "listed as open but met: take it off the list of open items"
          set verdict MISS
        } elseif {[llength $reasons] == 1 && [string match "*above the max budget" [lindex $reasons 0]] && $latest <= $recorded} {
          set verdict OPEN
          incr opened
          lappend notes "open at $recorded as recorded: $reason"
        } else {
          lappend reasons "worse than the $recorded recorded for this open item, or missed otherwise too"
        }
      }
      if {$verdict eq "MISS"} {
        incr misses
      }
      puts [format "%-4s  u_bank%d %-6s %-22s  %7s of %4s  %7s of %4s  setup %6.1f  hold %6.1f ps%s" \
        $verdict $bank $direction $name \
        [figure $latest] [expr {$maximum eq "" ? "-" : $maximum}] [figure $earliest] [expr {$minimum eq "" ? "-" : $minimum}] \
        $worst_setup $worst_hold [expr {[llength $reasons] || [llength $notes] ? "  [join [concat $reasons $notes] {, }]" : ""}]]
    }
  }

  if {$judged == 0} {
    puts "ERROR  cannot run: no port group of any bank joins the top"
    exit 2
  }
  foreach item [dict keys $open_items] {
    if {$item ni $open_seen} {
      puts "ERROR  cannot run: open item '$item' is no port group that this check measures"
      exit 2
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
  puts "flat timing $corner: $items items, $misses missed, $opened open"
  exit [expr {$misses ? 1 : 0}]
} message]} {
  puts "ERROR  cannot run: $message"
  exit 2
}
