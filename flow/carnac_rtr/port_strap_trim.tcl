# CORE STRAPS CLEAR OF THE PARTITION STRAPS
# pdngen runs each partition's M7 straps on past the partition to the core
# grid's nearest M6 strap, which keeps each supply net in one piece. There
# they can stand 24 nm beside a core M7 strap that ends under the partition
# (u_port_w, M7.S.1) or overlap the SRAM strip's straps (u_port_n, M7.AUX.3,
# M7.W.2 and V6.S.1-2-3 in top run 5's sign-off). The core strap gives way:
# it is cut back to end short of the partition strap's run, and loses its V6
# cuts beyond the new end.
source [file join [file dirname [info script]] port_straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_side [expr {[[[ord::get_db] findMaster mesh_port] getWidth] / double($dbu)}]
set halo [expr {round(0.54 * $dbu)}]
set clearance [expr {round(0.2 * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]

# Partition strap runs outside the partitions, as {left right bottom top}.
set runs {}
set partition_centres [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mesh_port"} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] - $halo}]
  set high [expr {[$box yMax] + $halo}]
  set centres {}
  foreach strap [port_m7_straps $port_side] {
    set centre [expr {[$box xMin] + round([lindex $strap 1] * $dbu)}]
    lappend centres $centre
    dict set partition_centres $centre 1
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {[lsearch -exact $centres $centre] < 0 || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
        # u_port_n and u_port_s share x: a strap of the one is no run of the other.
        if {[$shape yMax] < $low || [$shape yMin] > $high} continue
        if {[$shape yMin] < $low} {
          lappend runs [list [$shape xMin] [$shape xMax] [$shape yMin] [expr {min($low, [$shape yMax])}]]
        }
        if {[$shape yMax] > $high} {
          lappend runs [list [$shape xMin] [$shape xMax] [expr {max($high, [$shape yMin])}] [$shape yMax]]
        }
      }
    }
  }
}

# Core straps that come within the clearance of a run are cut back.
set cut 0
set removed_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set vias {}
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias $shape
      }
    }
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {[dict exists $partition_centres $centre]} continue
      set bottom [$shape yMin]
      set top [$shape yMax]
      foreach run $runs {
        lassign $run left right run_bottom run_top
        if {[$shape xMax] + $clearance <= $left || [$shape xMin] - $clearance >= $right} continue
        if {$top + $clearance <= $run_bottom || $bottom - $clearance >= $run_top} continue
        if {($bottom + $top) / 2 < ($run_bottom + $run_top) / 2} {
          set top [expr {min($top, $run_bottom - $clearance)}]
        } else {
          set bottom [expr {max($bottom, $run_top + $clearance)}]
        }
      }
      set old_bottom [$shape yMin]
      set old_top [$shape yMax]
      if {$bottom == $old_bottom && $top == $old_top} continue
      set left [$shape xMin]
      set right [$shape xMax]
      set type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      if {$top - $bottom > [$m7 getWidth]} {
        odb::dbSBox_create $swire $m7 $left $bottom $right $top $type
      }
      incr cut
      set kept {}
      foreach via $vias {
        if {[$via xMax] > $left && [$via xMin] < $right && [$via yMin] < $old_top && [$via yMax] > $old_bottom
            && ([$via yMax] > $top || [$via yMin] < $bottom)} {
          set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
          if {[[$definition getTopLayer] getName] eq "M7"} {
            odb::dbSBox_destroy $via
            incr removed_vias
            continue
          }
        }
        lappend kept $via
      }
      set vias $kept
    }
  }
}
utl::info FLW 990 "core straps: [llength $runs] partition strap runs outside the partitions, $cut core M7 straps cut back clear of them, $removed_vias V6 vias removed"
