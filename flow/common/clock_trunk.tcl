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

# OUTLYING REGISTERS
# Halving by count leaves a group's far registers where the placer pulled
# them: at the top, u_reg_core's counter_stage registers stood beside
# u_port_n, 130 um from their group's median, and the group's tree clocked
# them late (hold -25.4 ps in run 3). With CLOCK_TAP_RADIUS_UM set, the
# registers farther than that from their group's median leave it, and are
# halved again until every part lies within the radius of its own median;
# each part is a tap of its own, which clock_balance.tcl balances like the
# rest.
proc trunk_reach {items} {
  lassign [trunk_median $items] mx my
  set far 0
  foreach iterm $items {
    lassign [trunk_centre $iterm] x y
    set far [expr {max($far, abs($x - $mx) + abs($y - $my))}]
  }
  return $far
}
proc trunk_gather {items radius} {
  if {[llength $items] <= 1 || [trunk_reach $items] <= $radius} {
    return [list $items]
  }
  set parts {}
  foreach half [trunk_split $items 2] {
    lappend parts {*}[trunk_gather $half $radius]
  }
  return $parts
}
set tap_groups [trunk_split $flops $groups]
if {[info exists ::env(CLOCK_TAP_RADIUS_UM)]} {
  set radius [expr {round(1000 * $::env(CLOCK_TAP_RADIUS_UM))}]
  set kept {}
  set outliers {}
  foreach group $tap_groups {
    lassign [trunk_median $group] mx my
    set inner {}
    foreach iterm $group {
      lassign [trunk_centre $iterm] x y
      if {abs($x - $mx) + abs($y - $my) > $radius} {
        lappend outliers $iterm
      } else {
        lappend inner $iterm
      }
    }
    lappend kept $inner
  }
  if {[llength $outliers] > 0} {
    set parts [trunk_gather $outliers $radius]
    lappend kept {*}$parts
    utl::info FLW 949 "clock trunk: [llength $outliers] registers beyond [expr {$radius / 1000.0}] um of their group's median form [llength $parts] taps of their own"
  }
  set tap_groups $kept
}

