# CLOCK BRANCH BALANCE
# Run after the tree is built on the trunk of clock_trunk.tcl, with the SDC
# read and clocks propagated. Each branch below the hub (the tap nets and the
# gates' trees) is built alone, so their mean arrivals at the registers
# differ. The earliest branches get delay buffers between the hub and their
# branch buffer, one at a time, until each branch's mean arrival at the fast
# corner is within CLOCK_BALANCE_PS of the latest's.
#
# The SRAM clock buffers then move from the hub's SRAM branch to the net
# above the leaves of the nearest ungated tap, so that an SRAM is clocked
# about with the registers: the read address comes from the sa_grant ports,
# whose budget counts from the registers' mean arrival.
set block [ord::get_db_block]
set db [ord::get_db]
set tolerance [expr {[info exists ::env(CLOCK_BALANCE_PS)] ? $::env(CLOCK_BALANCE_PS) : 8}]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]

# Latest arrival of a rising clock at a pin, in ps, at one corner.
proc balance_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set result ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $corner ^max clk ^*" [$path tag]]} {
      set result [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $result
}

# Register clock pins below a net, through buffers and gates.
proc balance_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match *BUF* $master] || [string match ICG* $master]} {
      set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {[$out getNet] ne "NULL"} {
        lappend pins {*}[balance_sinks [$out getNet]]
      }
    }
  }
  return $pins
}

proc balance_mean {names} {
  # Arrivals are read from the timer's paths: bring them up to date.
  sta::find_timing
  set sum 0.0
  set count 0
  foreach name $names {
    set arrival [balance_arrival [get_pins $name] fast]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0}]
}

# Long trunk branches (the top's run 150 um and more to a partition's clock
# pin) get repeaters first, where CLOCK_TRUNK_REPAIR_NETS is set.
if {[info exists ::env(CLOCK_TRUNK_REPAIR_NETS)] && $::env(CLOCK_TRUNK_REPAIR_NETS)} {
  repair_clock_nets
  estimate_parasitics -placement
}

# SRAM clock buffers onto the net above the nearest ungated leaves.
# CLOCK_SRAM_LEVELS = 2 takes the net one buffer further up, for an SRAM
# clock about one buffer ahead of the registers.
set levels [expr {[info exists ::env(CLOCK_SRAM_LEVELS)] ? $::env(CLOCK_SRAM_LEVELS) : 1}]
set feeders {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_clk_tap_[0-9]+$} [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
          set net [[[$iterm getInst] findITerm A] getNet]
          break
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict set feeders [$net getName] [list $net $x $y]
      }
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_sram_buf_[0-9]+$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] sx sy
  set best ""
  set best_distance 1e12
  dict for {name entry} $feeders {
    lassign $entry net x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $best
    incr moved
  }
}
# The long-wire repair may have put repeaters on the hub's net. Once the SRAM
# buffers have moved they drive nothing, and would be left with a floating
# input when the hub goes, so they go first.
proc drop_idle_repeaters {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [$output getNet]
    incr count [drop_idle_repeaters $below]
    if {[llength [$below getITerms]] == 1 && [llength [$below getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr count
    }
  }
  return $count
}
set sram_hub [$block findInst clk_sram_buf]
if {$moved > 0 && $sram_hub ne "NULL"} {
  set net [[$sram_hub findITerm Y] getNet]
  set dropped [drop_idle_repeaters $net]
  set remaining {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend remaining [[$iterm getInst] getName]
    }
  }
  if {[llength $remaining] > 0} {
    utl::error FLW 966 "clock balance: the SRAM hub still drives $remaining"
  }
  odb::dbInst_destroy $sram_hub
  odb::dbNet_destroy $net
  utl::info FLW 967 "clock balance: SRAM hub removed with $dropped idle repeaters"
}
estimate_parasitics -placement
utl::info FLW 963 "clock balance: $moved SRAM clock buffers moved above the leaves of the nearest tap"

set hub_net [$block findNet clk_hub]
if {$hub_net eq "NULL"} {
  utl::error FLW 960 "clock balance: no clk_hub net (CLOCK_TRUNK off?)"
}
# A hardened block's branch counts its clock pin's arrival plus the block's
# mean tree delay, the mid-point of the min and max clock tree paths of its
# fast-corner view (CLOCK_BLOCK_LIB).
proc balance_block_insertion {} {
  if {![info exists ::env(CLOCK_BLOCK_LIB)]} {
    utl::error FLW 964 "clock balance: a block branch needs CLOCK_BLOCK_LIB"
  }
  set file [open $::env(CLOCK_BLOCK_LIB)]
  set text [read $file]
  close $file
  set scale 1000.0
  if {[regexp {time_unit\s*:\s*"1ps"} $text]} {
    set scale 1.0
  }
  set start [string first {pin("clk")} $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      utl::error FLW 965 "clock balance: no $kind on clk in $::env(CLOCK_BLOCK_LIB)"
    }
    lappend values [expr {$value * $scale}]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(tap|gate)_buf_[0-9]+$} $name]} {
    lappend branches [list $inst [balance_sinks [[$inst findITerm Y] getNet]] 0]
  } elseif {[regexp {^clk_block_buf_[0-9]+$} $name]} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    lappend branches [list $inst $pins [balance_block_insertion]]
  }
}
set added 0
for {set round 0} {$round < 40} {incr round} {
  set means {}
  foreach branch $branches {
    lappend means [expr {[balance_mean [lindex $branch 1]] + [lindex $branch 2]}]
  }
  set latest [tcl::mathfunc::max {*}$means]
  if {$round == 0} {
    utl::info FLW 968 [format "clock balance: branch means %.1f to %.1f ps before" [tcl::mathfunc::min {*}$means] $latest]
  }
  # Delay buffers go in front of each branch buffer that is still early, as
  # many whole CLOCK_BALANCE_STEP_PS as its gap holds. Rounding up let a
  # branch overtake the latest, and the latest mean then climbed round after
  # round (369 ps where 325 had served, with 246 delay buffers).
  set step [expr {[info exists ::env(CLOCK_BALANCE_STEP_PS)] ? $::env(CLOCK_BALANCE_STEP_PS) : 2 * $tolerance}]
  set early 0
  foreach branch $branches mean $means {
    set gap [expr {$latest - $mean}]
    set count [expr {int($gap / $step)}]
    if {$gap <= $tolerance || $count < 1} {
      continue
    }
    incr early
    set inst [lindex $branch 0]
    for {set i 0} {$i < $count} {incr i} {
      set input [$inst findITerm A]
      set upstream [$input getNet]
      set net [odb::dbNet_create $block "clk_delay_$added"]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $delay_master "clk_delay_buf_$added"]
      lassign [$inst getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $net
      $input connect $net
      incr added
    }
  }
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach branch $branches mean $means {
  utl::info FLW 961 [format "clock balance: %s mean arrival %.1f ps (fast), %d sinks" [[lindex $branch 0] getName] $mean [llength [lindex $branch 1]]]
}
utl::info FLW 962 "clock balance: $added delay buffers, latest branch mean [format %.1f $latest] ps"
