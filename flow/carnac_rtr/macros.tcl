source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# PARTITIONS
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mesh_port"} {
    lappend ports [$inst getName]
  }
}
if {[lsort $ports] ne {u_port_e u_port_n u_port_s u_port_w}} {
  utl::error FLW 1 "Expected the four mesh_port instances, found: $ports"
}
foreach name {u_port_e u_port_w u_port_n u_port_s} {
  lassign $port_site($name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
if {[[[$block findInst u_port_s] getBBox] xMax] > [[[$block findInst u_port_e] getBBox] xMin]} {
  utl::error FLW 3 "u_port_s ends east of u_port_e's left edge"
}

# U_LOCAL SRAMS
# Two columns with their pins facing the logic channel between them: the west column mirrored
# (pins east), the east column in R0 (pins west). The table stands on top of the east column.
set slices {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend slices [$inst getName] }
    fakeram7_256x32 { lappend tables [$inst getName] }
  }
}
if {[llength $slices] != 8 || [llength $tables] != 1} {
  utl::error FLW 2 "Expected 8 buffer slices and 1 table at the top, found [llength $slices] and [llength $tables]"
}
set slices [lsort -dictionary $slices]
# Each column's pin edge (0.024 um pins) goes 0.216 um past a multiple of 0.432 um, between M5
# tracks, as in the partition, where columns with an M5 track over their pins stopped the
# detailed router (DRT-0255, runs/mesh_port_route.rst). The west column turns its pins east,
# so its pin edge lies 0.024 um inside its right side. place_macro still moves each SRAM in y
# onto the M4 tracks of its pins.
set pin_width 0.024
set pin_left [expr {0.432 * ceil(($local_left + $regfile_width - $pin_width - 0.216) / 0.432) + 0.216}]
set local_left [expr {$pin_left - $regfile_width + $pin_width}]
set local_right [expr {0.432 * floor(($local_right - 0.216) / 0.432) + 0.216}]
set y $sram_spacing
foreach west [lrange $slices 0 3] east [lrange $slices 4 7] {
  place_macro -macro_name $west -location [list $local_left $y] -orientation MY
  place_macro -macro_name $east -location [list $local_right $y] -orientation R0
  set y [expr {$y + $regfile_height + $sram_spacing}]
}
place_macro -macro_name [lindex $tables 0] -location [list $local_right $y] -orientation R0

# KEEP-OUTS
# No cells in the corners beside u_port_n, since a net from there to a partition's far edge
# would have to go round the partition.
foreach name {corner_nw corner_ne} {
  create_blockage -region $region($name)
}

# REPORT
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "%-40s %-4s (%8.3f, %8.3f) to (%8.3f, %8.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
