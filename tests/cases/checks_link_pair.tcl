# The placed partition with one link pin pair broken: link_out_data[0] moved
# 1.44 um west of its twin link_in_data[0], for the floorplan check's test.
read_db $::env(FLOORPLAN_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm {link_out_data[0]}] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - 1.44}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name {link_out_data[0]} -layer M3 -location [list $x $y] -pin_size {0.018 0.192} -force_to_die_boundary
write_db $::env(FLOORPLAN_DB_OUT)
