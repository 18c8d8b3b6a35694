# gatesyn tools/equivalence_reference.tcl LEVEL OUT
set level [lindex $argv 0]
set out [lindex $argv 1]

foreach library $::env(EQUIVALENCE_LIBRARIES) {
  read_liberty $library
}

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

# read as synthesis reads it, with the hardened bank as a black box at the top
set rtl_options [list -top $level -ignore_assertions]
if {[info exists ::env(IPF_MISS_ENTRIES)] && $::env(IPF_MISS_ENTRIES) ne ""} {
  lappend rtl_options -parameter MISS_ENTRIES=$::env(IPF_MISS_ENTRIES)
}
if {$level eq "basalt_ipf"} {
  lappend rtl_options -blackbox ipf_bank
}
read_rtl {*}$rtl_options $sources

# the chains are stitched after synthesis, so the scan outputs of the rtl are only ties
remove_ports $::env(EQUIVALENCE_SCAN_OUTPUTS)
write_reference -findings $out/reference.findings $out/reference.v
