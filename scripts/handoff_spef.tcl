# parasitics of a final layout for the hand-off, extracted as sign-off extracts them
# The platform's wire settings give the via layers their resistance, which the technology LEF lacks.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
# the platform's settings are in the units of its libraries, which the first one sets
read_liberty [lindex $::env(HANDOFF_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
