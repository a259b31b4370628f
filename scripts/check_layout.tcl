set slvt_limit 32.0     ;# percent of standard cells at each level
set channel_limit 12.0  ;# um across a channel that a partition faces at the top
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

puts "check_layout [$block getName]: [llength $misses] misses"
foreach miss $misses {
  puts "  MISS $miss"
}
exit [expr {[llength $misses] > 0}]
