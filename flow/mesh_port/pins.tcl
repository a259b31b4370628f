source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_xmin [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# PIN GROUPS
# Bits of a bus stay in index order. In the link group each outgoing pin
# stands over its incoming twin (pairs, below), so that the top can line up
# facing routers bit for bit. The switch allocation pins close the bottom group, under the
# middle of the SRAM band, since sa_grant must reach all eight read ports in
# the same cycle.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# The link pins stand in pairs: each outgoing bit on M3 and its incoming twin
# (link_in_* for link_out_*) on M5 at the same x, so that facing edges of
# neighbouring routers line up bit for bit in every orientation the top uses.
set link_pairs {}
foreach field {valid head tail vc* data* alive credit_valid credit_vc*} {
  set outs [ports_matching [list link_out_$field]]
  set ins [ports_matching [list link_in_$field]]
  if {[llength $outs] == 0 || [llength $outs] != [llength $ins]} {
    utl::error FLW 904 "link field $field has [llength $outs] outgoing and [llength $ins] incoming pins"
  }
  foreach out $outs in $ins {
    if {[string map {link_out_ link_in_} $out] ne $in} {
      utl::error FLW 905 "link pins $out and $in do not pair"
    }
    lappend link_pairs [list $out $in]
  }
}
set link_group [concat {*}$link_pairs]
set bottom_group [ports_matching {
  cfg_* clk rst_n scan_en test_mode scan_in* scan_out*
  va_* xbar_tx_* xbar_rd_* sa_*
}]
set placed [concat $link_group $bottom_group]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 902 "port [$bterm getName] belongs to no pin group"
  }
}

# SLOTS
# Pins take every second track on M3 (0.072 um) and on M5 (0.096 um), merged
# in x. M5 slots under a strap column are dropped. Each group spreads evenly
# over its span, which review R11 sets to about 60 um.
proc edge_slots {from to} {
  upvar m5_strap_width width m5_strap_spacing spacing m5_strap_pitch pitch m5_strap_offset offset core_xmin core_xmin
  set slots {}
  for {set x [expr {0.009 + 0.072 * ceil(($from - 0.009) / 0.072)}]} {$x <= $to} {set x [expr {$x + 0.072}]} {
    lappend slots [list [format %.3f $x] M3]
  }
  # The strap offset is the centre of the VDD strap; VSS follows at one
  # spacing. A slot keeps one track clear of the pair.
  set low [expr {$width / 2 + 0.048}]
  set high [expr {1.5 * $width + $spacing + 0.048}]
  for {set x [expr {0.009 + 0.096 * ceil(($from - 0.009) / 0.096)}]} {$x <= $to} {set x [expr {$x + 0.096}]} {
    set phase [expr {fmod($x - $core_xmin - $offset + $pitch, $pitch)}]
    if {$phase > $pitch - $low || $phase < $high} continue
    lappend slots [list [format %.3f $x] M5]
  }
  return [lsort -real -index 0 $slots]
}

proc place_group {names slots y} {
  set count [llength $names]
  set step [expr {[llength $slots] / double($count)}]
  if {$step < 1} {
    utl::error FLW 903 "$count pins but only [llength $slots] slots"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step + $step / 2)}]] x layer
    place_one [lindex $names $i] $x $layer $y
  }
}

proc place_one {name x layer y} {
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width 0.192] -force_to_die_boundary
}

# Pair slots: x where an M3 track (0.036 um) and an M5 track (0.048 um)
# coincide, every 0.144 um, off the M5 strap columns as in edge_slots.
proc pair_slots {from to} {
  upvar m5_strap_width width m5_strap_spacing spacing m5_strap_pitch pitch m5_strap_offset offset core_xmin core_xmin
  set low [expr {$width / 2 + 0.048}]
  set high [expr {1.5 * $width + $spacing + 0.048}]
  set slots {}
  for {set x [expr {0.009 + 0.144 * ceil(($from - 0.009) / 0.144)}]} {$x <= $to} {set x [expr {$x + 0.144}]} {
    set phase [expr {fmod($x - $core_xmin - $offset + $pitch, $pitch)}]
    if {$phase > $pitch - $low || $phase < $high} continue
    lappend slots [format %.3f $x]
  }
  return $slots
}

# LINK GROUP, TOP EDGE
# 587 pairs need 85 um of pair slots, 91 um with the strap columns left out,
# against about 60 um for a group at two tracks a pin (review R11). The pairs
# spread evenly over 104 um, the edge less 1 um at the east end and 7.86 um
# at the west end, in the order of link_pairs from west to east: 88% of the
# pair slots, with three free M3 tracks and two free M5 tracks between pins.
set link_span 104
set slots [pair_slots [expr {$die_width - 1.0 - $link_span}] [expr {$die_width - 1.0}]]
set count [llength $link_pairs]
set step [expr {[llength $slots] / double($count)}]
if {$step < 1} {
  utl::error FLW 906 "$count link pin pairs but only [llength $slots] pair slots"
}
puts [format "link group: %d pairs in %d pair slots over %.1f um" $count [llength $slots] $link_span]
for {set i 0} {$i < $count} {incr i} {
  set x [lindex $slots [expr {int($i * $step + $step / 2)}]]
  lassign [lindex $link_pairs $i] out in
  place_one $out $x M3 $die_height
  place_one $in $x M5 $die_height
}

# CROSSBAR, ALLOCATION, CONFIGURATION AND TEST, BOTTOM EDGE, WEST PART
# This group holds the configuration ports as well, so it takes a longer span.
set bottom_span 68
place_group $bottom_group [edge_slots 1.0 [expr {1.0 + $bottom_span}]] 0

# LINK PIN ORDER FOR THE TOP
# The top orders its die pins from this file. MY mirrors x about the
# partition's centre, MX moves the group to the bottom edge with x unchanged.
set order_file [file join $::env(RESULTS_DIR) mesh_port_link_pins.txt]
set rows {}
foreach name $link_group {
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend rows [list $name [[$box getTechLayer] getName] $x]
}
set out [open $order_file w]
puts $out "# mesh_port link pins, die $die_width x $die_height um; offset from the west edge of the placed instance"
foreach {orientation edge} {R0 top MY top MX bottom} {
  puts $out "\n# $orientation, $edge edge, west to east"
  set listed {}
  foreach row $rows {
    lassign $row name layer x
    if {$orientation eq "MY"} {
      set x [expr {$die_width - $x}]
    }
    lappend listed [list $name $layer [format %.3f $x]]
  }
  foreach row [lsort -real -index 2 $listed] {
    puts $out [join $row " "]
  }
}
close $out
