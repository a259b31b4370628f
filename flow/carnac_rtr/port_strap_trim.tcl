# PARTITION STRAPS END AT THE HALO
# pdngen runs each partition's M7 straps on past the partition to the core
# grid's nearest M6 strap. There they stand 24 nm beside the core's own M7
# straps (u_port_w, M7.S.1) or overlap the SRAM strip's straps (u_port_n,
# M7.AUX.3, M7.W.2 and V6.S.1-2-3 in top run 5's sign-off). The tile's M8
# feeds the partition straps directly, so the parts and V6 vias outside the
# partition and its halo go.
source [file join [file dirname [info script]] port_straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_side [expr {[[[ord::get_db] findMaster mesh_port] getWidth] / double($dbu)}]
set halo [expr {round(0.54 * $dbu)}]
set trimmed 0
set removed_vias 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mesh_port"} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] - $halo}]
  set high [expr {[$box yMax] + $halo}]
  set centres {}
  foreach strap [port_m7_straps $port_side] {
    lappend centres [expr {[$box xMin] + round([lindex $strap 1] * $dbu)}]
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set on_strap 0
        foreach x $centres {
          if {abs($centre - $x) <= 2} {
            set on_strap 1
            break
          }
        }
        if {!$on_strap || ([$shape yMin] >= $low && [$shape yMax] <= $high)} continue
        if {![$shape isVia] && ([$shape yMax] <= $low || [$shape yMin] >= $high)} continue
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getTopLayer] getName] eq "M7"} {
            odb::dbSBox_destroy $shape
            incr removed_vias
          }
          continue
        }
        if {[[$shape getTechLayer] getName] ne "M7"} continue
        set bottom [expr {max([$shape yMin], $low)}]
        set top [expr {min([$shape yMax], $high)}]
        set layer [$shape getTechLayer]
        set left [$shape xMin]
        set right [$shape xMax]
        set type [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        if {$top > $bottom} {
          odb::dbSBox_create $swire $layer $left $bottom $right $top $type
        }
        incr trimmed
      }
    }
  }
}
utl::info FLW 990 "partition straps: $trimmed M7 straps trimmed to the halo, $removed_vias V6 vias outside it removed"
