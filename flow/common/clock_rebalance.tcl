# CLOCK BRANCHES ON GLOBAL ROUTES
# The tree step balances the partitions' branches on placement estimates. The
# legs of u_port_e and u_port_w end in the corridors under their crossbar
# pins, where global routing detours them (top run 5: 93 and 97 um of guides
# on 48 um legs), and routed they arrived 30 to 40 ps after u_port_n's. This
# step, between the tree and global routing, routes the design once, and each
# partition branch gives up or takes delay buffers in front of its branch
# buffer by the count that best closes the five means together. It runs in a
# session of its own: as a hook of the global route step, the estimator's
# state after its edits stopped repair_design there (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source [file join $::env(CARNAC_ROOT) flow common clock_procs.tcl]
set ::balance_block [ord::get_db_block]
set ::balance_corner slow
set block $::balance_block
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_rebalance.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# BRANCHES
set registers_buf [$block findInst clk_registers_buf]
if {$registers_buf eq "NULL"} {
  utl::error FLW 980 "clock rebalance: no clk_registers_buf"
}
set reference [balance_sinks [[$registers_buf findITerm Y] getNet]]
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_block_buf_[0-9]+$} [$inst getName]]} {
    lappend branches $inst
  }
}
if {[llength $branches] == 0} {
  utl::error FLW 981 "clock rebalance: no partition branch"
}

proc rebalance_gaps {reference branch} {
  set pins [block_pins [[$branch findITerm Y] getNet]]
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[balance_mean $reference $corner] - [block_branch_mean $pins $corner]}]
  }
  return $gaps
}

