# CLOCK BRANCH BALANCE
# Run after the tree is built on the trunk of clock_trunk.tcl, with the SDC
# read and clocks propagated. Each branch below the hub (the tap nets and the
# gates' trees) is built alone, so their mean arrivals at the registers
# differ. The earliest branches get delay buffers between the hub and their
# branch buffer, one at a time, until each branch's mean arrival at the
# corner CLOCK_BALANCE_CORNER (fast unless set) is within CLOCK_BALANCE_PS of
# the latest's. At the top the partitions' branches and the branch of the
# top's registers are then balanced the same way.
#
# The SRAM clock buffers then move from the hub's SRAM branch to the net
# above the leaves of the nearest ungated tap, so that an SRAM is clocked
# about with the registers: the read address comes from the sa_grant ports,
# whose budget counts from the registers' mean arrival.
set block [ord::get_db_block]
set db [ord::get_db]
set tolerance [expr {[info exists ::env(CLOCK_BALANCE_PS)] ? $::env(CLOCK_BALANCE_PS) : 8}]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set ::balance_block $block
set ::balance_delay_master $delay_master
set ::balance_tolerance $tolerance
set ::balance_corner [expr {[info exists ::env(CLOCK_BALANCE_CORNER)] ? $::env(CLOCK_BALANCE_CORNER) : "fast"}]
source [file join [file dirname [info script]] clock_procs.tcl]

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

# Delay buffers go in front of each branch buffer that is still early, as
# many whole CLOCK_BALANCE_STEP_PS as its gap holds. Rounding up let a
# branch overtake the latest, and the latest mean then climbed round after
# round (369 ps where 325 had served, with 246 delay buffers).
proc balance_branches {label branches} {
  upvar added added
  set block $::balance_block
  set delay_master $::balance_delay_master
  set tolerance $::balance_tolerance
  set step [expr {[info exists ::env(CLOCK_BALANCE_STEP_PS)] ? $::env(CLOCK_BALANCE_STEP_PS) : 2 * $tolerance}]
  for {set round 0} {$round < 40} {incr round} {
    set means {}
    foreach branch $branches {
      lappend means [expr {[balance_mean [lindex $branch 1]] + [lindex $branch 2]}]
    }
    set latest [tcl::mathfunc::max {*}$means]
    if {$round == 0} {
      utl::info FLW 968 [format "clock balance: %s branch means %.1f to %.1f ps (%s) before" \
        $label [tcl::mathfunc::min {*}$means] $latest $::balance_corner]
      foreach branch $branches mean $means {
        utl::info FLW 970 [format "clock balance: %s %.1f ps before" [[lindex $branch 0] getName] $mean]
      }
    }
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
    utl::info FLW 961 [format "clock balance: %s mean arrival %.1f ps (%s), %d sinks" \
      [[lindex $branch 0] getName] $mean $::balance_corner [llength [lindex $branch 1]]]
  }
  utl::info FLW 962 "clock balance: $label: $added delay buffers so far, latest branch mean [format %.1f $latest] ps"
}

# The partitions against the register branch at both corners. A delay
# buffer adds about 17 ps at the slow corner and 10 ps at the fast, while the
# register branch's lead shrinks less than that from slow to fast, so each
# partition branch takes buffers one at a time for as long as the larger of
# its two gaps keeps falling.
proc corner_gaps {reference branch} {
  set gaps {}
  foreach corner {slow fast} {
    set lead [balance_mean [lindex $reference 1] $corner]
    set mean [block_branch_mean [lindex $branch 1] $corner]
    lappend gaps [expr {$lead - $mean}]
  }
  return $gaps
}

