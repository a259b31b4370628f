set slvt_limit 32.0     ;# percent of standard cells at each level
set channel_limit 12.0  ;# um across a channel that a partition faces at the top
set utilization_target 52.0  ;# percent of the partition's core
set utilization_tolerance 1.5
set notch_ratio 0.4     ;# notch side over die side at the top
set misses {}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLVT SHARE
# Taps, fill and decaps are CORE WELLTAP or CORE SPACER in the kit's LEF, so
# the master type leaves them out.
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
set count_share [expr {100.0 * $slvt / max($cells, 1)}]
set area_share [expr {100.0 * $slvt_area / max($area, 1e-9)}]
puts [format "SLVT %d of %d standard cells, %.1f%% by count, %.1f%% by area (%.1f of %.1f um2)" \
  $slvt $cells $count_share $area_share $slvt_area $area]
if {$count_share > $slvt_limit} {
  lappend misses [format "SLVT share %.1f%% above %.0f%%" $count_share $slvt_limit]
}

# PARTITION UTILIZATION
# Cells, taps and SRAMs over the core, judged on the routed partition
# (LAYOUT_STAGE 5_* or 6_*), since the tree and repair add to the placed
# cells. Fill and decaps are CORE SPACER and stay out.
set routed [expr {[info exists ::env(LAYOUT_STAGE)] && [regexp {^[56]_} $::env(LAYOUT_STAGE)]}]
if {[$block getName] eq "mesh_port"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "utilization %.1f%% (%.1f of %.1f um2 of core)%s" $utilization $used $core_area \
    [expr {$routed ? "" : ", not judged before routing"}]]
  if {$routed && abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend misses [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization \
      [expr {$utilization_target - $utilization_tolerance}] [expr {$utilization_target + $utilization_tolerance}]]
  }
}

# CHANNELS
# Every partition against the other partitions and the top's other macros.
# Two edges face each other where their projections overlap and no third
# macro lies in the space between them. A space wider than the length over
# which its edges face is an open region of the top (the crossbar and
# allocator area, the notch), not a channel, and is listed apart.
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      lappend misses "macro [$inst getName] is not placed"
    }
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "mesh_port"} {
      lappend partitions $inst
    }
  }
}

