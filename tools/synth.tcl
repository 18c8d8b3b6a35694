# gatesyn tools/synth.tcl LEVEL OUT
# LEVEL is ipf_bank or basalt_ipf (else IPF_LEVEL), OUT the result folder (else IPF_SYNTH_DIR)

set level [expr {[llength $argv] > 0 ? [lindex $argv 0] : $::env(IPF_LEVEL)}]
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : $::env(IPF_SYNTH_DIR)}]
if {$level ni {ipf_bank basalt_ipf}} {
  error "unknown level $level"
}
file mkdir $out

set threads 6
if {[info exists ::env(IPF_THREADS)]} {
  set threads $::env(IPF_THREADS)
}
set_thread_count $threads

# libraries: slow corner, LVT ahead of SLVT, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

set macros {fakeram_256x128 fakeram7_64x28}
if {$level eq "basalt_ipf"} {
  lappend macros fakeram_256x64
}
foreach macro $macros {
  read_liberty $libdir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# the top reads the bank as a hardened block, through its slow timing view
if {$level eq "basalt_ipf"} {
  set bank_view build/ipf_bank/abstract/ipf_bank_slow.lib
  if {![file exists $bank_view]} {
    error "$bank_view is missing: build the bank abstract first"
  }
  read_liberty $bank_view
}

# barred cells
# DFFHQx4 and the others below have no scan twin, and the scan swap after the floorplan needs one for every flop
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}

# sources, as the design description lists them
set handle [open designs/$level.json r]
set description [read $handle]
close $handle
if {![regexp {"files":\s*\[([^\]]*)\]} $description -> listed]} {
  error "no file list in designs/$level.json"
}
set sources {}
foreach pattern [regexp -all -inline {"[^"]+"} $listed] {
  set matched [lsort [glob -nocomplain [string trim $pattern \"]]]
  if {![llength $matched]} {
    error "designs/$level.json: $pattern matches no file"
  }
  lappend sources {*}$matched
}

set rtl_options [list -top $level -ignore_assertions]
if {$level eq "ipf_bank" && [info exists ::env(IPF_MISS_ENTRIES)]} {
  lappend rtl_options -parameter MISS_ENTRIES=$::env(IPF_MISS_ENTRIES)
}
if {$level eq "basalt_ipf"} {
  lappend rtl_options -blackbox ipf_bank
}
read_rtl {*}$rtl_options $sources

# registers keep their names and polarity, so that the rtl proof and the scan swap can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$level eq "basalt_ipf"} {
  set_reset_inputs {rst_n cfg_rst_n}
} else {
  set_reset_inputs rst_n
}

# constraints, in the layout's own mode
set ::env(IPF_MODE) flow
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# instantiated clock gates stay as written
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

write_netlist $out/$level.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_cell_usage > $out/cells.txt
report_memories > $out/memories.txt

# cell count by threshold flavour
set counts [dict create L 0 SL 0 macro 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {$master in $macros || $master eq "ipf_bank"} {
    dict incr counts macro
  } else {
    dict incr counts other
  }
}
set standard [expr {[dict get $counts L] + [dict get $counts SL]}]
set handle [open $out/flavours.txt w]
puts $handle "level $level"
puts $handle "miss_entries [expr {[info exists ::env(IPF_MISS_ENTRIES)] ? $::env(IPF_MISS_ENTRIES) : "default"}]"
puts $handle "standard_cells $standard"
puts $handle "lvt_cells [dict get $counts L]"
puts $handle "slvt_cells [dict get $counts SL]"
puts $handle "macros [dict get $counts macro]"
puts $handle "other_cells [dict get $counts other]"
puts $handle [format "slvt_share_pct %.1f" [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0}]]
close $handle
