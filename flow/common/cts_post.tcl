# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net of the nearest tree buffer that
# drives flops and reaches the clock port through buffers alone, so the SRAM
# gets the flops' insertion and never a gated clock.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

proc ungated_leaf {buffer root_net} {
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL" && $net ne $root_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $root_net}]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match CLKBUF* $master] && ![string match BUF* $master]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated_leaf $inst $root_net]} {
    lappend leaves [list $inst $net]
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf buffer net
    set location [$buffer getLocation]
    set distance [expr {abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $root_name]
    utl::warn FLW 941 "no leaf net for [[$iterm getInst] getName], left on $root_name"
  } else {
    $iterm connect $best
  }
}
utl::info FLW 942 "[llength $::sram_clock_pins] SRAM clock pins hung on [llength $leaves] leaf nets"

# TIMING AFTER THE TREE
# Port budgets follow the tree once ::clock_tree_built is set, so the SDC is
# read again before repair. The stock repair in the CTS step is skipped.
set ::clock_tree_built 1
read_sdc $::env(CARNAC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $::env(CARNAC_ROOT)/flow/common/clock_balance.tcl
  # The registers' mean arrival moved: the port budgets follow it.
  read_sdc $::env(CARNAC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
# Hold delay cells: the platform's *xp* pattern bars them, and plain
# buffers took about four cells for each port input (runs/mesh_port_cts.rst).
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
repair_timing_helper -max_buffer_percent 40

# A failed legalization leaves no database, so it is saved for the picture
# and the cells' places before the error goes on.
if {[catch {detailed_placement} message]} {
  write_db $::env(RESULTS_DIR)/4_1_cts_unplaced.odb
  error $message
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
