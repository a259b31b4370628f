set db_file $::env(FLOORPLAN_DB)
set config_file $::env(FLOORPLAN_CONFIG)
set misses {}

# FLOW SETTINGS
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set design [dict get $settings DESIGN_NAME]

# TARGETS BY LEVEL
# Layers and utilization are the specification's, the chain length is the
# plan's, the pin groups and the SRAM gaps are the partition floorplan's.
set targets {
  mesh_port {top_layer M6 supply_layer M6 utilization {47 57} chain 1000 halo 1.0 gap 4.0}
  carnac_rtr {top_layer M7 supply_layer M7 utilization {} chain 1000 halo 1.0 gap 0}
}
if {![dict exists $targets $design]} {
  puts "check_floorplan: no targets for $design"
  exit 2
}
set target [dict get $targets $design]

if {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $target top_layer]} {
  lappend misses "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $target top_layer]"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name] || [dict get $settings $name] < [dict get $target halo]} {
    lappend misses "$name is below the [dict get $target halo] um keep-out"
  }
}

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]

# PINS AND LAYERS
set link_x [dict create]
# Signal pins stay at or below the top layer, supply pins on the supply layer.
# In the partition the link group holds the top edge, each outgoing pin on M3
# over its incoming twin on M5 at the same x, and the rest the west 70% of the
# bottom edge, each on M3 and M5.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne [dict get $target supply_layer]} {
          lappend misses "supply pin $name on $layer"
        }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend misses "pin $name on $layer, above [dict get $target top_layer]"
      }
      if {$design ne "mesh_port"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
      if {[string match link_* $name]} {
        set edge_ok [expr {[$box yMax] == [$die yMax]}]
        dict set link_x $name [list [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
      } else {
        set edge_ok [expr {[$box yMin] == [$die yMin] && $x <= 0.7}]
      }
      if {!$edge_ok} {
        lappend misses "pin $name is off its group's edge"
      }
      if {$layer ni {M3 M5}} {
        lappend misses "pin $name on $layer, not M3 or M5"
      }
    }
  }
}
if {$design eq "mesh_port"} {
  dict for {name place} $link_x {
    if {![regsub {^link_out_} $name link_in_ twin]} continue
    if {![dict exists $link_x $twin]} {
      lappend misses "link pin $name has no twin $twin"
    } elseif {[lindex [dict get $link_x $twin] 0] != [lindex $place 0]
              || [lindex $place 1] ne "M3" || [lindex [dict get $link_x $twin] 1] ne "M5"} {
      lappend misses "link pin $name ([lindex $place 1]) does not stand over $twin ([lindex [dict get $link_x $twin] 1])"
    }
  }
}
foreach swire [$block getNets] {
  if {[$swire getSigType] in {POWER GROUND}} {
    foreach wire [$swire getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"
            && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]} {
          lappend misses "supply net [$swire getName] has wires on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
}

# MACROS: ORIENTATION, KEEP-OUTS, PIN GAPS
# Every SRAM stands upright (R0, pins west). No standard cell comes within the
# keep-out, and no other macro within the gap at the pin edge.
set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round([dict get $target halo] * $dbu)}]
set gap [expr {round([dict get $target gap] * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] ne "R0"} {
    lappend misses "macro [$macro getName] is [$macro getOrient]"
  }
  foreach inst [$block getInsts] {
    if {$inst eq $macro || ![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    set reach [expr {[[$inst getMaster] isBlock] ? 0 : $halo}]
    set west_reach [expr {[[$inst getMaster] isBlock] ? $gap : $halo}]
    if {[$other xMax] > [$box xMin] - $west_reach && [$other xMin] < [$box xMax] + $reach
        && [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
      lappend misses "[$inst getName] within the keep-out of [$macro getName]"
    }
  }
}

# UTILIZATION
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {[llength [dict get $target utilization]]} {
  lassign [dict get $target utilization] low high
  if {$utilization < $low || $utilization > $high} {
    lappend misses [format "utilization %.1f%% outside %s%% to %s%%" $utilization $low $high]
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to scan_out, and through
# the port buffer in front of it.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [[[$iterm getInst] findITerm QN] getNet]
        incr length
        break
      }
    }
    if {$next eq "NULL"} {
      # Through the port buffer, where there is one
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
          set buffered [[$inst findITerm Y] getNet]
          if {$buffered ne "NULL" && [llength [$buffered getBTerms]] > 0} {
            set net $buffered
            break
          }
        }
      }
      set end [join [lmap port [$net getBTerms] {$port getName}]]
    }
    set net $next
  }
  set chained [expr {$chained + $length}]
  puts "scan chain $chain: $length flops, ends at $end"
  if {$length > [dict get $target chain]} {
    lappend misses "scan chain $chain has $length flops, above [dict get $target chain]"
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend misses "scan chain $chain ends at '$end', not scan_out\[$chain\]"
  }
}
if {$chained != $scan_flops} {
  lappend misses "$chained of $scan_flops scan flops are on a chain"
}

puts "check_floorplan $design: [llength $misses] misses"
foreach miss [lrange $misses 0 49] {
  puts "  MISS $miss"
}
exit [expr {[llength $misses] > 0}]