# Groups and their centres: a tap group's median, a gate's registers' median.
set branches {}
set weights [dict create]
set index 0
foreach group $tap_groups {
  lappend branches [list tap $index $group [trunk_median $group]]
  dict set weights tap,$index [llength $group]
  incr index
}
# The gates drive a tree each: the RTL's ICGx1 took 48 ps at the slow
# corner, and an RVT ICGx4 134 ps with a tree root 50 um away at the top, so
# each is swapped for the LVT x4, the clock buffers' threshold voltage.
set gate_master [$db findMaster ICGx4_ASAP7_75t_$lvt_tag]
foreach iterm $gates {
  set inst [$iterm getInst]
  if {$gate_master ne "NULL" && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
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
  lappend branches [list gate $index [list $iterm] [trunk_median $gated_pins]]
  dict set weights gate,$index [llength $gated_pins]
  # A gate is weak, and the tree builder roots a gate's tree away from the
  # gate: at the top an ICGx4 then drove 100 um of wire (110 to 134 ps at the
  # slow corner, against 44 ps beside its tree's root), and the tree's leaves
  # another 100 um (158 ps of slew). CLOCK_GATE_BUFFER puts each gate at its
  # registers' median with a buffer beside it, and the tree is built below
  # the buffer, which the builder moves and roots like a tap's.
  if {[info exists ::env(CLOCK_GATE_BUFFER)] && $::env(CLOCK_GATE_BUFFER)} {
    set gate [$iterm getInst]
    lassign [trunk_median $gated_pins] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set gated_net [[$gate findITerm GCLK] getNet]
    set net [odb::dbNet_create $block "[$gated_net getName]_buffered"]
    $net setSigType CLOCK
    foreach sink $gated_pins {
      $sink disconnect
      $sink connect $net
    }
    set buffer [odb::dbInst_create $block $tap_master "[$gate getName]_buffer"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr index
}

# GATE SPLIT
# A gate whose registers spread far (the crossbar's output registers reach
# from the crossbar to the partitions' pins) gets a copy for each group of
# about CLOCK_GATE_SPLIT registers, placed among them, with the same enables.
# The tree is then built to the copies' clock pins, and each copy drives its
# group directly, so that a gated register sees one gate delay more than an
# ungated one and no long wire behind the gate.
set split_gates {}
if {[info exists ::env(CLOCK_GATE_SPLIT)]} {
  set split_branches {}
  foreach branch $branches {
    lassign $branch kind index items centre
    if {$kind ne "gate"} {
      lappend split_branches $branch
      continue
    }
    set inst [[lindex $items 0] getInst]
    set out_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$out_net getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks $sink
      }
    }
    set count [expr {max(1, int(round(double([llength $sinks]) / $::env(CLOCK_GATE_SPLIT))))}]
    set groups [trunk_split $sinks $count]
    set clock_pins {}
    set copy 0
    foreach group $groups {
      lassign [trunk_median $group] x y
      if {$copy == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$copy"]
        foreach pin {ENA SE CLK} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$out_net getName]_split_$copy"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend clock_pins [$gate findITerm CLK]
      incr copy
    }
    lappend split_gates $index
    lappend split_branches [list gate $index $clock_pins $centre]
    utl::info FLW 958 "clock trunk: gate [$inst getName] split in $count for [llength $sinks] registers"
  }
  set branches $split_branches
}

# Hardened blocks: a branch each, to the block's clock pin. Their registers
# lie behind the block's own tree; clock_balance.tcl counts it in.
set index 0
foreach iterm $blocks {
  lappend branches [list block $index $iterm [trunk_centre $iterm]]
  incr index
}

# The hub sits at the mean of the register branches' centres, each counted
# by its registers, so that the small taps of outlying registers do not pull
# it (unweighted, seven of them moved the top's hub 30 um). The clock port
# drives a root buffer beside it, the root buffer the hub buffer, and the
# hub buffer one branch buffer a branch, all at the hub, so that every branch
# is one point-to-point wire from the hub.
set sx 0
set sy 0
set count 0
foreach branch $branches {
  lassign $branch kind index
  if {$kind eq "block"} {
    continue
  }
  set weight [dict get $weights $kind,$index]
  lassign [lindex $branch 3] x y
  incr sx [expr {$weight * $x}]
  incr sy [expr {$weight * $y}]
  incr count $weight
}
set hx [expr {$sx / max($count, 1)}]
set hy [expr {$sy / max($count, 1)}]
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

# Repeaters at equal steps along a path of Manhattan legs; returns the net
# at the far end.
proc trunk_chain {block master name net points segments} {
  set legs {}
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    incr length $leg
  }
  for {set step 1} {$step < $segments} {incr step} {
    set distance [expr {$length * $step / $segments}]
    foreach leg $legs {
      lassign $leg from to span
      if {$distance <= $span} {
        set fraction [expr {$span > 0 ? double($distance) / $span : 0}]
        set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set distance [expr {$distance - $span}]
    }
    set next [trunk_net $block ${name}_$step]
    trunk_buffer $block $master ${name}_rep_$step $net $next $x $y
    set net $next
  }
  return $net
}

set port_box [$port getBBox]
set core [$block getCoreArea]
set rx [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set ry [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
set trunk_net [trunk_net $block clk_trunk]
set hub_net [trunk_net $block clk_hub]
trunk_buffer $block $root_master clk_trunk_root $port_net $trunk_net $rx $ry

# TOP: PARTITION BRANCHES AND THE REGISTER BRANCH
# A partition's registers sit below its own tree (root, hub and tap buffers
# above the builder's levels), and cell delay roughly halves from the slow
# corner to the fast while wire delay does not. Each partition therefore
# gets the same branch from a clock hub at the centre of the partitions'
# clock pins: CLOCK_SEGMENTS equal legs of repeaters over the path of the
# farthest pin, the nearer pins reached by a detour on the first leg. The top's
# registers hang on a fifth branch built the same way, a loop back to the
# clock hub, and below it a root and a hub buffer of the partition's kind
# above their taps, so that all five track from corner to corner.
set block_branches {}
foreach branch $branches {
  if {[lindex $branch 0] eq "block"} {
    lappend block_branches $branch
  }
}
if {[llength $block_branches] > 0 && [info exists ::env(CLOCK_SEGMENTS)]} {
  set segments $::env(CLOCK_SEGMENTS)
  # Each branch ends at an approach point CLOCK_APPROACH_UM outside the edge
  # that its pin lies on, and reaches it along that edge's normal last, so
  # that no leg runs inside a partition. In run 3 the east and west branches
  # ran level with the hub, 4 um above those partitions' bottom edges, and
  # the router took u_port_e's last leg round the partition: its pin was
  # clocked 30 ps after the others (runs/carnac_rtr_signoff.rst).
  set approach [expr {round(1000 * ([info exists ::env(CLOCK_APPROACH_UM)] ? $::env(CLOCK_APPROACH_UM) : 8))}]
  set pins {}
  set cx 0
  set cy 0
  foreach branch $block_branches {
    set iterm [lindex $branch 2]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [[$iterm getInst] getBBox]
    set edges [list \
      [list [expr {abs($py - [$outline yMin])}] 0 -1] \
      [list [expr {abs([$outline yMax] - $py)}] 0 1] \
      [list [expr {abs($px - [$outline xMin])}] -1 0] \
      [list [expr {abs([$outline xMax] - $px)}] 1 0]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] -> nx ny
    lappend pins [list $px $py [expr {$px + $nx * $approach}] [expr {$py + $ny * $approach}] $nx]
    incr cx $px
    incr cy $py
  }
  set cx [expr {$cx / [llength $pins]}]
  set cy [expr {$cy / [llength $pins]}]
  set reach 0
  foreach pin $pins {
    lassign $pin px py ax ay
    set reach [expr {max($reach, abs($ax - $cx) + abs($ay - $cy) + $approach)}]
  }
  utl::info FLW 957 [format "clock trunk: clock hub at (%.3f, %.3f), branch paths %.1f um in %d legs" \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {$reach / 1000.0}] $segments]

  set clock_hub_net [trunk_net $block clk_clock_hub]
  set root_far [trunk_chain $block $tap_master clk_trunk $trunk_net \
    [list [list $rx $ry] [list $cx $ry] [list $cx $cy]] $segments]
  trunk_buffer $block $root_master clk_clock_hub_buf $root_far $clock_hub_net $cx $cy

  foreach branch $block_branches pin $pins {
    lassign $branch kind index iterm
    lassign $pin px py ax ay nx
    # A pin on a bottom or top edge is reached across first and along the
    # edge's normal last; one on a side edge the other way round. The
    # shorter branches take a detour of equal legs away from their pin on
    # the first leg, so that all have the length of the longest.
    set detour [expr {($reach - abs($ax - $cx) - abs($ay - $cy) - $approach) / 2}]
    set net [trunk_net $block clk_block_$index]
    trunk_buffer $block $tap_master clk_block_buf_$index $clock_hub_net $net $cx $cy
    if {$nx == 0} {
      set away [expr {$cx - ($ax >= $cx ? 1 : -1) * $detour}]
      set path [list [list $cx $cy] [list $away $cy] [list $away $ay] [list $ax $ay] [list $px $py]]
    } else {
      set away [expr {$cy - ($ay >= $cy ? 1 : -1) * $detour}]
      set path [list [list $cx $cy] [list $cx $away] [list $ax $away] [list $ax $ay] [list $px $py]]
    }
    set far [trunk_chain $block $tap_master clk_block_$index $net $path $segments]
    $iterm disconnect
    $iterm connect $far
    utl::info FLW 959 [format "clock trunk: %s reached over (%.1f, %.1f), detour %.1f um" \
      [[$iterm getInst] getName] [expr {$ax / 1000.0}] [expr {$ay / 1000.0}] [expr {$detour / 1000.0}]]
  }

  set side [expr {$reach / 4}]
  set net [trunk_net $block clk_registers]
  trunk_buffer $block $tap_master clk_registers_buf $clock_hub_net $net $cx $cy
  set far [trunk_chain $block $tap_master clk_registers $net \
    [list [list $cx $cy] [list [expr {$cx + $side}] $cy] [list [expr {$cx + $side}] [expr {$cy + $side}]] \
       [list $cx [expr {$cy + $side}]] [list $cx $cy]] $segments]
  set root_net [trunk_net $block clk_registers_top]
  trunk_buffer $block $root_master clk_registers_root $far $root_net $cx $cy
  trunk_buffer $block $root_master clk_hub_buf $root_net $hub_net $hx $hy
  set branches [lsearch -all -inline -not -index 0 $branches block]
} else {
  trunk_buffer $block $root_master clk_hub_buf $trunk_net $hub_net $hx $hy
}

# BRANCH FEEDS
# The tree builder roots each branch beside its registers, so the hub's net
# ran to every branch unrepeated: at the top, 140 um to the local port's
# column. A long wire keeps its delay from the slow corner to the fast while
# cells halve, so a branch balanced with delay buffers at the slow corner ran
# 66 ps ahead of the far branch at the fast one, and hold repair on the local
# port's inputs met congestion at global route (run 4). With
# CLOCK_BRANCH_STEP_UM set, each branch buffer stands at its branch's centre
# and is fed from the hub by repeaters at most that far apart, so that every
# branch is repeated wire like the partitions' branches.
proc branch_feed {block master name hub_net hx hy centre} {
  lassign $centre cx cy
  if {![info exists ::env(CLOCK_BRANCH_STEP_UM)]} {
    return [list $hub_net $hx $hy]
  }
  set step [expr {round(1000 * $::env(CLOCK_BRANCH_STEP_UM))}]
  set length [expr {abs($cx - $hx) + abs($cy - $hy)}]
  set segments [expr {max(1, int(ceil(double($length) / $step)))}]
  set far [trunk_chain $block $master ${name}_feed $hub_net \
    [list [list $hx $hy] [list $cx $hy] [list $cx $cy]] $segments]
  return [list $far $cx $cy]
}

set tap_nets {}
set taps {}
foreach branch $branches {
  lassign $branch kind index items centre
  if {$kind eq "tap"} {
    set net [trunk_net $block clk_tap_$index]
    lassign [branch_feed $block $tap_master clk_tap_$index $hub_net $hx $hy $centre] feed bx by
    set tap [trunk_buffer $block $tap_master clk_tap_buf_$index $feed $net $bx $by]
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
    lassign [branch_feed $block $tap_master clk_gate_$index $hub_net $hx $hy $centre] feed bx by
    trunk_buffer $block $tap_master clk_gate_buf_$index $feed $net $bx $by
    foreach iterm $items {
      $iterm disconnect
      $iterm connect $net
    }
    if {$index in $split_gates} {
      lappend tap_nets clk_gate_$index
    }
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
set index 0
foreach iterm $gates {
  set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
  if {[info exists ::env(CLOCK_GATE_BUFFER)] && $::env(CLOCK_GATE_BUFFER)} {
    set gated_net [$block findNet "[$gated_net getName]_buffered"]
  }
  if {$index ni $split_gates} {
    lappend clk_nets [$gated_net getName]
  }
  incr index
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