proc blocked {x0 y0 x1 y1 macros first second} {
  foreach inst $macros {
    set box [$inst getBBox]
    if {$inst ne $first && $inst ne $second && [$box xMin] < $x1 && [$box xMax] > $x0
        && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set channels 0
foreach first $partitions {
  foreach second $macros {
    if {$second eq $first || ([lsearch $partitions $second] >= 0
        && [lsearch $partitions $second] < [lsearch $partitions $first])} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x0 [expr {max([$a xMin], [$b xMin])}]
    set overlap_x1 [expr {min([$a xMax], [$b xMax])}]
    set overlap_y0 [expr {max([$a yMin], [$b yMin])}]
    set overlap_y1 [expr {min([$a yMax], [$b yMax])}]
    if {$overlap_y1 > $overlap_y0 && $overlap_x1 <= $overlap_x0} {
      set space [list $overlap_x1 $overlap_y0 $overlap_x0 $overlap_y1]
      set along y
    } elseif {$overlap_x1 > $overlap_x0 && $overlap_y1 <= $overlap_y0} {
      set space [list $overlap_x0 $overlap_y1 $overlap_x1 $overlap_y0]
      set along x
    } else {
      continue
    }
    lassign $space x0 y0 x1 y1
    if {[blocked $x0 $y0 $x1 $y1 $macros $first $second]} {
      continue
    }
    set width [expr {($along eq "y" ? $x1 - $x0 : $y1 - $y0) / double($dbu)}]
    set length [expr {($along eq "y" ? $y1 - $y0 : $x1 - $x0) / double($dbu)}]
    if {$width > $length} {
      puts [format "open region %s to %s: %.2f um across, %.2f um of facing edge" \
        [$first getName] [$second getName] $width $length]
      continue
    }
    incr channels
    puts [format "channel %s to %s: %.2f um wide, %.2f um of facing edge" \
      [$first getName] [$second getName] $width $length]
    if {$width > $channel_limit} {
      lappend misses [format "channel %s to %s is %.2f um, above %.0f um" \
        [$first getName] [$second getName] $width $channel_limit]
    }
  }
}
puts "[llength $partitions] partitions, [llength $macros] macros, $channels channels"

# OUTLINE AND TURN REGIONS
# A square of side D less a notch of 0.4 D at the southwest corner. The
# bottoms of u_port_e and u_port_w lie between 0.4 D + 30 um, for the
# corridors below them, and D - 177 um, for the link turn regions above them.
if {[llength $partitions] > 0} {
  set die [$block getDieArea]
  set side [expr {[$die dx] / double($dbu)}]
  set notch [expr {$notch_ratio * $side}]
  if {[$die dx] != [$die dy]} {
    lappend misses [format "die %.2f x %.2f um is not square" $side [expr {[$die dy] / double($dbu)}]]
  }
  set corners {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [format "%.2f %.2f" [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
  }
  set expected {}
  foreach {x y} [list $notch 0 $side 0 $side $side 0 $side 0 $notch $notch $notch] {
    lappend expected [format "%.2f %.2f" $x $y]
  }
  puts "outline [join $corners {, }]"
  if {[lsort -unique $corners] ne [lsort $expected]} {
    lappend misses [format "outline is not a %.2f um square less a %.2f um southwest notch" $side $notch]
  }
  foreach name {u_port_e u_port_w} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misses "no $name"
      continue
    }
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    puts [format "%s bottom at %.2f um, bounds %.2f to %.2f um" $name $bottom [expr {$notch + 30}] [expr {$side - 177}]]
    if {$bottom < $notch + 30 || $bottom > $side - 177} {
      lappend misses [format "%s bottom at %.2f um outside %.2f to %.2f um" $name $bottom [expr {$notch + 30}] [expr {$side - 177}]]
    }
  }
}

# LINK PIN ORDER
# Routers tile the plane, each edge facing a copy of the die mirrored across
# it. Bit i of a link's outgoing bus must stand opposite bit i of the facing
# edge's incoming bus (link_e_out_* against link_w_in_*, link_n_in_* against
# link_s_out_*, and so on) at the same place along the edge, and every link
# pin must lie on its own edge of the die. The layers are reported, not
# judged: on the north and south edges a pin faces its twin on the other of
# M3 and M5 (the partition stacks each pair), on the east and west edges on
# its own layer.
proc link_twin {name} {
  if {[regsub {^link_(.)_out_} $name {link_\1_in_} twin]} {
    return $twin
  }
  regsub {^link_(.)_in_} $name {link_\1_out_} twin
  return $twin
}
set link_pins [dict create]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^link_([nsew])_(in|out)_} $name -> side]} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    lappend misses "link pin $name has no shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge_ok [dict get [list n [expr {[$box yMax] == [$die yMax]}] s [expr {[$box yMin] == [$die yMin]}] \
    e [expr {[$box xMax] == [$die xMax]}] w [expr {[$box xMin] == [$die xMin]}]] $side]
  if {!$edge_ok} {
    lappend misses "link pin $name is not on the $side edge"
  }
  if {$side in {n s}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set link_pins $name [list $side $along $layer]
}
set link_checked 0
dict for {name pin} $link_pins {
  lassign $pin side along layer
  set other [dict get {n s s n e w w e} $side]
  set opposite [link_twin [string replace $name 5 5 $other]]
  if {![dict exists $link_pins $opposite]} {
    lappend misses "link pin $name has no facing pin $opposite"
    continue
  }
  if {$side in {n e}} continue
  incr link_checked
  lassign [dict get $link_pins $opposite] - their_along their_layer
  if {$along != $their_along} {
    set axis [expr {$side eq "s" ? "x" : "y"}]
    lappend misses [format "link pin %s at %s %.3f um on %s, facing %s at %s %.3f um on %s" \
      $name $axis [expr {$along / double($dbu)}] $layer $opposite $axis [expr {$their_along / double($dbu)}] $their_layer]
  }
}
puts "link pins: [dict size $link_pins], $link_checked facing pairs compared"

puts "check_layout [$block getName]: [llength $misses] misses"
foreach miss $misses {
  puts "  MISS $miss"
}
exit [expr {[llength $misses] > 0}]
