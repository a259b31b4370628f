# M7 OVER THE PARTITIONS
# Shared by the top's grid and the partition's drop sources. The pairs stand symmetric about
# the partition's vertical centre line, VDD outward, so that u_port_w (MY) meets its M6 pins
# at the same places in its own frame as the R0 and MX copies do.
set port_m7_width 0.544
set port_m7_spacing 0.544
set port_m7_pitch 5.4    ;# at 10.8 the partition read 1.29% at its SRAMs, fed at the crossings
set port_m7_edge 1.08  ;# clear of the partition's core margin

# Strap centres as {net x} in the partition's frame, west to east.
proc port_m7_straps {side} {
  global port_m7_width port_m7_spacing port_m7_pitch port_m7_edge
  set half_pair [expr {($port_m7_width + $port_m7_spacing) / 2}]
  set centre [expr {$side / 2}]
  set straps {}
  for {set step 0} {$centre + ($step + 0.5) * $port_m7_pitch + $half_pair + $port_m7_width / 2 \
      <= $side - $port_m7_edge} {incr step} {
    set east [expr {$centre + ($step + 0.5) * $port_m7_pitch}]
    set west [expr {$side - $east}]
    lappend straps [list VDD [expr {$west - $half_pair}]] [list VSS [expr {$west + $half_pair}]] \
      [list VSS [expr {$east - $half_pair}]] [list VDD [expr {$east + $half_pair}]]
  }
  return [lsort -real -index 1 $straps]
}
