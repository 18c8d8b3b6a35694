# The bank's constraints run in a child interpreter that records the port delays in their order,
# the clock ports, the ports held constant and the clock uncertainty. IPF_MODE is set inside the
# child, because the layout tool does not pass a variable set in the parent's environment on to it.
proc read_budgets {sdc} {
  set reader [interp create]
  $reader eval [list set ::env(IPF_MODE) func]
  $reader eval {
    unset -nocomplain ::clock_tree_built
    set ::delays {}
    set ::clock_ports {}
    set ::constant_ports {}
    set ::uncertainty {}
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
    proc port_list {ports command} {
      if {[lindex $ports 0] ne "ports"} {
        error "unread port list in $command"
      }
      return [lrange $ports 1 end]
    }
    proc record {direction arguments} {
      set bound ""
      set positional {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -max { set bound max }
          -min { set bound min }
          -clock - -reference_pin { incr index }
          -network_latency_included - -source_latency_included {}
          default {
            if {[string match -* $word]} {
              error "unread option $word in set_${direction}_delay $arguments"
            }
            lappend positional $word
          }
        }
      }
      lassign $positional delay ports
      if {![string is double -strict $delay]} {
        error "unread delay '$delay' in set_${direction}_delay $arguments"
      }
      set bounds [expr {$bound eq "" ? {max min} : $bound}]
      foreach one $bounds {
        lappend ::delays [list $direction $one $delay [port_list $ports "set_${direction}_delay $arguments"]]
      }
    }
    proc set_input_delay {args} {
      record input $args
    }
    proc set_output_delay {args} {
      record output $args
    }
    proc create_clock {args} {
      lappend ::clock_ports {*}[port_list [lindex $args end] "create_clock $args"]
    }
    proc set_case_analysis {value ports} {
      lappend ::constant_ports {*}[port_list $ports "set_case_analysis $value"]
    }
    proc set_clock_uncertainty {args} {
      set side [lsearch -inline -regexp $args {^-(setup|hold)$}]
      set value [lsearch -inline -regexp $args {^[0-9.]+$}]
      if {$side eq "" || $value eq ""} {
        error "unread set_clock_uncertainty $args"
      }
      dict set ::uncertainty [string range $side 1 end] $value
    }
    proc unknown {args} {
      return ""
    }
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[catch {$reader eval $text} message]} {
    puts "ERROR  cannot run: the bank's constraints did not read: $message"
    exit 2
  }
  if {[$reader eval {info exists ipf_mode}] && [$reader eval {set ipf_mode}] ne "func"} {
    puts "ERROR  cannot run: the bank's constraints took the mode [$reader eval {set ipf_mode}], not func"
    exit 2
  }
  set budgets [dict create]
  foreach name {delays clock_ports constant_ports uncertainty} {
    dict set budgets $name [$reader eval [list set ::$name]]
  }
  interp delete $reader
  if {[llength [dict get $budgets delays]] == 0} {
    puts "ERROR  cannot run: no port delay read from $sdc"
    exit 2
  }
  foreach side {setup hold} {
    if {![dict exists $budgets uncertainty $side]} {
      puts "ERROR  cannot run: no $side uncertainty read from $sdc"
      exit 2
    }
  }
  return $budgets
}

# brackets in a port pattern are literal, as get_ports takes them
proc port_matches {pattern port} {
  string match [string map {\[ \\\[ \] \\\]} $pattern] $port
}

# the last delay set on a port wins, as in the timer
proc budget_of {budgets direction bound port} {
  set found ""
  foreach delay [dict get $budgets delays] {
    lassign $delay delay_direction delay_bound value patterns
    if {$delay_direction ne $direction || $delay_bound ne $bound} continue
    foreach pattern $patterns {
      if {[port_matches $pattern $port]} {
        set found $value
      }
    }
  }
  return $found
}

proc named_in {patterns port} {
  foreach pattern $patterns {
    if {[port_matches $pattern $port]} {
      return 1
    }
  }
  return 0
}
