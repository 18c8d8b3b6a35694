# abstract of the whole block for the chip: one timing view a session, the LEF with the slow one
# with several corners loaded, every view would take the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
foreach lib [lsort -unique $::env(ABSTRACT_LIBS)] {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# the driving cells stay out, since the model would count the clock port's driver into every arc
# The top's constraints have no switch for that, so the command is set aside while they are read.
set ::skipped_drivers 0
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
  proc $command {args} {
    incr ::skipped_drivers
  }
}
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
puts "abstract $corner: $::skipped_drivers set_driving_cell commands left out"
if {$::skipped_drivers == 0} {
  error "the constraints set no driving cell, so the switch above no longer sees them"
}

read_spef $::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]

# the chip's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name basalt_ipf_$corner -cell_name basalt_ipf $out/basalt_ipf_$corner.lib
if {$corner ne "slow"} {
  exit
}

# LEF: obstructions up to M7, and the M8 and M9 straps as supply pins, where the chip's grid meets them
# The writer blocks every used layer and gives the supplies only their M9 pins.
set raw $out/basalt_ipf.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lef [read $file]
close $file
file delete $raw

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} {
  set rects {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
  if {[llength $rects] == 0} {
    error "$net has no M8 strap"
  }
  set head "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n"
  set at [string first $head $lef]
  if {$at < 0} {
    error "the LEF has no supply pin $net in the expected form"
  }
  set at [expr {$at + [string length $head]}]
  set lef "[string range $lef 0 [expr {$at - 1}]]      LAYER M8 ;\n[join $rects "\n"]\n[string range $lef $at end]"
  puts "abstract: $net gets [llength $rects] M8 straps as pin shapes"
}
set at [string first "\n  OBS\n" $lef]
if {$at < 0} {
  error "the LEF has no obstructions"
}
set obstructions [string range $lef $at end]
set removed [regsub -all {\n    LAYER (M8|M9) ;\n\s+RECT [^;]+;} $obstructions "" obstructions]
if {$removed != 2} {
  error "expected one obstruction on M8 and one on M9, found $removed"
}
set lef "[string range $lef 0 [expr {$at - 1}]]$obstructions"

set file [open $out/basalt_ipf.lef w]
puts -nonewline $file $lef
close $file
