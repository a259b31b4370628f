source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(CARNAC_ROOT) flow carnac_rtr geometry.tcl]
estimate_parasitics -placement
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Location of a path point's pin in um: the centre of a port or of an instance pin's shapes.
proc pin_xy {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# One line per path: slack, logic levels, Manhattan wire from each driver to the next pin,
# the wire's share of the path delay, start and end.
proc path_line {path_end} {
  set points [get_property $path_end points]
  set levels 0
  set length 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      if {[get_property $last_pin direction] eq "output" || [get_property $last_pin is_port]} {
        lassign [pin_xy $last_pin] x0 y0
        lassign [pin_xy $pin] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        set wire_delay [expr {$wire_delay + $arrival - $last_arrival}]
      } elseif {[get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    set previous [list $pin $arrival]
  }
  set total [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [format "%8.1f ps %3d levels %6.1f um  wire %5.1f of %6.1f ps  %s -> %s" \
    [get_property $path_end slack] $levels $length $wire_delay $total \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# FLOORPLAN
puts "\nFLOORPLAN"
puts [format "die side %.3f um, notch %.3f um, core area %.0f um2" $die_side $notch_side \
  [expr {$die_side * $die_side - $notch_side * $notch_side}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "  %-36s %-16s %-3s (%8.3f, %8.3f) to (%8.3f, %8.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Gaps between partition edges that face each other (their spans overlap by more than 1 um).
puts "\nFACING PARTITION EDGES"
set names {u_port_n u_port_e u_port_s u_port_w}
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    set overlap_x [um [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]]
    set overlap_y [um [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]]
    if {$overlap_x > 1} {
      puts [format "  %s and %s face across %.3f um vertically over %.1f um" $first $second \
        [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]] $overlap_x]
    } elseif {$overlap_y > 1} {
      puts [format "  %s and %s face across %.3f um horizontally over %.1f um" $first $second \
        [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]] $overlap_y]
    }
  }
}
foreach name [lsort [array names region]] {
  lassign $region($name) x0 y0 x1 y1
  puts [format "  %-11s (%7.2f, %7.2f) to (%7.2f, %7.2f), %.1f x %.1f um" $name $x0 $y0 $x1 $y1 \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# TIMING
puts "\nSETUP AT THE SLOW CORNER"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "\nWORST ENDPOINTS"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [path_line $path_end]
}

# The flow's constraints leave test_mode and scan_en free, with the link budget, where sign-off
# holds them constant in this mode; these two lists leave them out.
puts "\nWORST ENDPOINTS FROM REGISTERS, SRAMS AND PARTITIONS"
foreach path_end [find_timing_paths -path_delay max -from [all_registers] -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack] {
  puts [path_line $path_end]
}
puts "\nWORST ENDPOINTS FROM DATA INPUTS"
set data_inputs [get_ports -filter "direction == input" {link_* local_* reg_req reg_we reg_addr* reg_wdata*}]
foreach path_end [find_timing_paths -path_delay max -from $data_inputs -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack] {
  puts [path_line $path_end]
}

# SWITCH ALLOCATION LOOP
# From the request and credit flops of every partition through the allocator and back to the
# grant inputs of each one.
puts "\nSWITCH ALLOCATION LOOP"
set requests [get_pins {u_port_*/sa_front_valid* u_port_*/sa_front_tail* u_port_*/sa_credit_avail*}]
foreach name $names {
  foreach target {sa_grant* sa_out_grant*} {
    set found [find_timing_paths -path_delay max -from $requests -to [get_pins $name/$target] -group_path_count 1]
    if {[llength $found]} {
      puts "  to $name/$target"
      puts [path_line [lindex $found 0]]
    }
  }
}
puts "\nWORST LOOP PATH IN FULL"
report_checks -path_delay max -from $requests -to [get_pins {u_port_*/sa_grant* u_port_*/sa_out_grant*}] \
  -fields {slew cap fanout} -digits 1

# CROSSBAR
puts "\nCROSSBAR"
puts "  from the partitions' read data"
foreach path_end [find_timing_paths -path_delay max -from [get_pins u_port_*/xbar_rd_*] -group_path_count 4 -endpoint_path_count 1] {
  puts [path_line $path_end]
}
puts "  to the partitions' transmit data"
foreach path_end [find_timing_paths -path_delay max -to [get_pins u_port_*/xbar_tx_*] -group_path_count 4 -endpoint_path_count 1] {
  puts [path_line $path_end]
}

# PLACEMENT DENSITY BY REGION
# Standard cell area over the free row area of each region.
puts "\nPLACEMENT DENSITY"
set region(center) [list $port_width [expr {$link_margin + $port_height}] \
  [expr {$die_side - $port_width}] [expr {$die_side - $link_margin - $port_height}]]
foreach name [lsort [array names region]] {
  lassign $region($name) x0 y0 x1 y1
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    if {[um $x] >= $x0 && [um $x] < $x1 && [um $y] >= $y0 && [um $y] < $y1} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([um [$box xMin]], $x0)}]
    set right [expr {min([um [$box xMax]], $x1)}]
    if {[um [$box yMin]] >= $y0 && [um [$box yMin]] < $y1 && $right > $left} {
      set rows [expr {$rows + ($right - $left) * [um [$box dy]]}]
    }
  }
  puts [format "  %-11s %8.1f um2 of cells in %8.1f um2 of rows: %5.1f%%" $name $cells $rows \
    [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}

# GLOBAL ROUTE
# An estimate with congestion allowed and few rip-up rounds; nothing is saved.
puts "\nGLOBAL ROUTE"
source $::env(PLATFORM_DIR)/fastroute.tcl
set congestion_file [file join $::env(REPORTS_DIR) top_congestion.rpt]
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $congestion_file

# Overflow by region, from the global router's list of overflowing edges.
puts "\nGLOBAL ROUTE OVERFLOW BY REGION"
set file [open $congestion_file]
set text [read $file]
close $file
set edges [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
set buckets {corridor_w corridor_e turn_w turn_e corner_nw corner_ne center elsewhere}
foreach name $buckets {
  set overflow($name) 0
}
set total 0
foreach {match value x0 y0 x1 y1} $edges {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  incr total $value
  set bucket elsewhere
  foreach name [lrange $buckets 0 end-1] {
    lassign $region($name) rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      set bucket $name
      break
    }
  }
  incr overflow($bucket) $value
}
puts "  total overflow $total"
foreach name $buckets {
  puts [format "  %-11s %6d" $name $overflow($name)]
}

# TIMING WITH GLOBAL ROUTE PARASITICS
puts "\nSETUP WITH GLOBAL ROUTE PARASITICS"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
foreach name $names {
  set found [find_timing_paths -path_delay max -from $requests -to [get_pins $name/sa_grant*] -group_path_count 1]
  puts [path_line [lindex $found 0]]
}
