# one mode's constraints as a file that stands alone, from the final netlist and parasitics
# The constraints count the port budgets from the register nearest the mean clock arrival, which a
# helper of this machine finds. The timer writes back what it holds, with that register named.
foreach name {HANDOFF_DESIGN HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR  cannot run: $name is not set"
    exit 2
  }
}

if {[catch {
  foreach lib [lsort -unique $::env(HANDOFF_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
  read_spef $::env(HANDOFF_SPEF)

  set ::env(IPF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  set raw $::env(HANDOFF_OUT).raw
  write_sdc -no_timestamp -digits 4 $raw
  set file [open $raw]
  set text [read $file]
  close $file
  file delete $raw

  # the lib cell derates come once for each library that holds the cell
  set kept {}
  set seen {}
  foreach line [split $text "\n"] {
    if {[string match "set_timing_derate *get_lib_cells*" $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend kept $line
  }
  set references [regexp -all -- {-reference_pin} $text]
  set file [open $::env(HANDOFF_OUT) w]
  puts $file "# $::env(HANDOFF_DESIGN), mode $::env(HANDOFF_MODE): times in ps, capacitance in fF"
  puts $file "# port delays count from the clock arrival at the register named by -reference_pin"
  puts $file [join $kept "\n"]
  close $file
  puts "info  wrote $::env(HANDOFF_OUT): [llength $kept] lines, $references port delays with a reference register"
} message]} {
  puts "ERROR  cannot run: $message"
  exit 2
}
