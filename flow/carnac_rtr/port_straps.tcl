# M7 OVER THE PARTITIONS
# Shared by the top's grid and the partition's drop sources. The straps stand symmetric about
# the partition's vertical centre line, so that u_port_w (MY) meets its M6 pins at the same
# places in its own frame as the R0 and MX copies do. A VDD strap runs on the centre line and
# VSS straps close beside it, because the top's analysis feeds a partition's current in at
# the middle of each of its M6 pins.
set port_m7_width 0.544
set port_m7_spacing 0.544
set port_m7_pitch 5.4    ;# each net; at 10.8 the partition read 1.29% at its SRAMs
set port_m7_edge 1.08    ;# clear of the partition's core margin

# Strap centres as {net x} in the partition's frame, west to east.
proc port_m7_straps {side} {
  global port_m7_width port_m7_spacing port_m7_pitch port_m7_edge
  set centre [expr {$side / 2}]
  set beside [expr {$port_m7_width + $port_m7_spacing}]
  set limit [expr {$centre - $port_m7_edge - $port_m7_width / 2}]
  set straps [list [list VDD $centre]]
  for {set step 1} {$step * $port_m7_pitch <= $limit} {incr step} {
    set offset [expr {$step * $port_m7_pitch}]
    lappend straps [list VDD [expr {$centre - $offset}]] [list VDD [expr {$centre + $offset}]]
  }
  for {set step 0} {$beside + $step * $port_m7_pitch <= $limit} {incr step} {
    set offset [expr {$beside + $step * $port_m7_pitch}]
    lappend straps [list VSS [expr {$centre - $offset}]] [list VSS [expr {$centre + $offset}]]
  }
  return [lsort -real -index 1 $straps]
}
