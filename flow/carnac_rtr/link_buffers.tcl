source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# PORT BUFFERS
# The stock step removes every buffer before it places, so the port buffers are made here and
# their port-side nets marked dont_touch, which keeps them. They are the instances that
# buffer_ports adds to each port's net.
proc port_insts {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [[$bterm getNet] getITerms] {
      dict lappend found [$bterm getName] [$iterm getInst]
    }
  }
  return $found
}
set before [port_insts]
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set buffers {}
dict for {port insts} [port_insts] {
  foreach inst $insts {
    if {![dict exists $before $port] || $inst ni [dict get $before $port]} {
      [[$block findBTerm $port] getNet] setDoNotTouch 1
      dict lappend buffers $port $inst
    }
  }
}

# INPUTS UNDER CASE ANALYSIS
# buffer_ports passes over an input that the SDC holds constant (test_mode),
# and repair_design leaves a net that a port drives, so its pin would drive
# all four partitions over the die with no repeater.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {$name in {clk reg_clk} || [dict exists $buffers $name] || [llength [$net getITerms]] == 0} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
    -buffer_name ${name}_port_buffer
  $net setDoNotTouch 1
  dict lappend buffers $name [$block findInst ${name}_port_buffer]
  puts "Port buffer for $name"
}

# LINK FENCES
# The buffers of each link stand between its die pins and its partition pins, and nothing else
# does: above u_port_n, below u_port_s and in the turn regions over u_port_e and u_port_w.
proc um_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign [um_box [$block findInst u_port_n]] left bottom right top
set fence(n) [list $left $top $right $core_top]
lassign [um_box [$block findInst u_port_s]] left bottom right top
set fence(s) [list $left $core_margin $right $bottom]
set fence(e) $region(turn_e)
set fence(w) $region(turn_w)

foreach side {n e s w} {
  set fence_region [odb::dbRegion_create $block link_$side]
  $fence_region setRegionType EXCLUSIVE
  lassign $fence($side) x0 y0 x1 y1
  odb::dbBox_create $fence_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set count 0
  dict for {port insts} $buffers {
    if {[string match link_${side}_* $port]} {
      foreach inst $insts {
        $fence_region addInst $inst
        incr count
      }
    }
  }
  puts [format "Fence link_%s (%.2f, %.2f) to (%.2f, %.2f): %d buffers" $side $x0 $y0 $x1 $y1 $count]
}
