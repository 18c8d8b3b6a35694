# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 with M2 doubled over them, straps on M5 and M6, pins on M6 for the top's M7
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# SRAM supplies are M4 bars across each macro, joined to the M5 straps that pass over it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# a tag SRAM is only 6 um tall, so the bank's M5 straps cross its short M4 bars
# two or three times, and sign-off read a drop of 1.49% at its centre: it gets
# M5 straps of its own every 1.08 um, tied to the M6 straps above
define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tag_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}
