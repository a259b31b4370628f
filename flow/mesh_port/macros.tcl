# SRAM COLUMNS
# The nine SRAMs stand in a band across the middle of the core, between the
# link logic under the top edge and the crossbar logic over the bottom edge.
# Each column holds two buffer slices, or the escape table, and turns its pin
# edge (west, M4) to a gap of its own. Write data arrives from above, read data
# and the switch grant's address leave downwards, over the band on M5.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

set buffers [instances_of fakeregfile_64x64]
set tables [instances_of fakeram7_256x32]
if {[llength $buffers] != 8 || [llength $tables] != 1} {
  utl::error FLW 901 "expected 8 fakeregfile_64x64 and 1 fakeram7_256x32, found [llength $buffers] and [llength $tables]"
}

# Columns from west to east: the table, then slices 0 and 1, 2 and 3 and so on.
set columns [list $tables]
foreach {lower upper} $buffers {
  lappend columns [list $lower $upper]
}

# Gap at each pin edge, wide enough for one placement row between the halos.
set gap 4.32
set macro_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set band_height [expr {2 * [[[lindex $buffers 0] getMaster] getHeight] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu) - 1.08}]

# The band is centred in height. Its lower edge sits on a multiple of 2.16 um,
# where the placement rows (0.27 um) and the M4 tracks (0.048 um) meet, so the
# SRAM pins land on tracks.
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_bottom [expr {2.16 * round(($core_bottom + $core_top - $band_height) / 2 / 2.16)}]

# Columns are set from the east edge inwards, each on the 0.054 um site grid.
set x $east
foreach column [lreverse $columns] {
  # Each column's west edge, where the 0.024 um pins stand, sits at
  # 0.216 um past a multiple of 0.432 um: 0.012 or 0.024 um past an M5
  # track multiple. Columns at 0 or 0.042 um past one (69.93, 57.024 and
  # 82.512 um) stopped the detailed router at their pins (DRT-0255); those
  # at 0.012 and 0.024 (57.24, 82.62, 69.768 um) routed
  # (runs/mesh_port_route.rst).
  set x [expr {0.432 * floor(($x - $macro_width - 0.216) / 0.432) + 0.216}]
  set y $band_bottom
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    # The next SRAM starts on the next multiple of 2.16 um, so that its M4
    # pins land on tracks too. Stacked flush, the upper one stood at 53.92
    # um, 0.016 um off the M4 grid: route 5 ended with its 6,841 violations
    # all at the upper SRAMs' pin edges (runs/mesh_port_route.rst).
    set y [expr {2.16 * ceil(($y + [[$inst getMaster] getHeight] / double($dbu)) / 2.16 - 1e-9)}]
  }
  set x [expr {$x - $gap}]
}
