source [file join [file dirname [info script]] geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set m6_pitch 10.8
set m6_offset 0.513
set m7_pitch 10.8
set m7_offset 2.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays put cuts 34 nm apart, where the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# DENSER BANDS
# pdngen has no strap regions, so a band is a run of extra pairs between the
# pairs above, over the whole length of the core, where the top's own wiring
# on that layer is light.
proc band_index {position origin offset pitch} {
  return [expr {max(0, int(floor(($position - $origin - $offset) / $pitch)))}]
}

# M6 across the south arm
set first [band_index 0 $core_margin $m6_offset $m6_pitch]
set last [band_index $notch_side $core_margin $m6_offset $m6_pitch]
foreach fraction {0.25 0.5 0.75} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [expr {$m6_offset + ($first + $fraction) * $m6_pitch}] -number_of_straps [expr {$last - $first + 1}]
}

# M7 over the partitions and the SRAM strip
# The drop analysis feeds a partition's current in at the middle of each of
# its M6 pins, so the bands cover the partitions' centre lines.
set south_centre [expr {[lindex $port_site(u_port_s) 0] + $port_width / 2}]
set north_centre [expr {[lindex $port_site(u_port_n) 0] + $port_width / 2}]
set pad_half 8.0  ;# half a bump pad
set bands [list \
  0 [expr {[lindex $port_site(u_port_w) 0] + $port_width}] {0.25 0.5 0.75} \
  $south_centre $die_side {0.25 0.5 0.75} \
  [expr {$north_centre - $pad_half}] [expr {$north_centre + $pad_half}] 0.5 \
  $notch_side [expr {[lindex $port_site(u_port_s) 0] - $m7_pitch / 2}] 0.5]
foreach {left right fractions} $bands {
  set first [band_index $left $core_margin $m7_offset $m7_pitch]
  set last [band_index $right $core_margin $m7_offset $m7_pitch]
  foreach fraction $fractions {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
      -offset [expr {$m7_offset + ($first + $fraction) * $m7_pitch}] -number_of_straps [expr {$last - $first + 1}]
  }
}

# PARTITIONS
# Each mesh_port brings its grid up to M6 supply pins, which the top's M7
# straps cross. With a halo of 1.08 um the row beside a partition lost its
# rail's M2-M5 stack.
define_pdn_grid -macro -cells mesh_port -name partitions -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMS
# The supply pins are M4 bars across the macro, fed at their centres in the
# drop analysis, so wide M5 straps sit on the centre line.
define_pdn_grid -macro -cells {fakeregfile_64x64 fakeram7_256x32} -name srams -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.6 -spacing 0.168 -pitch 2.16 -offset 1.336
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
