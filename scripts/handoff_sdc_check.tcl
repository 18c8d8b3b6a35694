# a hand-off SDC read back on the final netlist and parasitics at one corner, as the chip team will read it
foreach name {HANDOFF_DESIGN HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_FACTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR  cannot run: $name is not set"
    exit 2
  }
}
foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "ERROR  cannot run: $name file $::env($name) is missing or empty"
    exit 2
  }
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

proc fact {key value} {
  puts $::facts [join [list $::env(HANDOFF_DESIGN) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $key $value] "\t"]
}

# worst of one slack property over ports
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
set label "$::env(HANDOFF_DESIGN) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)"
if {[catch {
  foreach lib [lsort -unique $::env(HANDOFF_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
  read_spef $::env(HANDOFF_SPEF)
  set facts [open $::env(HANDOFF_FACTS) w]

  # every object that the file names must exist in the netlist
  set messages [capture { read_sdc $::env(HANDOFF_SDC) }]
  set warnings [regexp -all -line -inline {^Warning.*$} $messages]
  set unmatched [lsearch -all -inline -regexp $warnings {not found}]
  item "unmatched objects" [expr {[llength $unmatched] == 0}] [llength $unmatched] 0
  foreach line [lrange $unmatched 0 4] {
    puts "      $line"
  }
  set others [lsearch -all -inline -not -regexp $warnings {not found}]
  item "other warnings while reading" [expr {[llength $others] == 0}] [llength $others] 0
  foreach line [lrange $others 0 4] {
    puts "      $line"
  }

  # the timer's own setup checks: delays, clocks, endpoints, loops
  set report [capture { check_setup -verbose }]
  set counts [regexp -all -line -inline {^Warning: There (?:are|is) (\d+) (.*)\.$} $report]
  array set found {}
  foreach {line count what} $counts {
    set found($what) $count
  }
  set unconstrained 0
  foreach what [array names found] {
    if {[string match "*unconstrained endpoint*" $what]} {
      set unconstrained $found($what)
    }
  }
  item "unconstrained endpoints" [expr {$unconstrained == 0}] $unconstrained 0
  set total 0
  foreach what [array names found] {
    incr total $found($what)
  }
  item "timer setup warnings" [expr {$total == 0}] $total 0
  foreach {line count what} [lrange $counts 0 14] {
    puts "      $line"
  }
  if {$total == 0 && [string trim $report] ne ""} {
    puts "ERROR  cannot run: unparsed check_setup report: [string range [string trim $report] 0 200]"
    exit 2
  }

  # slack of the whole level, and of the paths from inputs and to outputs
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  fact setup $setup
  fact hold $hold
  puts [format "info  %-40s  setup %8.2f, hold %8.2f ps" "worst slack" $setup $hold]
  # clock sources and ports held by case analysis have no slack of their own
  set file [open $::env(HANDOFF_SDC)]
  set text [read $file]
  close $file
  set sources {}
  foreach {line name} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $text] {
    lappend sources $name
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  foreach {group ports} [list input $inputs output [all_outputs]] {
    set group_setup [port_worst $ports slack_max]
    set group_hold [port_worst $ports slack_min]
    item "$group ports with a timed path" [expr {$group_setup ne "" && $group_hold ne ""}] \
      [expr {$group_setup eq "" || $group_hold eq "" ? "none" : "some"}] "some"
    if {$group_setup eq "" || $group_hold eq ""} {
      continue
    }
    fact ${group}_setup $group_setup
    fact ${group}_hold $group_hold
    puts [format "info  %-40s  setup %8.2f, hold %8.2f ps" "worst slack of $group ports" $group_setup $group_hold]
  }

  # clock arrival at each reference register, for timing the block's own view
  set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if {[llength $references] == 0} {
    puts "ERROR  cannot run: the file names no reference register"
    exit 2
  }
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    fact reference [list $name $clock $late $early]
    puts [format "info  %-40s  %s late %.2f, early %.2f ps" "reference of $clock" $name $late $early]
  }
  close $facts
} message]} {
  puts "ERROR  cannot run: $message"
  exit 2
}
puts "handoff sdc $label: $items items, $misses missed"
exit [expr {$misses ? 1 : 0}]
