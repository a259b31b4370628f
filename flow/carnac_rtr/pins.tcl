source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set pin_depth 0.2

# Every second routing track of the given layers between low and high (um), sorted, as {position layer}.
proc edge_slots {layers low high} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slots {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set index 0
    foreach track $tracks {
      set position [expr {$track / double($dbu)}]
      if {$position >= $low && $position <= $high && [incr index] % 2} {
        lappend slots [list $position $name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Evenly spread names over slots; returns {name position layer}.
proc spread {names slots} {
  if {[llength $names] > [llength $slots]} {
    utl::error FLW 10 "[llength $names] pins do not fit in [llength $slots] slots"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  set placed {}
  set index 0
  foreach name $names {
    lappend placed [list $name {*}[lindex $slots [expr {int($index * $step)}]]]
    incr index
  }
  return $placed
}

# The partition pin that a top port is wired to.
proc partition_iterm {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mesh_port"} {
      return $iterm
    }
  }
  utl::error FLW 11 "Port [$bterm getName] reaches no partition pin"
}

proc layer_width {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[[[ord::get_db_tech] findLayer $name] getWidth] / double($dbu)}]
}

# LINK PIN ORDER
# Routers tile the plane, so each edge faces a copy of this die mirrored across
# it: bit i of a link's outgoing bus must stand opposite bit i of the facing
# edge's incoming bus. The partition stands each outgoing pin over its
# incoming twin (link_out_* on M3, link_in_* on M5 at the same x), and
# u_port_n and u_port_s stand at the same x, so the north and south links
# face each other pin for pin (M3 against M5). The check is
# scripts/check_layout.tcl.

# LINK PINS, NORTH AND SOUTH
# The die pin of a straight link sits on the partition pin's own track and layer.
foreach {side y} [list n [expr {$die_side - $pin_depth / 2}] s [expr {$pin_depth / 2}]] {
  foreach bterm [$block getBTerms] {
    if {![string match link_${side}_* [$bterm getName]]} continue
    set iterm [partition_iterm $bterm]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
      -pin_size [list [layer_width $layer] $pin_depth]
  }
}

# LINK PINS, EAST AND WEST
# The partition lists its link pins west to east for each orientation, each
# pair at one x. The pair nearest the die edge takes the lowest die slots, so
# the turns nest without crossing: u_port_e (R0) reads its list from the east
# end, u_port_w (MY) from the west end, and both read the same pairs in the
# same order. Pair k takes the k-th of the pairs' share of every second M4
# track and of every second M6 track. The east edge puts the outgoing pin on
# M4 and the incoming one on M6, the west edge the other way round, so that
# facing pins share a track and a layer.
set file [open $::env(MESH_PORT_PIN_ORDER)]
set section ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^#\s*(R0|MY|MX),} $line -> section]} continue
  if {$section ne "" && [regexp {^(\S+)\s+\S+\s+(\S+)} $line -> name x]} {
    if {![info exists pair_at($section,$x)]} {
      lappend pair_x($section) $x
    }
    lappend pair_at($section,$x) $name
  }
}
close $file

set low [expr {$turn_bottom + 2}]
set high [expr {$die_side - 2}]
set layer_slots(M4) [edge_slots M4 $low $high]
set layer_slots(M6) [edge_slots M6 $low $high]
foreach {side x orientation} [list e [expr {$die_side - $pin_depth / 2}] R0 w [expr {$pin_depth / 2}] MY] {
  set by_partition_pin [dict create]
  foreach bterm [$block getBTerms] {
    if {[string match link_${side}_* [$bterm getName]]} {
      dict set by_partition_pin [[[partition_iterm $bterm] getMTerm] getName] [$bterm getName]
    }
  }
  set pairs $pair_x($orientation)
  if {$orientation eq "R0"} {
    set pairs [lreverse $pairs]
  }
  set count [llength $pairs]
  set placed 0
  for {set i 0} {$i < $count} {incr i} {
    set names $pair_at($orientation,[lindex $pairs $i])
    if {[llength $names] != 2} {
      utl::error FLW 16 "partition pins [join $names {, }] stand at one x; a link pair has two"
    }
    foreach pin $names {
      set name [dict get $by_partition_pin $pin]
      set outgoing [string match link_?_out_* $name]
      set layer [expr {($side eq "e") == $outgoing ? "M4" : "M6"}]
      set slots $layer_slots($layer)
      set step [expr {[llength $slots] / double($count)}]
      if {$step < 1} {
        utl::error FLW 15 "$count link pin pairs but only [llength $slots] $layer slots on edge $side"
      }
      set y [lindex $slots [expr {int($i * $step + $step / 2)}] 0]
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $pin_depth [layer_width $layer]]
      incr placed
    }
  }
  if {$placed != [dict size $by_partition_pin]} {
    utl::error FLW 12 "Link $side has [dict size $by_partition_pin] ports, the pin order $placed"
  }
}

# LOCAL PORT PINS
# On the notch's vertical inner edge, inputs below outputs, beside the u_local columns.
set names {}
foreach bterm [$block getBTerms] {
  if {[string match local_* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set slots [edge_slots {M4 M6} $sram_spacing [expr {$notch_side - 2}]]
foreach placed [spread [lsort -dictionary $names] $slots] {
  lassign $placed name y layer
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_side + $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth [layer_width $layer]]
}

# REGISTER, CLOCK AND TEST PINS
# On the notch's horizontal inner edge next to its corner, the clock nearest the crossbar.
set names {clk rst_n test_mode scan_en}
foreach pattern {scan_in* scan_out* reg_clk reg_rst_n reg_*} {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $names} {
      lappend group $name
    }
  }
  lappend names {*}[lsort -dictionary $group]
}
set slots [lreverse [edge_slots {M5 M3} [expr {$notch_side - 40}] [expr {$notch_side - 1}]]]
foreach placed [spread $names $slots] {
  lassign $placed name x layer
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$notch_side + $pin_depth / 2}]] \
    -pin_size [list [layer_width $layer] $pin_depth]
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 13 "Ports without a pin: [lrange $unplaced 0 20]"
}
