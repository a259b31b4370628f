# MASTERS
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set port_master [$db findMaster mesh_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set regfile_master [$db findMaster fakeregfile_64x64]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE"} {
      set row_height [expr {[$master getHeight] / double($dbu)}]
      break
    }
  }
  if {[info exists row_height]} break
}

# PARTITION PIN GROUPS
# In R0 the link pins sit on the master's top edge and every other signal pin on its bottom
# edge. The turn regions start at the link group's west end.
set link_left $port_width
foreach mterm [$port_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  if {[string match link_* [$mterm getName]]} {
    set link_left [expr {min($link_left, [[$mterm getBBox] xMin] / double($dbu))}]
  }
}

# MARGINS
set notch_ratio 0.4     ;# notch side over die side
set corridor 36.0       ;# under u_port_w and u_port_e; 30 and 33 overflowed in global routing, 36 routed
set link_margin 5.4     ;# port buffer rows between u_port_n or u_port_s and the die edge
set local_channel 12.0  ;# logic between the two SRAM columns of u_local
set sram_gap 3.6        ;# between an SRAM column and the notch edge or u_port_s
set sram_spacing 2.16   ;# between SRAMs in a column
set core_margin 0.54    ;# between die and core

# place_macro moves a block onto the tracks of its pins, by up to half the common period of the
# M3 and M5 tracks, so blocks at the core's edge are asked for half a period inside it.
set track_period 0.144
set snap_room [expr {$track_period / 2}]

# DIE SIDE
# Across the south arm lie u_local, u_port_s and the column of u_port_e. Up the east and west
# columns lie the notch, a corridor, u_port_e or u_port_w, and u_port_n beside them with its
# buffer rows, so that u_port_n never faces u_port_e or u_port_w across a wide channel.
set local_width [expr {2 * $regfile_width + $local_channel + 2 * $sram_gap}]
set side_across [expr {($local_width + 2 * $port_width + $track_period + $snap_room + $core_margin) / (1 - $notch_ratio)}]
set side_up [expr {($corridor + 2 * $port_height + $link_margin) / (1 - $notch_ratio)}]
# The side is a whole number of five rows, so that the notch ends on a row edge too.
set die_step [expr {5 * $row_height}]
set die_side [expr {$die_step * ceil(max($side_across, $side_up) / $die_step)}]
set notch_side [expr {$notch_ratio * $die_side}]

# PARTITION PLACEMENT
# u_port_s is asked for one track period west of u_port_e, so that it ends at or west of
# u_port_e's left edge after both have moved onto their tracks.
set column_y [expr {$notch_side + $corridor}]
set east_x [expr {$die_side - $core_margin - $snap_room - $port_width}]
set south_x [expr {$east_x - $port_width - $track_period}]
# u_port_n stands over u_port_s, at the same x, so that the north and south
# links face each other pin for pin (pins.tcl); its crossbar group then lies
# about 31 um east of the die's centre line, as u_port_s's does.
set north_x $south_x
set port_site(u_port_e) [list $east_x $column_y R0]
set port_site(u_port_w) [list [expr {$core_margin + $snap_room}] $column_y MY]
set port_site(u_port_n) [list $north_x [expr {$die_side - $link_margin - $port_height}] R0]
set port_site(u_port_s) [list $south_x $link_margin MX]

# LINK TURN REGIONS, CORRIDORS AND UPPER CORNERS
set core_top [expr {$die_side - $core_margin}]
set turn_bottom [expr {$column_y + $port_height}]
set region(turn_w) [list $core_margin $turn_bottom [expr {$port_width - $link_left}] $core_top]
set region(turn_e) [list [expr {$die_side - $port_width + $link_left}] $turn_bottom $core_top $core_top]
set region(corridor_w) [list $core_margin [expr {$notch_side + $core_margin}] $notch_side $column_y]
set region(corridor_e) [list [expr {$die_side - $port_width}] [expr {$column_y - $corridor}] $core_top $column_y]
set region(corner_nw) [list [lindex $region(turn_w) 2] $turn_bottom $north_x $core_top]
set region(corner_ne) [list [expr {$north_x + $port_width}] $turn_bottom [lindex $region(turn_e) 0] $core_top]

# U_LOCAL SRAM COLUMNS
set local_left [expr {$notch_side + $sram_gap}]
set local_right [expr {$south_x - $sram_gap - $regfile_width}]
