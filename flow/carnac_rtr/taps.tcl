# TAPS UNDER KEEP-OUTS
# tapcell fills every row, also under the corner keep-outs, where no cell can stand and whose
# taps and end caps then fail the detailed placer's row check. Every one that touches a
# keep-out goes.
set block [ord::get_db_block]
set covered {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] \
      && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      lappend covered $inst
    }
  }
}
foreach inst $covered {
  odb::dbInst_destroy $inst
}
puts "Removed [llength $covered] taps under keep-outs"
