# one level's synthesized netlist or stage DEF, with the timing views where hold buffers are to be timed
foreach lef $::env(CELL_KINDS_LEFS) {
  read_lef $lef
}
set timed [expr {[info exists ::env(CELL_KINDS_SPEF)] && $::env(CELL_KINDS_SPEF) ne ""}]
if {$timed} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(CELL_KINDS_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}
if {[info exists ::env(CELL_KINDS_DEF)] && $::env(CELL_KINDS_DEF) ne ""} {
  set source $::env(CELL_KINDS_DEF)
  read_def $source
} else {
  set source $::env(CELL_KINDS_VERILOG)
  read_verilog $source
  link_design $::env(CELL_KINDS_TOP)
}
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "ERROR $source holds no instance"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# clock network: every buffer and inverter passed on the way back from a clock pin to its port
# Clock pins are CLK on a standard cell and clk on a macro or a partition, since the LEFs mark none as a clock.
set clock_cells {}
set clock_nets {}
proc walk_clock {net} {
  while {$net ne "NULL" && ![dict exists $::clock_nets $net]} {
    dict set ::clock_nets $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      dict set ::clock_cells [$inst getName] 1
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [expr {[$master isBlock] ? "clk" : "CLK"}]
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    walk_clock [$iterm getNet]
  }
}

# kinds, first rule that matches
# A cell that matches no rule is listed and the run exits 2, so that a new name from the repair or
# the tree builder is seen before it is counted as logic.
set kinds {logic flop latch clock_gate clock_tree hold_buffer repair_buffer port_buffer tap fill decap macro}
set counts {}
foreach kind $kinds {
  dict set counts $kind 0
}
set kind_of {}
set unclassified {}
set rebuilt 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set kind ""
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $cell]} {
    set kind tap
  } elseif {[string match FILLER* $cell]} {
    set kind fill
  } elseif {[string match DECAP* $cell]} {
    set kind decap
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set kind flop
  } elseif {[regexp {^(DHL|DLL)} $cell]} {
    set kind latch
  } elseif {[string match ICG* $cell]} {
    set kind clock_gate
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock_tree
  } elseif {[is_buffer $master] && [regexp {^hold[0-9]+$} $name]} {
    set kind hold_buffer
  } elseif {[is_buffer $master] && [regexp {^(rebuffer|load_slew|max_length|wire)[0-9]+$} $name]} {
    set kind repair_buffer
  } elseif {[is_buffer $master] && [regexp {^((input|output)[0-9]+|scan_out_buffer_[0-9]+)$} $name]} {
    set kind port_buffer
  } elseif {[regexp {^_[0-9]+_$} $name] || [string match TIE* $cell]} {
    set kind logic
  } elseif {[regexp {^remap[0-9]+$} $name]} {
    # gates that the repair rebuilt in place of synthesized ones
    set kind logic
    incr rebuilt
  }
  if {$kind eq ""} {
    lappend unclassified "$name $cell"
    continue
  }
  dict incr counts $kind
  dict set kind_of $name $kind
}

set out ""
if {[info exists ::env(CELL_KINDS_OUT)] && $::env(CELL_KINDS_OUT) ne ""} {
  set out [open $::env(CELL_KINDS_OUT) w]
}
proc say {line} {
  puts $line
  if {$::out ne ""} {
    puts $::out $line
  }
}

say "source [file tail $source]"
set cells 0
foreach kind $kinds {
  say [format "kind %-14s %7d" $kind [dict get $counts $kind]]
  if {$kind ni {tap fill decap macro}} {
    incr cells [dict get $counts $kind]
  }
}
say "cells $cells"
say "logic_rebuilt_by_repair $rebuilt"

# hold buffers by the path that they delay: where it starts and what it ends on
# Each buffer is followed back through other inserted buffers to its source, and forward to the pins it feeds.
proc inserted {inst} {
  set kind [dict get $::kind_of [$inst getName]]
  expr {$kind in {hold_buffer repair_buffer port_buffer}}
}

proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![dict exists $::kind_of [$inst getName]]} {
      return none
    }
    if {[inserted $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set kind [dict get $::kind_of [$inst getName]]
    return [expr {$kind eq "flop" ? "register" : $kind}]
  }
}

proc sinks_of {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set found port 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![dict exists $::kind_of [$inst getName]]} continue
        if {[inserted $inst]} {
          lappend next [[$inst findITerm Y] getNet]
          continue
        }
        set kind [dict get $::kind_of [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop"} {
          dict set found [expr {$pin eq "SI" ? "scan_input" : "register"}] 1
        } else {
          dict set found $kind 1
        }
      }
    }
    set front $next
  }
  lsort [dict keys $found]
}

if {[dict get $counts hold_buffer] > 0} {
  set paths {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kind_of $name] || [dict get $kind_of $name] ne "hold_buffer"} continue
    set from [source_of [[$inst findITerm A] getNet]]
    set to [join [sinks_of [[$inst findITerm Y] getNet]] +]
    dict incr paths "$from $to"
  }
  foreach path [lsort [dict keys $paths]] {
    say [format "hold_path %-40s %6d" $path [dict get $paths $path]]
  }
}

# each hold buffer by the worst hold check through it at the fast corner, on the extracted wires
# Its ends are named by what they are: a port, a macro pin, a register's scan input or another register pin.
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      dict set block_masters [$master getName] 1
    }
  }
}
proc timed_end {pin} {
  if {![string match */* [get_full_name $pin]]} {
    return port
  }
  if {[dict exists $::block_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    return macro
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan_input
  }
  return register
}

if {$timed && [dict get $counts hold_buffer] > 0} {
  read_sdc $::env(CELL_KINDS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CELL_KINDS_SPEF)
  set timed_paths {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kind_of $name] || [dict get $kind_of $name] ne "hold_buffer"} continue
    set path [lindex [find_timing_paths -path_delay min -through [get_pins -of_objects [get_cells $name] -filter "direction == input"] -corner fast] 0]
    if {$path eq ""} {
      dict incr timed_paths "untimed"
      continue
    }
    set from [timed_end [get_property $path startpoint]]
    set to [timed_end [get_property $path endpoint]]
    dict incr timed_paths "$from $to"
  }
  foreach path [lsort [dict keys $timed_paths]] {
    say [format "hold_timed %-30s %6d" $path [dict get $timed_paths $path]]
  }
}

# scan links: each flop's SI back through buffers and inverters to the flop before it
# Two flops share a leaf when their clock pins are on one net.
set links 0
set same_leaf 0
set buffers_same 0
set buffers_across 0
set chain_starts 0
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  dict set leaves $clock_net 1
  set net [[$inst findITerm SI] getNet]
  set hold 0
  set previous ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[[$source getMaster] findMTerm SI] ne "NULL"} {
      set previous $source
      break
    }
    if {![is_buffer [$source getMaster]]} break
    if {[dict exists $kind_of [$source getName]] && [dict get $kind_of [$source getName]] eq "hold_buffer"} {
      incr hold
    }
    set net [[$source findITerm A] getNet]
  }
  if {$previous eq ""} {
    incr chain_starts
    continue
  }
  incr links
  if {[[$previous findITerm CLK] getNet] eq $clock_net} {
    incr same_leaf
    incr buffers_same $hold
  } else {
    incr buffers_across $hold
  }
}
if {$links > 0} {
  say "scan_links $links"
  say "scan_links_same_leaf $same_leaf"
  say "scan_links_across_leaves [expr {$links - $same_leaf}]"
  say "scan_hold_buffers_same_leaf $buffers_same"
  say "scan_hold_buffers_across_leaves $buffers_across"
  say "scan_chain_starts $chain_starts"
  say "clock_leaves [dict size $leaves]"
}

if {[llength $unclassified]} {
  foreach entry [lrange $unclassified 0 19] {
    say "ERROR unclassified $entry"
  }
  say "ERROR [llength $unclassified] cells match no rule"
  if {$out ne ""} {
    close $out
  }
  exit 2
}
if {$out ne ""} {
  close $out
}
