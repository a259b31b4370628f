source [file join [file dirname [info script]] port_links.tcl]
source [file join [file dirname [info script]] port_strap_trim.tcl]

# TILE STRAPS
# The tile's M8 pairs run east-west across the router, one pair every tile_pitch from the
# die's lower edge, with VDD centred a quarter pitch up and VSS three quarters up. Each M8
# strap drops a via array onto every M7 strap of its net that it crosses, and each crossing
# is one supply pin here.
set tile_pitch 20.0
set tile_strap_width 1.0
set tile_phase(VDD) 0.25
set tile_phase(VSS) 0.75

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set half_strap [expr {round($tile_strap_width * $dbu / 2)}]

# SUPPLY PORTS
# pdngen leaves a pin wherever a strap or rail meets the die edge. No supply enters there,
# so those pins go.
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
}

# CROSSINGS
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set pins 0
  for {set row 0} {1} {incr row} {
    set y [expr {[$die yMin] + round(($row + $tile_phase($name)) * $tile_pitch * $dbu)}]
    if {$y > [$die yMax]} break
    foreach strap $straps {
      lassign $strap left lower right upper
      if {$y < $lower || $y > $upper} continue
      set bpin [odb::dbBPin_create $bterm($name)]
      odb::dbBox_create $bpin $m7 $left [expr {max($lower, $y - $half_strap)}] \
        $right [expr {min($upper, $y + $half_strap)}]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts [format "Supply pins: %d on %s, M8 straps every %.1f um from %.1f um" \
    $pins $name $tile_pitch [expr {$tile_phase($name) * $tile_pitch}]]
}
