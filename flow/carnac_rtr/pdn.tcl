source [file join [file dirname [info script]] port_straps.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set m7_pitch 10.8
set m7_offset 2.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays put cuts 34 nm apart, where the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM STRIP
# u_local's SRAMs stand in the south arm between the notch and u_port_s and draw about 10 mA
# each, so three extra M7 pairs run between each two of the core's over the strip. pdngen has
# no strap regions: the pairs run the whole height of the core, and north of the strip they
# end at u_port_n's grid or run up the corridor.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin]
      && [$point getY] < [$die yMax]} {
    set notch_x [expr {[$point getX] / double($dbu)}]
  }
}
set strip_right [expr {[[[$block findInst u_port_s] getBBox] xMin] / double($dbu)}]
set first [expr {int(floor(($notch_x - $core_left - $m7_offset) / $m7_pitch))}]
set last [expr {int(ceil(($strip_right - $core_left - $m7_offset) / $m7_pitch))}]
foreach fraction {0.25 0.5 0.75} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
    -offset [expr {$m7_offset + ($first + $fraction) * $m7_pitch}] -number_of_straps [expr {$last - $first}]
}

# PARTITIONS
# Each mesh_port brings its grid up to M6 supply pins. The M7 straps over it come from
# port_straps.tcl, so that the partition's drop sources match them. With a halo of 1.08 um
# the row beside a partition lost its rail's M2-M5 stack. u_port_w stands 0.09 um inside
# the core, and pdngen cannot repair the strip left between its grid and the core edge, so
# its grid takes that strip. The halo is given on both sides, since u_port_w is mirrored (MY).
set port_master [[ord::get_db] findMaster mesh_port]
set port_side [expr {[$port_master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
define_pdn_grid -macro -instances {^u_port_n$ ^u_port_e$ ^u_port_s$} -name ports -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
define_pdn_grid -macro -instances {^u_port_w$} -name port_west -voltage_domains CORE -halo {1.62 0.54 1.62 0.54}

# An offset places a strap's centre, on the instance's own left edge whatever its orientation.
foreach grid {ports port_west} {
  foreach strap [port_m7_straps $port_side] {
    lassign $strap net centre
    add_pdn_stripe -grid $grid -layer M7 -width $port_m7_width -nets $net -pitch $port_side \
      -offset $centre -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.08 0.08}
}

# SRAMS
# The supply pins are M4 bars across the macro, fed at their centres in the drop analysis,
# so wide M5 straps sit on the centre line.
define_pdn_grid -macro -cells {fakeregfile_64x64 fakeram7_256x32} -name srams -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.6 -spacing 0.168 -pitch 2.16 -offset 1.336
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
