# PARTITION LINKS
# The M7 straps over a partition belong to its own macro grid, which cuts the core's M7 there,
# and pdngen trims them to the partition's pins, so each partition would hang on the tile's
# M8 alone and the nets would not be in one piece. Each strap is therefore carried past the
# partition's upper and lower edges to the nearest core M6 strap of its net, within
# link_reach, and dropped onto it with the core grid's own V6 array. A link that would come
# near an M7 shape of the other net is left out.
set link_reach 12.0
set link_clearance 0.1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set reach [expr {round($link_reach * $dbu)}]
set clearance [expr {round($link_clearance * $dbu)}]

# SUPPLY SHAPES
set link_via ""
foreach name {VDD VSS} {
  set m6_straps($name) {}
  set m7_shapes($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$link_via eq "" && [$via getBottomLayer] eq $m6 && [$via getTopLayer] eq $m7
            && [$box getDX] > [$box getDY]} {
          set link_via $via
        }
      } elseif {[$box getTechLayer] eq $m6} {
        lappend m6_straps($name) $rect
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_shapes($name) [list $swire {*}$rect]
      }
    }
  }
}
if {$link_via eq ""} {
  error "no M6-M7 via array in the grid to link the partitions with"
}

proc crowds {shapes left lower right upper} {
  foreach shape $shapes {
    lassign $shape -> xl yl xh yh
    if {$xl < $right && $xh > $left && $yl < $upper && $yh > $lower} {
      return 1
    }
  }
  return 0
}

# LINKS
set links 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mesh_port"} continue
  set port [$inst getBBox]
  foreach name {VDD VSS} {
    set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    foreach shape $m7_shapes($name) {
      lassign $shape swire left lower right upper
      if {$left < [$port xMin] || $right > [$port xMax] || $lower < [$port yMin] || $upper > [$port yMax]} continue
      foreach side {below above} {
        set best ""
        foreach strap $m6_straps($name) {
          lassign $strap xl yl xh yh
          if {$xl > $left || $xh < $right} continue
          if {$side eq "below" && $yh < [$port yMin] && $lower - $yl <= $reach} {
            if {$best eq "" || $yl > [lindex $best 1]} { set best $strap }
          } elseif {$side eq "above" && $yl > [$port yMax] && $yh - $upper <= $reach} {
            if {$best eq "" || $yh < [lindex $best 3]} { set best $strap }
          }
        }
        if {$best eq ""} continue
        lassign $best -> yl -> yh
        if {$side eq "below"} {
          set link [list $left $yl $right $lower]
        } else {
          set link [list $left $upper $right $yh]
        }
        lassign $link xl yl xh yh
        if {[crowds $m7_shapes($other) [expr {$xl - $clearance}] [expr {$yl - $clearance}] \
            [expr {$xh + $clearance}] [expr {$yh + $clearance}]]} continue
        odb::dbSBox_create $swire $m7 {*}$link STRIPE
        odb::dbSBox_create $swire $link_via [expr {($left + $right) / 2}] \
          [expr {([lindex $best 1] + [lindex $best 3]) / 2}] STRIPE
        incr links
      }
    }
  }
}
puts "Partition links: $links"
