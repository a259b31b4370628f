# CLOCK TRUNK
# The stock tree builder spreads one H-tree over the whole core. The
# partition's flops lie in an L round the SRAMs, so that tree drove twelve
# leaves from one level-3 buffer and three from another, and the four clock
# gates' registers came 10 to 65 ps ahead of the rest (runs/mesh_port_cts.rst).
#
# Here the clock port drives a root buffer, the root buffer a hub buffer at
# the mean of the branch centres, and the hub one branch buffer for each
# branch: a group of ungated registers, a clock gate, a hardened block, or
# the SRAMs. The ungated registers are split into groups about as large as
# a clock gate's, by halving along the longer side, so that every branch
# carries about the same number of sinks over a compact area. The tree
# builder is then given the tap nets and the gates' output nets (-clk_nets)
# and builds each branch alone; the trunk is left as it is. Each SRAM gets a
# buffer beside its clock pins; clock_balance.tcl later hangs those buffers
# above the leaves of the nearest tap and balances the branches.
#
# Set CLOCK_TRUNK = 1 to use it. CTS_ARGS is set here, with -clk_nets;
# CTS_TRUNK_ARGS adds arguments.
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm clk]
set port_net [$port getNet]
set lvt_tag L
set root_master [$db findMaster BUFx24_ASAP7_75t_$lvt_tag]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_$lvt_tag]
if {$root_master eq "NULL" || $tap_master eq "NULL"} {
  utl::error FLW 950 "clock trunk: buffer masters not found"
}

# Sinks of the clock port's net.
set flops {}
set gates {}
set macros {}
set blocks {}
set others {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $iterm
  } elseif {[[$iterm getInst] isBlock] && ![string match fake* $master]} {
    lappend blocks $iterm
  } elseif {[string match fake* $master]} {
    lappend macros $iterm
  } elseif {[[$iterm getInst] isBlock] == 0 && [string match *DF* $master]} {
    lappend flops $iterm
  } else {
    lappend others $iterm
  }
}
if {[llength $others] > 0} {
  foreach iterm $others {
    utl::warn FLW 951 "clock trunk: sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is neither flop, gate nor SRAM"
  }
}

# Registers behind each gate, to size the ungated groups like them.
set gated 0
foreach iterm $gates {
  set out [[$iterm getInst] findITerm GCLK]
  incr gated [expr {[llength [[$out getNet] getITerms]] - 1}]
}
set group_size [expr {[llength $gates] > 0 ? $gated / [llength $gates] : 500}]
set groups [expr {max(1, int(round(double([llength $flops]) / $group_size)))}]
utl::info FLW 952 "clock trunk: [llength $flops] ungated registers in $groups groups, [llength $gates] gates with $gated registers, [llength $macros] SRAM clock pins, [llength $blocks] blocks"

