# a level's timing view read back in the timer as the chip will use it, one corner a session
# The view stands in a small netlist of its own. At the slow and fast corners it is timed with the
# hand-off constraints, with each port delay moved from the reference register to the clock pin by
# that register's arrival, and its port slack is held to that of the final netlist.
foreach name {HANDOFF_DESIGN HANDOFF_LIBS HANDOFF_VIEW HANDOFF_NETLIST HANDOFF_SDC HANDOFF_CORNER HANDOFF_FACTS HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR  cannot run: $name is not set"
    exit 2
  }
}
foreach name {HANDOFF_VIEW HANDOFF_NETLIST HANDOFF_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "ERROR  cannot run: $name file $::env($name) is missing or empty"
    exit 2
  }
}
set tolerance 10.0
if {[info exists ::env(HANDOFF_TOLERANCE)]} {
  set tolerance $::env(HANDOFF_TOLERANCE)
}

# the timer's messages of one command; an error still stops the check
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

proc item {name ok measured limit} {
  incr ::items
  if {!$ok} {
    incr ::misses
  }
  puts [format "%-4s  %-40s  %24s  limit %s" [expr {$ok ? "ok" : "MISS"}] $name $measured $limit]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc port_worst {ports property} {
  set worst ""
  foreach port $ports {
    set value [get_property $port $property]
    if {$value eq "" || [string is alpha $value]} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set items 0
set misses 0
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
if {[catch {
  foreach lib [lsort -unique $::env(HANDOFF_LIBS)] {
    read_liberty $lib
  }
  set messages [capture { read_liberty $::env(HANDOFF_VIEW) }]
  set warnings [regexp -all -line -inline {^Warning.*$} $messages]
  item "warnings reading the view" [expr {[llength $warnings] == 0}] [llength $warnings] 0
  foreach line [lrange $warnings 0 4] {
    puts "      $line"
  }

  # ports of the final netlist, from its module header
  set declarations {}
  set ports {}
  foreach line [split [read_text $::env(HANDOFF_NETLIST)] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range high low name]} {
      lappend declarations [string trim $line]
      if {$range eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|[A-Za-z_0-9]+\s+[A-Za-z_\\])} $line] && [llength $declarations]} {
      break
    }
  }
  if {[dict size $ports] == 0} {
    puts "ERROR  cannot run: no port declaration in $::env(HANDOFF_NETLIST)"
    exit 2
  }

  # the view alone in a netlist with the same ports
  set names [lsort -unique [lmap declaration $declarations { lindex [regsub -all {[;]} $declaration ""] end }]]
  set wrapper $::env(HANDOFF_OUT).v
  set file [open $wrapper w]
  puts $file "module ${design}_view ([join $names {, }]);"
  foreach declaration $declarations {
    puts $file "  $declaration"
  }
  puts $file "  $design u_view ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_view

  # every port bit of the netlist, with its direction, on the view
  set view_pins {}
  foreach pin [get_pins u_view/*] {
    set name [regsub {^u_view/} [get_full_name $pin] ""]
    dict set view_pins $name [get_property $pin direction]
  }
  set missing 0
  set turned 0
  dict for {name direction} $ports {
    if {![dict exists $view_pins $name]} {
      incr missing
      if {$missing <= 5} {
        puts "      $name is not on the view"
      }
    } elseif {[dict get $view_pins $name] ne $direction} {
      incr turned
    }
  }
  set extra [expr {[dict size $view_pins] - ([dict size $ports] - $missing)}]
  item "netlist ports missing from the view" [expr {$missing == 0}] "$missing of [dict size $ports]" 0
  item "view pins not in the netlist" [expr {$extra == 0}] $extra 0
  item "pins of another direction" [expr {$turned == 0}] $turned 0

  # reference register arrivals from the netlist read-back at this corner
  set references {}
  set reference_facts {}
  if {$corner ne "typical"} {
    foreach line [split [read_text $::env(HANDOFF_FACTS)] "\n"] {
      set fields [split $line "\t"]
      if {[llength $fields] != 5} continue
      lassign $fields level mode fact_corner key value
      if {$level ne $design || $fact_corner ne $corner} continue
      if {$key eq "reference"} {
        lassign $value pin clock late early
        dict set references $pin [list $late $early]
      } else {
        dict set reference_facts $key $value
      }
    }
    if {[dict size $references] == 0} {
      puts "ERROR  cannot run: $::env(HANDOFF_FACTS) holds no reference register of $design at $corner"
      exit 2
    }
    set spread 0.0
    dict for {pin times} $references {
      lassign $times late early
      set spread [expr {max($spread, $late - $early)}]
    }
  }

  # the hand-off constraints with the references resolved to values
  # The derates stay out, since the view's arcs were written with them, and so does the design's name.
  set lines {}
  set moved 0
  foreach line [split [read_text $::env(HANDOFF_SDC)] "\n"] {
    if {[string match "set_timing_derate*" $line] || [string match "current_design*" $line]} continue
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command direction delay middle pin rest]} {
      if {$corner eq "typical"} {
        set line "$command $delay $middle $rest"
      } else {
        if {![dict exists $references $pin]} {
          puts "ERROR  cannot run: no arrival for the reference register $pin"
          exit 2
        }
        lassign [dict get $references $pin] late early
        set max [string match "*-max*" $middle]
        if {$direction eq "input"} {
          set shift [expr {$max ? $late : $early}]
        } else {
          set shift [expr {$max ? -$early : -$late}]
        }
        set line [format "%s %.4f %s %s" $command [expr {$delay + $shift}] $middle $rest]
      }
      incr moved
    }
    lappend lines $line
  }
  set resolved $::env(HANDOFF_OUT).sdc
  set file [open $resolved w]
  puts $file [join $lines "\n"]
  close $file
  set messages [capture { read_sdc $resolved }]
  set warnings [regexp -all -line -inline {^Warning.*$} $messages]
  item "warnings reading the constraints" [expr {[llength $warnings] == 0}] [llength $warnings] 0
  foreach line [lrange $warnings 0 4] {
    puts "      $line"
  }
  puts "info  $moved port delays moved to the clock pin"

  # every input checked and every output driven by an arc of the view
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach {line name} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [join $lines "\n"]] {
    lappend sources $name
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set untimed {}
  foreach port [concat $inputs [all_outputs]] {
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
        lappend untimed [get_full_name $port]
        break
      }
    }
  }
  item "ports without a timed path" [expr {[llength $untimed] == 0}] [llength $untimed] 0
  foreach name [lrange $untimed 0 4] {
    puts "      $name"
  }

  # clock to output at every output, for the comparison between corners
  set latest 0
  foreach port [all_outputs] {
    set arrival [get_property [get_pins u_view/[get_full_name $port]] arrival_max_rise]
    if {$arrival ne "" && ![string is alpha $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  puts [format "info  %-40s  %24.2f ps" "latest output arrival" $latest]
  set file [open $::env(HANDOFF_OUT).arrival w]
  puts $file $latest
  close $file
  if {$corner eq "fast" || $corner eq "typical"} {
    set slow_file [regsub {_(fast|typical)\.arrival$} $::env(HANDOFF_OUT).arrival _slow.arrival]
    if {![file isfile $slow_file]} {
      puts "ERROR  cannot run: the slow view's arrival $slow_file is missing"
      exit 2
    }
    set slow [string trim [read_text $slow_file]]
    # the fast and typical corners must give clearly earlier outputs than the slow one
    item "latest output arrival against slow" [expr {$latest < 0.9 * $slow}] [format "%.1f of %.1f ps" $latest $slow] "below 90% of slow"
  }

  # port slack against the final netlist's at this corner
  if {$corner ne "typical"} {
    foreach {group group_ports} [list input $inputs output [all_outputs]] {
      foreach {side property} {setup slack_max hold slack_min} {
        set key ${group}_$side
        set view [port_worst $group_ports $property]
        if {![dict exists $reference_facts $key] || $view eq ""} {
          puts "ERROR  cannot run: no $key slack for the view or the netlist"
          exit 2
        }
        set netlist [dict get $reference_facts $key]
        set gap [expr {$view - $netlist}]
        # An output's check in the netlist removes the pessimism of the clock path that its register
        # shares with the reference register, which the view cannot, so an output may read worse by
        # up to the reference register's spread between early and late arrival.
        set below [expr {$group eq "output" ? $tolerance + $spread : $tolerance}]
        item "$group $side slack against the netlist" [expr {$gap >= -$below && $gap <= $tolerance}] \
          [format "%.1f against %.1f ps" $view $netlist] [format "from -%.1f to +%.1f ps" $below $tolerance]
      }
    }
  } else {
    puts "info  the typical view is read and checked for arcs, and not timed against a netlist"
  }
} message]} {
  puts "ERROR  cannot run: $message"
  exit 2
}
puts "handoff liberty $design $corner: $items items, $misses missed"
exit [expr {$misses ? 1 : 0}]
