source [file join [file dirname [info script]] straps.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's
# macro grid. The M5 straps run over the SRAM band as well.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro. Each buffer SRAM
# draws about 10 mA, and with only the core's M5 straps (one per net over an
# SRAM) the drop at the SRAMs was 1.6%, so the SRAM grid adds its own M5
# straps at 2.16 um (four per net) and drops them onto the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} \
  -halo {1.08 1.08 1.08 1.08} -cells {fakeregfile_64x64 fakeram7_256x32}
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
