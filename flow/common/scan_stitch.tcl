# SCAN STITCHING
# One vertical stripe of equal flop count per scan_in bit. Each chain climbs
# the west half of its stripe and comes back down the east half, so that it
# starts and ends near the scan ports on the bottom edge.
#
# At the top the register front end's flops run on reg_clk. In shift the two
# clocks are one, but their trees differ by the core tree's insertion, so a
# stripe's reg_clk flops open its chain, right after scan_in: the chain then
# changes clock once, from reg_clk to clk, and hold repair pads that hop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port of a net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach name {A CLK} {
          set input [$inst findITerm $name]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set flops {}
set ports {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $ports $clock_net]} {
      dict set ports $clock_net [clock_port $clock_net]
    }
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [dict get $ports $clock_net]]
  }
}
set flops [lsort -integer -index 1 $flops]
set clock_ports [lsort -unique [lmap flop $flops {lindex $flop 3}]]
if {[llength $clock_ports] > 2 || ("clk" ni $clock_ports)} {
  utl::error FLW 923 "scan stitch: flops on clock ports {$clock_ports}"
}

# At the top the first scan inputs belong to the partitions, so the chains of
# its own flops start at SCAN_FIRST_CHAIN.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set chains [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]] - $first_chain}]
if {$chains <= 0 || [llength $flops] == 0} {
  utl::error FLW 920 "scan stitch: [llength $flops] scan flops and $chains scan inputs"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
for {set stripe_index 0} {$stripe_index < $chains} {incr stripe_index} {
  set chain [expr {$first_chain + $stripe_index}]
  set first [expr {$stripe_index * [llength $flops] / $chains}]
  set last [expr {($stripe_index + 1) * [llength $flops] / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set other [lsearch -all -inline -not -exact -index 3 $stripe clk]
  set stripe [lsearch -all -inline -exact -index 3 $stripe clk]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -index 2 $other] \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  # Chain order: scan_in, flops, scan_out. With SCAN_PORT_BUFFERS, a scan
  # input with no load in the RTL, which the port buffers missed, gets one at
  # its pin.
  set previous [port_net $block "scan_in\[$chain\]"]
  if {[info exists ::env(SCAN_PORT_BUFFERS)] && [llength [$previous getITerms]] == 0} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    set chain_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $chain_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $chain_net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low, maybe behind the port buffer. The loads of the
  # tie net move to the chain's end and the tie goes.
  set tied [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $tied]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tied [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $tied]
  }
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 922 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie"
  }
  foreach bterm [$tied getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  foreach iterm [$tied getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  if {$driver ne ""} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $tied

  # The tie had no port buffer, so the chain's last flop would drive the pin
  # itself. A buffer at the pin takes the port's load off the flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set line "chain $chain: [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
  if {[llength $other]} {
    append line ", the first [llength $other] on [lsort -unique [lmap flop $other {lindex $flop 3}]]"
  }
  puts $report $line
  utl::info FLW 921 "scan chain $chain: [llength $order] flops"
}
close $report

# Port buffers came in after the grid
global_connect
