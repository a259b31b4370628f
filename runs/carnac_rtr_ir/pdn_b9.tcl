source [file join [file dirname [info script]] .. .. flow carnac_rtr geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set m6_pitch 5.4
set m6_offset 0.513
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays put cuts 34 nm apart, where the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# M6 ACROSS THE SOUTH ARM
# pdngen has no strap regions, so a band is a run of extra pairs between the pairs above,
# over the whole length of the core. The SRAM strip has one bump column, and its current
# spreads sideways on these.
proc band_index {position origin offset pitch} {
  return [expr {max(0, int(floor(($position - $origin - $offset) / $pitch)))}]
}
set first [band_index 0 $core_margin $m6_offset $m6_pitch]
set last [band_index $notch_side $core_margin $m6_offset $m6_pitch]
foreach fraction {0.25 0.5 0.75} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [expr {$m6_offset + ($first + $fraction) * $m6_pitch}] -number_of_straps [expr {$last - $first + 1}]
}

# M7 UNDER THE BUMPS
# The columns must match bumps.tcl. Each column gets seven pairs across its pad, the SRAM
# strip is covered from the notch to u_port_s, and single pairs fill the gaps. A pair that
# would crowd one listed before it is dropped, so the south arm's columns win.
set bump_pitch 40.0
set column_origin 17.1
set south_origin [expr {($local_left + $local_right + $regfile_width) / 2}]
set north_centre [expr {[lindex $port_site(u_port_n) 0] + $port_width / 2}]
set east_centre [expr {[lindex $port_site(u_port_e) 0] + $port_width / 2}]
set m7_pair 2.176  ;# two 0.544 um straps and their spacing
set pad_half 8.0   ;# half a bump pad
set pad_pairs {-3 -2 -1 0 1 2 3}
set columns {}
for {set x $south_origin} {$x + $pad_half <= $die_side} {set x [expr {$x + $bump_pitch}]} {
  lappend columns $x $pad_pairs
}
set strip_pairs {}
for {set step -9} {$step <= 9} {incr step} {
  lappend strip_pairs $step
}
lappend columns $south_origin $strip_pairs
# Only three pairs fit on u_port_n's centre line beside the column west of it.
lappend columns $north_centre {0 1 2} $east_centre $pad_pairs
for {set x $column_origin} {$x + $pad_half <= $die_side} {set x [expr {$x + $bump_pitch}]} {
  lappend columns $x $pad_pairs
}
for {set x $column_origin} {$x < $die_side} {set x [expr {$x + $bump_pitch}]} {
  lappend columns [expr {$x + 10.0}] 0 [expr {$x + 20.0}] 0 [expr {$x + 30.0}] 0
}

# Centres that are exactly one pair apart can differ from m7_pair by a rounding error.
set pairs {}
foreach {x steps} $columns {
  foreach step $steps {
    set centre [expr {$x + $step * $m7_pair}]
    set clear [expr {$centre + $m7_pair / 2 < $die_side - $core_margin}]
    foreach pair $pairs {
      if {abs($pair - $centre) < $m7_pair - 0.001} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend pairs $centre
    }
  }
}

# An offset places the centre of a pair's first strap, measured from the core edge.
foreach centre $pairs {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $die_side \
    -offset [expr {$centre - 0.544 - $core_margin}] -number_of_straps 1
}

# PARTITIONS
# Each mesh_port brings its grid up to M6 supply pins, which the top's M7 straps cross.
# With a halo of 1.08 um the row beside a partition lost its rail's M2-M5 stack.
define_pdn_grid -macro -cells mesh_port -name partitions -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMS
# The supply pins are M4 bars across the macro, fed at their centres in the drop analysis,
# so wide M5 straps sit on the centre line.
define_pdn_grid -macro -cells {fakeregfile_64x64 fakeram7_256x32} -name srams -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.6 -spacing 0.168 -pitch 2.16 -offset 1.336
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