proc two_corner_balance {branches} {
  upvar added added
  set block $::balance_block
  set reference [lindex $branches 0]
  # A buffer of about half the delay serves for the last step.
  set fine [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  # With the blocks' insertion read at their pins' slew, a block branch can
  # end up later than the register branch. The register branch then takes
  # delay buffers first, one at a time for as long as the latest block's
  # lateness (the most negative gap at either corner) keeps falling.
  set reference_inst [lindex $reference 0]
  set worst 0
  foreach branch [lrange $branches 1 end] {
    foreach gap [corner_gaps $reference $branch] {
      set worst [expr {min($worst, $gap)}]
    }
  }
  set master $::balance_delay_master
  while {$worst < 0} {
    set input [$reference_inst findITerm A]
    set upstream [$input getNet]
    set net [odb::dbNet_create $block "clk_delay_$added"]
    $net setSigType CLOCK
    set delay [odb::dbInst_create $block $master "clk_delay_buf_$added"]
    lassign [$reference_inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $input connect $net
    estimate_parasitics -placement
    set next 0
    foreach branch [lrange $branches 1 end] {
      foreach gap [corner_gaps $reference $branch] {
        set next [expr {min($next, $gap)}]
      }
    }
    if {abs($next) >= abs($worst)} {
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      $input connect $upstream
      estimate_parasitics -placement
      if {$master eq $fine || $fine eq "NULL"} {
        break
      }
      set master $fine
      continue
    }
    incr added
    set worst $next
  }
  utl::info FLW 973 [format "clock balance: %s latest block lateness %.1f ps with %d delay buffers so far" \
    [$reference_inst getName] $worst $added]
  foreach branch [lrange $branches 1 end] {
    set inst [lindex $branch 0]
    lassign [corner_gaps $reference $branch] slow fast
    utl::info FLW 971 [format "clock balance: %s gaps %.1f ps (slow) and %.1f ps (fast) before" [$inst getName] $slow $fast]
    set master $::balance_delay_master
    while {$slow > 0 || $fast > 0} {
      set worst [expr {max(abs($slow), abs($fast))}]
      set input [$inst findITerm A]
      set upstream [$input getNet]
      set net [odb::dbNet_create $block "clk_delay_$added"]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $master "clk_delay_buf_$added"]
      lassign [$inst getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $net
      $input connect $net
      estimate_parasitics -placement
      lassign [corner_gaps $reference $branch] next_slow next_fast
      if {max(abs($next_slow), abs($next_fast)) >= $worst} {
        $input disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        $input connect $upstream
        estimate_parasitics -placement
        if {$master eq $fine || $fine eq "NULL"} {
          break
        }
        set master $fine
        continue
      }
      incr added
      set slow $next_slow
      set fast $next_fast
    }
    utl::info FLW 972 [format "clock balance: %s gaps %.1f ps (slow) and %.1f ps (fast)" [$inst getName] $slow $fast]
  }
}

# REGISTER BRANCHES
set added 0
set branches {}
set outer {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(tap|gate)_buf_[0-9]+$} $name]} {
    lappend branches [list $inst [balance_sinks [[$inst findITerm Y] getNet]] 0]
  } elseif {[regexp {^clk_block_buf_[0-9]+$} $name]} {
    lappend outer [list $inst [block_pins [[$inst findITerm Y] getNet]] block]
  }
}
balance_branches registers $branches

# PARTITIONS AGAINST THE TOP'S REGISTERS
# The register branch counts every register below it; a block branch the
# arrival at the block's pin, which the chain's repeaters reach, plus the
# block's own tree.
set registers_buf [$block findInst clk_registers_buf]
if {[llength $outer] > 0 && $registers_buf ne "NULL"} {
  set top_level [list [list $registers_buf [balance_sinks [[$registers_buf findITerm Y] getNet]] 0]]
  foreach branch $outer {
    lassign $branch inst pins
    lappend top_level [list $inst $pins block]
  }
  two_corner_balance $top_level
  foreach corner {slow fast} {
    set line {}
    foreach branch $top_level {
      if {[lindex $branch 2] eq "block"} {
        set mean [block_branch_mean [lindex $branch 1] $corner]
        set slew [balance_pin_slew [get_pins [lindex $branch 1 0]] $corner]
        lappend line [format "%s %.1f (pin slew %.1f)" [[lindex $branch 0] getName] $mean $slew]
      } else {
        lappend line [format "%s %.1f" [[lindex $branch 0] getName] [balance_mean [lindex $branch 1] $corner]]
      }
    }
    utl::info FLW 969 "clock balance: register means at $corner: [join $line {, }]"
  }
}

# REGISTER PORT CLOCK AGAINST THE TOP'S REGISTERS
# In shift, clk and reg_clk are one clock (integration notes, Test mode and
# scan), and hold is timed between them. Built alone, reg_clk's tree reached
# its registers in about 44 ps at the fast corner against about 440 ps of clk
# at the top's registers (top run 13), so every path from a reg_clk register
# into a clk register (the register port crossings and the chains' one clock
# change) took about 400 ps of hold buffers: eight HB4 cells on
# u_reg_core.address_q[4]. At the slow corner those cells took most of the
# crossings' one-cycle bound (+57.0 ps left on tbl_wdata[17]), and after
# routing that path missed shift hold by 1.4 ps. Delay buffers therefore go
# between the reg_clk port and its tree: as many as the gaps clearly hold at
# once, then one at a time (a BUFx2 for the last step) while the larger of
# the slow and fast gaps keeps falling, and one out again while the reg_clk
# registers stand later than the top's at both corners and that helps. The
# crossings' functional bound ignores clock latency, and the register port's
# budgets count from reg_clk's mean arrival, so neither moves.
proc reg_clk_gaps {clk_sinks reg_sinks} {
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[balance_mean $clk_sinks $corner clk] - [balance_mean $reg_sinks $corner reg_clk]}]
  }
  return $gaps
}

