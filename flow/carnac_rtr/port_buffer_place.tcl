source $::env(CARNAC_ROOT)/flow/common/scan_stitch.tcl

# PORT BUFFERS AT THEIR PINS
# A port's own net is dont_touch (link_buffers.tcl), so nothing repairs it. Placed by the
# placer beside their loads, the buffers left up to 100 um of that net to the external
# driver once the link pairs spread over the partition's whole edge (top run 6: 154 pins over
# the 320 ps slew limit, worst 642 ps at link_e_in_vc[2]'s buffer), and local_in_alive's
# buffer stood 181 um from its pin. Each port buffer therefore goes beside its die pin, on
# the die's side of the edge, and detailed placement legalizes it there.
#
# Only a buffer that the placer left more than PORT_BUFFER_NEAR_UM (40 um) from its pin is
# moved. With every buffer moved (top run 7), the local port's 1,046 buffers lined the
# notch's inner edge, where its pins stand about 0.12 um apart, and global routing there
# ended with 3,206 overflows between x 150 and 200 um and y 0 and 125 um. On run 6's
# placement the local buffers stood a median 16 um from their pins (84 beyond 40 um), and
# the east and west link buffers a median 63 and 28 um (621 and 535 beyond 40 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(1.5 * $dbu)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set vertical_edges [list [$die xMin] [$die xMax]]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  lappend vertical_edges [[$points get $i] getX]
}
set near [expr {([info exists ::env(PORT_BUFFER_NEAR_UM)] ? $::env(PORT_BUFFER_NEAR_UM) : 40) * $dbu}]
set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk reg_clk} || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set vertical 0
  foreach edge $vertical_edges {
    if {[$box xMin] <= $edge && [$box xMax] >= $edge} {
      set vertical 1
    }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) <= $near} {
      incr kept
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$vertical} {
      set to_x [expr {$x < $centre_x ? $x + $inset : $x - $inset - $width}]
      $inst setLocation $to_x [expr {$y - $height / 2}]
    } else {
      set to_y [expr {$y < $centre_y ? $y + $inset : $y - $inset - $height}]
      $inst setLocation [expr {$x - $width / 2}] $to_y
    }
    incr moved
  }
}
utl::info FLW 996 "port buffers: $moved placed beside their die pins, $kept left within [expr {$near / $dbu}] um of theirs"