proc trunk_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve along the longer side, in proportion to the groups on each half.
proc trunk_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $items {
    lassign [trunk_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
  return [concat [trunk_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [trunk_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc trunk_median {items} {
  set xs {}
  set ys {}
  foreach iterm $items {
    lassign [trunk_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Groups and their centres: a tap group's median, a gate's registers' median.
set branches {}
set index 0
foreach group [trunk_split $flops $groups] {
  lappend branches [list tap $index $group [trunk_median $group]]
  incr index
}
# The gates drive a tree each: the RTL's ICGx1 took 48 ps at the slow
# corner, so each is swapped for the x4 of the same threshold voltage.
foreach iterm $gates {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  regsub {^ICGx[0-9]+_} $name {ICGx4_} strong
  set master [$db findMaster $strong]
  if {$master ne "NULL" && $strong ne $name} {
    $inst swapMaster $master
  }
}
set index 0
foreach iterm $gates {
  set gated_pins {}
  foreach sink [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend gated_pins $sink
    }
  }
  lappend branches [list gate $index $iterm [trunk_median $gated_pins]]
  incr index
}

# Hardened blocks: a branch each, to the block's clock pin. Their registers
# lie behind the block's own tree; clock_balance.tcl counts it in.
set index 0
foreach iterm $blocks {
  lappend branches [list block $index $iterm [trunk_centre $iterm]]
  incr index
}

# The hub sits at the mean of the branch centres. The clock port drives a
# root buffer beside it, the root buffer the hub buffer, and the hub buffer
# one branch buffer a branch, all at the hub, so that every branch is one
# point-to-point wire from the hub.
set sx 0
set sy 0
foreach branch $branches {
  lassign [lindex $branch 3] x y
  incr sx $x
  incr sy $y
}
set hx [expr {$sx / [llength $branches]}]
set hy [expr {$sy / [llength $branches]}]
utl::info FLW 955 "clock trunk: hub at ([expr {$hx / 1000.0}], [expr {$hy / 1000.0}])"

proc trunk_buffer {block master name input output x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc trunk_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set port_box [$port getBBox]
set core [$block getCoreArea]
set rx [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set ry [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
set trunk_net [trunk_net $block clk_trunk]
set hub_net [trunk_net $block clk_hub]
trunk_buffer $block $root_master clk_trunk_root $port_net $trunk_net $rx $ry
trunk_buffer $block $root_master clk_hub_buf $trunk_net $hub_net $hx $hy

set tap_nets {}
set taps {}
foreach branch $branches {
  lassign $branch kind index items centre
  if {$kind eq "tap"} {
    set net [trunk_net $block clk_tap_$index]
    set tap [trunk_buffer $block $tap_master clk_tap_buf_$index $hub_net $net $hx $hy]
    foreach iterm $items {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets clk_tap_$index
    lappend taps [list $tap $net $centre]
    utl::info FLW 953 "clock trunk: tap $index drives [llength $items] registers round ([expr {[lindex $centre 0] / 1000.0}], [expr {[lindex $centre 1] / 1000.0}])"
  } elseif {$kind eq "block"} {
    set net [trunk_net $block clk_block_$index]
    trunk_buffer $block $tap_master clk_block_buf_$index $hub_net $net $hx $hy
    $items disconnect
    $items connect $net
  } else {
    set net [trunk_net $block clk_gate_$index]
    trunk_buffer $block $tap_master clk_gate_buf_$index $hub_net $net $hx $hy
    $items disconnect
    $items connect $net
  }
}

# SRAM clock pins: a branch of their own from the hub, or the nearest tap.
set tap_mode [expr {[info exists ::env(CLOCK_TRUNK_SRAMS)] ? $::env(CLOCK_TRUNK_SRAMS) : "trunk"}]
if {$tap_mode eq "trunk" && [llength $macros] > 0} {
  # Each SRAM's clock pins (about 26 fF each) get a buffer of their own
  # beside the pins, on the left edge of the macro.
  set net [trunk_net $block clk_sram]
  trunk_buffer $block $tap_master clk_sram_buf $hub_net $net $hx $hy
  set by_macro [dict create]
  foreach iterm $macros {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set index 0
  dict for {name pins} $by_macro {
    set box [[lindex $pins 0] getBBox]
    set x [expr {max([$core xMin], [$box xMin] - 3000)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [trunk_net $block clk_sram_$index]
    trunk_buffer $block $root_master clk_sram_buf_$index $net $leaf $x $y
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr index
  }
  utl::info FLW 956 "clock trunk: $index SRAM clock buffers"
}
if {$tap_mode eq "tap"} {
  foreach iterm $macros {
    lassign [trunk_centre $iterm] mx my
    set best ""
    set best_distance 1e12
    foreach entry $taps {
      lassign $entry tap net centre
      lassign $centre x y
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
  }
}

# The tree builder builds the taps and the gates' branches.
set clk_nets $tap_nets
foreach iterm $gates {
  lappend clk_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set cts_args [list -sink_clustering_enable]
if {[info exists ::env(CTS_TRUNK_ARGS)]} {
  set cts_args [concat $cts_args $::env(CTS_TRUNK_ARGS)]
}
# OTHER CLOCK PORTS
# With -clk_nets the builder leaves every unlisted net alone, so the register
# port's clock gets its tree only when its net is named here.
foreach name {reg_clk} {
  set other [$block findBTerm $name]
  if {$other ne "NULL" && [$other getNet] ne "NULL"} {
    lappend clk_nets [[$other getNet] getName]
  }
}
lappend cts_args -clk_nets [join $clk_nets " "]
set ::env(CTS_ARGS) $cts_args
utl::info FLW 954 "clock trunk: CTS_ARGS $cts_args"