# Worst hold over the paths from the scan inputs into those registers, in ps.
proc reg_clk_scan_hold {pins} {
  set worst 1e9
  if {[llength $pins] == 0} {
    return $worst
  }
  sta::find_timing
  foreach path [find_timing_paths -path_delay min -from [get_ports scan_in*] -to $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# One delay buffer between the chain's last net and the tree's root.
proc reg_clk_delay_add {master} {
  set block $::balance_block
  set tail $::reg_clk_tail
  set loads {}
  foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set index [llength $::reg_clk_chain]
  set net [odb::dbNet_create $block "reg_clk_delay_$index"]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $master "reg_clk_delay_buf_$index"]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $tail
  [$delay findITerm Y] connect $net
  lappend ::reg_clk_chain [list $delay $tail]
  set ::reg_clk_tail $net
}

# The chain's last delay buffer out again.
proc reg_clk_delay_remove {} {
  lassign [lindex $::reg_clk_chain end] delay upstream
  set net $::reg_clk_tail
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $delay} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $delay
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbNet_destroy $net
  set ::reg_clk_chain [lrange $::reg_clk_chain 0 end-1]
  set ::reg_clk_tail $upstream
}

set reg_port [$block findBTerm reg_clk]
if {$reg_port ne "NULL" && [$reg_port getNet] ne "NULL" && $registers_buf ne "NULL"} {
  set ::reg_clk_tail [$reg_port getNet]
  set ::reg_clk_chain {}
  set reg_sinks [balance_sinks $::reg_clk_tail]
  set clk_sinks [balance_sinks [[$registers_buf findITerm Y] getNet]]
  if {[llength $reg_sinks] == 0 || [llength $clk_sinks] == 0} {
    utl::error FLW 976 "clock balance: [llength $reg_sinks] reg_clk and [llength $clk_sinks] clk registers found"
  }
  lassign [reg_clk_gaps $clk_sinks $reg_sinks] slow fast
  utl::info FLW 977 [format "clock balance: reg_clk registers %.1f ps (slow) and %.1f ps (fast) ahead of the top's registers before, %d registers" \
    $slow $fast [llength $reg_sinks]]
  # A BUFx4f delay buffer adds about 17 ps at the slow corner and 10 ps at
  # the fast (see above); four fifths of the smaller count go in at once.
  set bulk [expr {int(0.8 * min($slow / 17.0, $fast / 10.0))}]
  for {set i 0} {$i < $bulk} {incr i} {
    reg_clk_delay_add $::balance_delay_master
  }
  estimate_parasitics -placement
  lassign [reg_clk_gaps $clk_sinks $reg_sinks] slow fast
  set fine [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set master $::balance_delay_master
  for {set step 0} {$step < 100} {incr step} {
    set worst [expr {max(abs($slow), abs($fast))}]
    if {$slow > 0 || $fast > 0} {
      reg_clk_delay_add $master
      set undo reg_clk_delay_remove
    } elseif {[llength $::reg_clk_chain] > 0} {
      set removed [[lindex $::reg_clk_chain end 0] getMaster]
      reg_clk_delay_remove
      set undo [list reg_clk_delay_add $removed]
    } else {
      break
    }
    estimate_parasitics -placement
    lassign [reg_clk_gaps $clk_sinks $reg_sinks] next_slow next_fast
    if {max(abs($next_slow), abs($next_fast)) < $worst} {
      set slow $next_slow
      set fast $next_fast
      continue
    }
    {*}$undo
    estimate_parasitics -placement
    if {$master eq $fine || $fine eq "NULL" || !($slow > 0 || $fast > 0)} {
      break
    }
    set master $fine
  }

  # A chain that opens with reg_clk registers takes its scan input's hold
  # from the top's registers (the port budget's reference), while the
  # functional mode bounds the same path by one core cycle from that
  # reference. Balanced at both corners, the scan input into
  # u_reg_fe.core_write_data[5] missed hold by 48.0 ps at the slow corner
  # with 69 ps of setup left, and the hold repair added nothing there
  # (RSZ-0064, top run 14's first tree). Delay buffers therefore come out
  # again until those paths keep CLOCK_SCAN_HOLD_PS at both corners, and the
  # register port crossings, with a core cycle of setup to spare, take the
  # hold cells instead.
  set floor [expr {[info exists ::env(CLOCK_SCAN_HOLD_PS)] ? $::env(CLOCK_SCAN_HOLD_PS) : 25}]
  set scan_pins {}
  foreach pin $reg_sinks {
    set si [get_pins -quiet "[file dirname $pin]/SI"]
    if {[llength $si]} {
      lappend scan_pins {*}$si
    }
  }
  set hold [reg_clk_scan_hold $scan_pins]
  utl::info FLW 993 [format "clock balance: scan inputs into reg_clk registers keep %.1f ps of hold" $hold]
  while {$hold < $floor && [llength $::reg_clk_chain] > 0} {
    reg_clk_delay_remove
    estimate_parasitics -placement
    set hold [reg_clk_scan_hold $scan_pins]
  }
  if {$hold < $floor} {
    utl::warn FLW 994 [format "clock balance: scan inputs into reg_clk registers keep %.1f ps of hold with no delay buffer" $hold]
  }

  lassign [reg_clk_gaps $clk_sinks $reg_sinks] slow fast
  utl::info FLW 978 [format "clock balance: reg_clk registers %.1f ps (slow) and %.1f ps (fast) ahead of the top's registers with %d delay buffers" \
    $slow $fast [llength $::reg_clk_chain]]
}
