# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, the strip's M5 and M6 straps, M7 across the whole die, and the M8 and M9 mesh
# The M5 and M6 straps stop at the banks, whose outlines block those layers.
# M7 runs on over the banks and there meets their M6 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
# M8 and M9 carry only supply, and at 0.4 ohm a square a strap of 1.6 um every 25 um
# dropped 6% over the banks at sign-off: they are close to the deck's 2 um maximum
# width and every 6 um, and M7 comes every 5.4 um to spread each bank's current
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V7 cuts at their own spacing, V8 cuts apart from the wide-metal rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: the core grid's M7 straps down onto their M6 supply pins
define_pdn_grid -macro -name bank -cells {ipf_bank} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

# hint SRAMs: the strip's M5 straps over their M4 supply pins
define_pdn_grid -macro -name hint -cells {fakeram_256x64} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid hint -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid hint -layers {M4 M5}
add_pdn_connect -grid hint -layers {M5 M6}