# Delay buffers in front of a branch buffer, nearest first.
proc delay_chain {branch} {
  set chain {}
  set net [[$branch findITerm A] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_delay_buf_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# One delay buffer's own delay at a corner, from the first of a chain.
proc stage_delay {inst corner} {
  return [expr {[balance_arrival [get_pins [$inst getName]/Y] $corner] - [balance_arrival [get_pins [$inst getName]/A] $corner]}]
}

# STEP SIZES
# A BUFx4f delay buffer gives about 20 ps at the slow corner and 11 at the
# fast, a BUFx2 about half that. Each is read on the global routes by
# putting one in front of the first branch buffer for a moment (with the
# blocks' insertion read at their pins' slew a branch may have no delay
# buffer of its own to measure).
sta::find_timing
set fine_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set first [lindex $branches 0]
proc probe_step {block first master} {
  global_route -start_incremental
  set input [$first findITerm A]
  set upstream [$input getNet]
  set probe_net [odb::dbNet_create $block clk_rebalance_probe]
  $probe_net setSigType CLOCK
  set probe [odb::dbInst_create $block $master clk_rebalance_probe_buf]
  lassign [$first getLocation] x y
  $probe setLocation $x $y
  $probe setPlacementStatus PLACED
  $input disconnect
  [$probe findITerm A] connect $upstream
  [$probe findITerm Y] connect $probe_net
  $input connect $probe_net
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::find_timing
  set delays {}
  foreach corner {slow fast} {
    lappend delays [stage_delay $probe $corner]
  }
  global_route -start_incremental
  $input disconnect
  odb::dbInst_destroy $probe
  odb::dbNet_destroy $probe_net
  $input connect $upstream
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::find_timing
  return $delays
}
lassign [probe_step $block $first $delay_master] step(slow) step(fast)
lassign [probe_step $block $first $fine_master] fine(slow) fine(fast)
utl::info FLW 986 [format "clock rebalance: steps of %.1f and %.1f ps (BUFx4f), %.1f and %.1f ps (BUFx2) at the slow and fast corners" \
  $step(slow) $step(fast) $fine(slow) $fine(fast)]

# CHOICE
# Each branch may give up some of its delay buffers or take up to eight
# more, within two of the count that its own gaps ask for, and a BUFx2. The
# choice for all four together is the one whose five means (the
# four partitions' and the top's register branch) spread least at the worse
# of the two corners.
set options {}
foreach branch $branches {
  lassign [rebalance_gaps $reference $branch] slow fast
  set length [llength [delay_chain $branch]]
  utl::info FLW 983 [format "clock rebalance: %s gaps %.1f ps (slow) and %.1f ps (fast) on global routes, %d delay buffers" \
    [$branch getName] $slow $fast $length]
  set choices {}
  set middle [expr {round(($slow / $step(slow) + $fast / $step(fast)) / 2)}]
  for {set count [expr {max(-$length, $middle - 2)}]} {$count <= min(8, $middle + 2)} {incr count} {
    foreach half {0 1} {
      if {$count < 0 && $half} continue
      lappend choices [list $count $half [expr {$slow - $count * $step(slow) - $half * $fine(slow)}] \
        [expr {$fast - $count * $step(fast) - $half * $fine(fast)}]]
    }
  }
  lappend options $choices
}
proc rebalance_search {options index low_slow high_slow low_fast high_fast picked} {
  upvar best best best_spread best_spread
  if {$index == [llength $options]} {
    set spread [expr {max($high_slow - $low_slow, $high_fast - $low_fast)}]
    if {$spread < $best_spread} {
      set best_spread $spread
      set best $picked
    }
    return
  }
  foreach choice [lindex $options $index] {
    lassign $choice count half slow fast
    set next_low_slow [expr {min($low_slow, $slow)}]
    set next_high_slow [expr {max($high_slow, $slow)}]
    set next_low_fast [expr {min($low_fast, $fast)}]
    set next_high_fast [expr {max($high_fast, $fast)}]
    if {max($next_high_slow - $next_low_slow, $next_high_fast - $next_low_fast) >= $best_spread} continue
    rebalance_search $options [expr {$index + 1}] $next_low_slow $next_high_slow $next_low_fast $next_high_fast \
      [concat $picked [list $choice]]
  }
}
# The register branch may take up to four delay buffers in front of
# clk_registers_buf, which moves every gap up by that many steps, for when
# the blocks (read at their pins' slew) are later than the top's registers.
set best {}
set best_spread 1e9
set best_registers 0
for {set registers 0} {$registers <= 4} {incr registers} {
  set shifted {}
  foreach choices $options {
    set list {}
    foreach choice $choices {
      lassign $choice count half slow fast
      lappend list [list $count $half [expr {$slow + $registers * $step(slow)}] [expr {$fast + $registers * $step(fast)}]]
    }
    lappend shifted $list
  }
  set before $best_spread
  rebalance_search $shifted 0 0.0 0.0 0.0 0.0 {}
  if {$best_spread < $before} {
    set best_registers $registers
  }
}
utl::info FLW 992 "clock rebalance: clk_registers_buf takes $best_registers delay buffers"
set changes [list $registers_buf $best_registers 0]
foreach branch $branches choice $best {
  lassign $choice count half slow fast
  utl::info FLW 987 [format "clock rebalance: %s change %+d and %d BUFx2, gaps %.1f ps (slow) and %.1f ps (fast) expected" \
    [$branch getName] $count $half $slow $fast]
  lappend changes $branch $count $half
}
utl::info FLW 988 [format "clock rebalance: spread of the five means %.1f ps expected" $best_spread]

global_route -start_incremental
set added 0
set removed 0
foreach {branch count half} $changes {
  for {set i 0} {$i < $count + $half} {incr i} {
    set input [$branch findITerm A]
    set upstream [$input getNet]
    set net [odb::dbNet_create $block "clk_rebalance_$added"]
    $net setSigType CLOCK
    set master [expr {$i < max($count, 0) ? $delay_master : $fine_master}]
    set delay [odb::dbInst_create $block $master "clk_rebalance_buf_$added"]
    lassign [$branch getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $input connect $net
    incr added
  }
  for {set i 0} {$i < -$count} {incr i} {
    set delay [lindex [delay_chain $branch] 0]
    set below [[$delay findITerm Y] getNet]
    set upstream [[$delay findITerm A] getNet]
    set sinks {}
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $below
    foreach iterm $sinks {
      $iterm connect $upstream
    }
    incr removed
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_rebalance_post.rpt
estimate_parasitics -global_routing
sta::find_timing
foreach branch $branches {
  lassign [rebalance_gaps $reference $branch] slow fast
  utl::info FLW 984 [format "clock rebalance: %s gaps %.1f ps (slow) and %.1f ps (fast) after" [$branch getName] $slow $fast]
}
utl::info FLW 985 "clock rebalance: $added delay buffers added, $removed removed"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
