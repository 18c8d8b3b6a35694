# bank abstract for the top: one timing view a session, the LEF with the slow one
# with several corners loaded, every view would take the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
set lists [dict create slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES]
set libs $::env([dict get $lists $corner])
if {$corner eq "typical"} {
  lappend libs {*}$::env(ADDITIONAL_LIBS)
}
foreach lib [lsort -unique $libs] {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# the driving cells stay out, since the model would count the clock port's driver into every arc
set ::env(IPF_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/ipf_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ipf_bank.lef

  # the port budgets beside the slow view, from which the top's flow gets a view that holds its paths to them
  source $::env(ABSTRACT_BUDGETS_TCL)
  set budgets [read_budgets $::env(ABSTRACT_SDC)]

  # late mean clock arrival at the bank's registers, as the budgets count from it
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "abstract: no register clock arrival found"
  }

  set handle [open $out/ipf_bank_budgets_slow.txt w]
  puts $handle "period [get_property [get_clocks clk] period]"
  puts $handle "setup_uncertainty [dict get $budgets uncertainty setup]"
  puts $handle [format "clock_mean %.2f" [expr {$total / $count}]]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set maximum [budget_of $budgets $direction max $name]
    if {$maximum ne ""} {
      puts $handle "$direction $name $maximum"
    }
  }
  close $handle
}
