# OUTLINE FROM THE SYNTHESIZED CONTENT
# The core is a square sized for PARTITION_UTILIZATION of cells, taps and
# SRAMs once routed. Synthesis gives the cell area; scan flops, taps, the
# clock tree, hold buffers and repair add to it by PARTITION_GROWTH, the
# ratio of routed to synthesized cell area in the last routed run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set routed_area [expr {$::env(PARTITION_GROWTH) * $cell_area + $macro_area}]
set core_target [expr {sqrt($routed_area / $::env(PARTITION_UTILIZATION))}]

# The side is a whole number of row pairs (0.54 um, ten sites), so that the
# core holds an even number of rows and MX copies keep their rail order.
set margin 1.08
set step 0.54
set core_side [expr {$step * round($core_target / $step)}]
set die_side [expr {$core_side + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]]
puts [format "Outline: %.1f um2 of cells and %.1f um2 of SRAM synthesized, %.1f um2 expected routed" \
  $cell_area $macro_area $routed_area]
puts [format "Outline: core %.2f um square (%.1f%% expected), die %.2f um" \
  $core_side [expr {100 * $routed_area / ($core_side * $core_side)}] $die_side]
