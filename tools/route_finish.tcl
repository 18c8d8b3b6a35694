# the top's hook after detailed routing: the repair on extracted wires, then the markers that the
# router left beside supply wires and obstructions mended in place, so that no marker reaches sign-off
source [file join [file dirname [info script]] route_repair.tcl]

set markers [finish_route]
if {$markers != 0} {
  error "finish_route: $markers markers remain"
}
set faults [check_wiring]
if {$faults != 0} {
  error "check_wiring: $faults faults after finish_route"
}
