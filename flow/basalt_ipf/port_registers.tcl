# output registers of the fetch ports under their pins
# Each register that drives a return pin is fenced in the slice of a band below the north edge that
# lies over its pin. Left free, timing-driven placement draws these registers to the crossbar stage in
# the strip's middle, up to 240 um from their pins. The input stage stays beside the slot arbiter,
# where the grant loop needs it, and the crossbar stage stays free, since fences for it in the middle
# took global routing over capacity.

set ::port_block [ord::get_db_block]
set ::port_dbu [$::port_block getDbUnitsPerMicron]

proc port_is_flop {master} {
  regexp {^(SDF|DFF)} [$master getName]
}

proc port_is_repeater {master} {
  regexp {^(BUF|HB[0-9]|INV)} [$master getName]
}

proc port_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return NULL
  }
  return [lindex $drivers 0]
}

# the flop that drives a net, back through repeaters
proc port_driving_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [port_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[port_is_flop $master]} {
      return $inst
    }
    if {![port_is_repeater $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc port_pin_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::port_dbu}
}

proc port_fence {name x0 y0 x1 y1 insts} {
  set region [odb::dbRegion_create $::port_block $name]
  odb::dbBox_create $region [expr {int(round($x0 * $::port_dbu))}] [expr {int(round($y0 * $::port_dbu))}] \
    [expr {int(round($x1 * $::port_dbu))}] [expr {int(round($y1 * $::port_dbu))}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc port_registers_place {} {
  set block $::port_block
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($::port_dbu)}]
  set right [expr {[$die xMax] / double($::port_dbu)}]
  set top [expr {[$die yMax] / double($::port_dbu)}]
  set slice $::env(PORT_SLICE)

  # every output register with the pins that it drives
  set served {}
  for {set port 0} {$port < 4} {incr port} {
    set pins 0
    foreach bterm [$block getBTerms] {
      if {![string match "fetch${port}_rsp_*" [$bterm getName]]} continue
      incr pins
      set register [port_driving_register [$bterm getNet]]
      if {$register eq "NULL"} {
        error "port registers: pin [$bterm getName] is driven by no register"
      }
      dict lappend served [$register getName] [port_pin_x $bterm]
    }
    if {!$pins} {
      error "port registers: the design has no pin of fetch port $port"
    }
  }

  # each register into the slice over the mean of its pins
  set slices {}
  dict for {name xs} $served {
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set index [expr {int(floor(($x - $left) / $slice))}]
    dict lappend slices $index [$block findInst $name]
  }
  set band_top [expr {$top - $::env(PORT_BAND_TOP)}]
  set band_bottom [expr {$top - $::env(PORT_BAND_BOTTOM)}]
  dict for {index insts} $slices {
    set x0 [expr {$left + $index * $slice}]
    set x1 [expr {min($right, $x0 + $slice)}]
    port_fence port_slice_$index $x0 $band_bottom $x1 $band_top $insts
    utl::info FLW 931 [format "port registers: %4d output registers in the slice from %.1f to %.1f um" [llength $insts] $x0 $x1]
  }
}

port_registers_place
