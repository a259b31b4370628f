source [file join [file dirname [info script]] .. .. flow carnac_rtr geometry.tcl]

# BUMP SITES
# The supply enters at M7 where a bump array would land: a checkerboard of VDD and VSS sites
# at bump_pitch, each a pin on the M7 straps of its net under a pad of pad_side. Where a strap
# or rail meets the die edge pdngen makes a pin of it; those go, as no supply enters there.
set bump_pitch 40.0
set pad_side 16.0
set block [ord::get_db_block]
set m7 [$tech findLayer M7]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm($name) [$block findBTerm $name]
  if {$bterm($name) eq "NULL"} {
    set bterm($name) [odb::dbBTerm_create $net $name]
    $bterm($name) setIoType INOUT
    $bterm($name) setSigType [$net getSigType]
  }
  foreach bpin [$bterm($name) getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# LATTICE
# The columns must match pdn.tcl. Above the south arm they lie within 9 um of the pin centre
# lines of u_port_w and u_port_e. Across the south arm they start midway between the two SRAM
# columns of u_local, which puts one within 7 um of u_port_s's centre line. Rows are 40 um
# apart, so the two phases keep the pitch. The first row sits on the bottom SRAMs, and pads
# in the top row stay below the ends of the M7 straps in the corners beside u_port_n, so
# those sites are lost.
set column_origin 17.1
set south_origin [expr {($local_left + $local_right + $regfile_width) / 2}]
set row_origin 11.5

# Over u_port_n and u_port_e the nearest site of a row moves onto the pin centre line, and a
# neighbour that comes too close goes.
set moves {}
foreach port {u_port_n u_port_e} {
  lassign $port_site($port) left bottom
  lappend moves [expr {$left + $port_width / 2}] $bottom [expr {$bottom + $port_height}]
}

# PINS
set half [expr {$pad_side / 2}]
set sites 0
for {set row 0} {$row_origin + $row * $bump_pitch + $half <= $die_side} {incr row} {
  set y [expr {$row_origin + $row * $bump_pitch}]
  set places {}
  set origin [expr {$y - $half < $notch_side ? $south_origin : $column_origin}]
  for {set column 0} {$origin + $column * $bump_pitch + $half <= $die_side} {incr column} {
    set x [expr {$origin + $column * $bump_pitch}]
    foreach {centre bottom top} $moves {
      if {$y >= $bottom && $y <= $top && abs($x - $centre) < $bump_pitch} {
        set x [expr {abs($x - $centre) < $bump_pitch / 2 ? $centre : ""}]
        break
      }
    }
    if {$x ne ""} {
      lappend places [list $column $x]
    }
  }
  foreach place $places {
    lassign $place column x
    if {$x - $half < $notch_side && $y - $half < $notch_side} continue
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set low [expr {round(($x - $half) * $dbu)}]
    set high [expr {round(($x + $half) * $dbu)}]
    set bottom [expr {round(($y - $half) * $dbu)}]
    set top [expr {round(($y + $half) * $dbu)}]
    set boxes {}
    foreach strap $straps($name) {
      lassign $strap left lower right upper
      if {$left >= $low && $right <= $high && $lower <= $bottom && $upper >= $top} {
        lappend boxes [list $left $bottom $right $top]
      }
    }
    if {![llength $boxes]} {
      puts "No $name strap under the pad at $x $y"
      continue
    }
    set bpin [odb::dbBPin_create $bterm($name)]
    foreach box $boxes {
      odb::dbBox_create $bpin $m7 {*}$box
    }
    $bpin setPlacementStatus FIRM
    incr sites
  }
}
puts "Bump sites: $sites at $bump_pitch um"
