read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# FREE AREA
# The core is the die less the notch, set in by the core margin. M6 also loses the
# partitions, whose abstracts obstruct M1 to M6.
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set notch 0.0
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch [expr {double([$point getX] - [$die xMin] + $margin) * ([$point getY] - [$die yMin] + $margin)}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] - $notch}]
set port_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mesh_port"} {
    set box [$inst getBBox]
    set port_area [expr {$port_area + double([$box getDX]) * [$box getDY]}]
  }
}
set free(M6) [expr {$core_area - $port_area}]
set free(M7) $core_area

# SUPPLY TRACKS
# A supply wire takes every track whose minimum-width wire would come closer to it than
# the layer's minimum spacing.
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [expr {$vertical ? [lindex [$grid getGridPatternX 0] 2] : [lindex [$grid getGridPatternY 0] 2]}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set taken 0.0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$vertical} {
          set across [expr {[$wire getDX] + 2 * $reach}]
          set along [$wire getDY]
        } else {
          set across [expr {[$wire getDY] + 2 * $reach}]
          set along [$wire getDX]
        }
        set taken [expr {$taken + ceil(double($across) / $pitch) * $pitch * $along}]
      }
    }
  }
  puts [format "Tracks: %s %.1f%% of the free tracks (%.0f um2 free)" $name \
    [expr {100 * $taken / $free($name)}] [expr {$free($name) / $dbu / $dbu}]]
}
