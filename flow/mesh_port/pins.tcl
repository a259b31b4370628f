source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_xmin [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# PIN GROUPS
# Bits of a bus stay in index order. Within the link group the outgoing side
# stands west of the incoming side, towards the encoder and away from the SRAM
# write pins. The switch allocation pins close the bottom group, under the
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

set link_group [ports_matching {
  link_out_valid link_out_head link_out_tail link_out_vc* link_out_data* link_out_alive
  link_out_credit_valid link_out_credit_vc*
  link_in_credit_valid link_in_credit_vc*
  link_in_valid link_in_head link_in_tail link_in_vc* link_in_data* link_in_alive
}]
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
    set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.192] -force_to_die_boundary
  }
}

# LINK GROUP, TOP EDGE, EAST PART
set link_span 60
place_group $link_group [edge_slots [expr {$die_width - 1.0 - $link_span}] [expr {$die_width - 1.0}]] $die_height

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
