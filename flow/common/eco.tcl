source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]
set results $::env(RESULTS_DIR)

proc log_figure {name args} {
  puts "ECO $name [join $args]"
}

# DESIGN AND CONSTRAINTS
# The SDC is read afresh rather than the stage copy, so that the port budgets
# follow the routed tree and CLK_PERIOD_PS takes effect, as in cts_post.tcl.
# Only one SDC may be read: its port delays carry reference pins, which
# OpenSTA can't replace.
#
# The SDC's at_mean_arrival picks as each port budget's reference the
# register clock pin nearest the mean arrival as timed when the SDC is read.
# Read before the routed parasitics, it picked another pin than sign-off
# did on route 13 (u_input.in_data_q[0] at 271.9 ps against
# u_input.decode_data[92] at 278.4 ps, slow corner), and the stage read
# scan_in[3]'s path at 1,250 ps 6.5 ps better than sign-off. The parasitics
# are therefore extracted and read first, the SDC after them, and the SPEF
# read again, since a load set after it is timed wrongly until then.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ECO_START and ECO_RESULT name the databases of an ECO revision's round
# (flow/eco_revision.mk); the base flow's hold ECO uses the defaults.
set eco_start [expr {[env_var_exists_and_non_empty ECO_START] ? $::env(ECO_START) : "$results/5_2_route_pre_eco.odb"}]
set eco_result [expr {[env_var_exists_and_non_empty ECO_RESULT] ? $::env(ECO_RESULT) : "$results/5_2_route_eco.odb"}]
read_db $eco_start
set block [ord::get_db_block]
source [expr {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE] ? $::env(LAYER_PARASITICS_FILE) : $::env(SET_RC_TCL)}]

# ROUTED PARASITICS
# The kit's OpenRCX rules hold one process corner, so the same SPEF is read
# into every timing corner. RCX leaves a .totCap file in the working
# directory, which is the ORFS tree here.
define_process_corner -ext_model_index 0 X

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  read_routed $spef
}

proc read_routed {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set start_spef [file rootname $eco_result]_start.spef
extract_routed $start_spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CARNAC_SDC)] ? $::env(CARNAC_SDC) : $::env(SDC_FILE)}]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
read_routed $start_spef
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    log_figure "reference_pin" $key
  }
}

proc count_violators {args} {
  tee -quiet -variable text "report_check_types -violators $args"
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc report_figures {when} {
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      log_figure "$when ${check}_wns_ps" $corner [format %.1f [sta::worst_slack -corner $corner -$side]]
      log_figure "$when ${check}_tns_ps" $corner [format %.1f [sta::total_negative_slack -corner $corner -$side]]
      log_figure "$when ${check}_violators" $corner [count_violators -${side}_delay -scenes $corner -format end]
    }
  }
  foreach check {max_slew max_capacitance max_fanout} {
    log_figure "$when ${check}_violators" [count_violators -$check]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format end
}

# A net's signature changes when a pin joins or leaves it, or when a cell on
# it is resized or moved. Power and ground nets are left out.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

report_figures before

# REPAIR
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source_step_tcl PRE GLOBAL_ROUTE
set signatures [net_signatures $block]
set masters [cell_masters $block]
set places [cell_places $block]
# ECO_GLOBAL_ROUTE = incremental (the default) gives only the changed nets
# new guides. On the routed database the resizer then builds a net's
# buffered tree from its global route, and stopped on a routed net whose
# route missed a pin (RSZ-0074, mesh_port's first round), so a round that
# buffers runs with ECO_GLOBAL_ROUTE = full: the repairs work on Steiner
# trees, and global routing then runs afresh over the whole design, which
# every wire follows (ECO_REROUTE_ALL must be 1).
# ECO_VT_ONLY = 1 is a round that may only swap a cell for another
# threshold voltage of the same layout (VT swap), which leaves every pin
# where it was; this is checked after the repairs, and no cell moves. The
# swaps are then applied to the start database in a session of their own,
# which keeps every wire, and nothing is routed again.
set route_none [expr {[env_var_exists_and_non_empty ECO_VT_ONLY] && $::env(ECO_VT_ONLY)}]
set incremental [expr {![env_var_exists_and_non_empty ECO_GLOBAL_ROUTE] || $::env(ECO_GLOBAL_ROUTE) eq "incremental"}]
if {!$incremental && !([env_var_exists_and_non_empty ECO_REROUTE_ALL] && $::env(ECO_REROUTE_ALL))} {
  utl::error FLW 975 "ECO_GLOBAL_ROUTE = full needs ECO_REROUTE_ALL = 1"
}
if {$route_none} {
  # Incremental global routing must be started before a VT swap: with the
  # router idle, a swap crashed in its callback (grt::GlobalRouter::addDirtyNet
  # from dbInst::swapMaster).
  global_route -start_incremental
  log_figure "route vt_only" "only same-layout threshold-voltage swaps"
} elseif {$incremental} {
  global_route -start_incremental
} else {
  # The resizer builds buffered trees from routes whenever the design holds
  # routes: on the routed database a buffer removal crashed in
  # getPinGridPositions, with the guides cleared as well. Every wire and
  # guide therefore goes before the repairs (the round routes every net
  # again in any case), and global routing writes new guides after them.
  # The nets keep their extracted parasitics until a repair changes them.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr cleared
  }
  log_figure "repair nets_unrouted" $cleared
}

# CLOCK SINKS
# With ECO_CLOCK_SINK_SLEW_PS set, a register clock pin whose slew on a leaf
# net is above it at the slow corner moves to the nearest leaf of the same
# tree (clock_sinks.tcl). This is the one change the ECO makes to the clock
# network, and it comes before the nets are frozen; global routing, started
# above, gives the changed leaves new guides.
set moved_clock_nets {}
if {[env_var_exists_and_non_empty ECO_CLOCK_SINK_SLEW_PS]} {
  source $::env(CARNAC_ROOT)/flow/common/clock_sinks.tcl
  set moved_clock_nets [move_slow_clock_sinks $block $::env(ECO_CLOCK_SINK_SLEW_PS)]
  log_figure "clock_sinks nets_changed" [llength $moved_clock_nets]
}

# CLOCK NETWORK
# The tree builder, clock_trunk.tcl and clock_balance.tcl type every net of
# the tree CLOCK. These nets and their drivers are marked dont_touch. The
# sinks are scan flops, clock gates and SRAMs, which the repair can't resize
# (SDF* and ICG* are dont_use), and marking them would stop hold buffers at
# their data pins (RSZ-3009).
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  dict set clock_nets [$net getName] $net
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
log_figure "repair clock_nets_frozen" [dict size $clock_nets]

# ECO_REPAIR lists the repairs, in order, from design (slew, capacitance and
# fanout), setup and hold; ECO_HOLD_SLACK_MARGIN and ECO_SETUP_SLACK_MARGIN
# replace the flow's margins, since a round on the routed database works on
# extracted parasitics and needs no allowance for routing to come.
# ECO_SLEW_MARGIN and ECO_CAP_MARGIN replace the design repair's margins: the
# ECO routes every wire again, and that alone can lengthen a net. On
# global-route parasitics, repair_design builds every net's tree from the
# database's guides and stops on the first that misses a pin (RSZ-0074). It
# runs on placement trees instead. The nets it leaves alone keep their
# extracted parasitics, and the nets that a repair changes are estimated from
# placement.
# slew_vt swaps the driver of each net with a slew miss (report_check_types
# -max_slew) for the SLVT cell of the same size and layout, which drives
# harder and keeps every wire.
proc repair_slew_by_vt_swap {} {
  tee -quiet -variable text "report_check_types -max_slew -violators"
  set swapped 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 979 "slew_vt: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver [get_cells -of_objects $candidate]
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 980 "slew_vt: the net of $name has no cell driver"
      continue
    }
    set master [get_property $driver ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] || $vt eq "SL"} {
      utl::warn FLW 981 "slew_vt: [get_full_name $driver] ($master) has no faster threshold voltage"
      continue
    }
    set target [get_lib_cells -quiet */${stem}SL]
    if {$target eq ""} {
      utl::error FLW 982 "slew_vt: no ${stem}SL"
    }
    replace_cell $driver [lindex $target 0]
    log_figure "repair slew_vt" "$name [get_full_name $driver] $master -> ${stem}SL"
    incr swapped
  }
  log_figure "repair slew_vt_swapped" $swapped
}

# hold_vt swaps cells on each path under the hold margin for a slower
# threshold voltage of the same layout (SLVT for LVT, LVT for RVT), from the
# launch register on, and keeps each swap only where the setup slack through
# the cell's output stays at ECO_HOLD_VT_SETUP_FLOOR_PS or more; otherwise the
# cell goes back. It keeps every wire, as slew_vt does, and serves where a
# path has no cell between two registers (a scan input fed straight from the
# next flop of its chain), which a hold buffer would need new wires for.
# The paths' pins are taken by name before any slack is asked for: a pin's
# slack query updates timing and frees the paths found.
proc hold_path_outputs {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set records {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend records [list [get_full_name [get_property $path endpoint]] $outputs]
  }
  return $records
}
proc endpoint_hold_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path eq ""} {
    utl::error FLW 976 "hold_vt: no hold path to $name"
  }
  return [get_property $path slack]
}
proc repair_hold_by_vt_swap {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set floor $::env(ECO_HOLD_VT_SETUP_FLOOR_PS)
  set slower {SL L L R}
  set swapped 0
  set kept_back 0
  set records [hold_path_outputs]
  log_figure "repair hold_vt_endpoints" [llength $records]
  foreach record $records {
    lassign $record endpoint outputs
    set slack [endpoint_hold_slack $endpoint]
    foreach output $outputs {
      if {$slack >= $margin} {
        break
      }
      set inst [get_cells -of_objects [get_pins $output]]
      set master [get_property $inst ref_name]
      if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] || $vt eq "R"} {
        continue
      }
      set target [get_lib_cells -quiet */${stem}[dict get $slower $vt]]
      if {$target eq ""} {
        continue
      }
      replace_cell $inst [lindex $target 0]
      set setup [get_property [get_pins $output] slack_max]
      if {$setup < $floor} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        incr kept_back
        continue
      }
      set slack [endpoint_hold_slack $endpoint]
      log_figure "repair hold_vt" "$endpoint [get_full_name $inst] $master -> [get_property $inst ref_name] hold [format %.1f $slack] setup [format %.1f $setup]"
      incr swapped
    }
    if {$slack < $margin} {
      log_figure "repair hold_vt_short" "$endpoint [format %.1f $slack]"
    }
  }
  log_figure "repair hold_vt_swapped" $swapped
  log_figure "repair hold_vt_kept_back" $kept_back
}

set repairs [expr {[env_var_exists_and_non_empty ECO_REPAIR] ? $::env(ECO_REPAIR) : {design setup hold}}]
foreach {name flow_name} {ECO_HOLD_SLACK_MARGIN HOLD_SLACK_MARGIN ECO_SETUP_SLACK_MARGIN SETUP_SLACK_MARGIN
    ECO_SLEW_MARGIN SLEW_MARGIN ECO_CAP_MARGIN CAP_MARGIN} {
  if {[env_var_exists_and_non_empty $name]} {
    set ::env($flow_name) $::env($name)
  }
}
log_figure "repair steps" $repairs
log_figure "repair margins_ps" "setup $::env(SETUP_SLACK_MARGIN) hold $::env(HOLD_SLACK_MARGIN)"
log_figure "repair margins_percent" "slew [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}] capacitance [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]"
est::set_parasitics_src placement
foreach repair $repairs {
  switch $repair {
    design { repair_design_helper }
    setup { repair_timing_helper -setup }
    hold { repair_timing_helper -hold }
    slew_vt { repair_slew_by_vt_swap }
    hold_vt { repair_hold_by_vt_swap }
    default { utl::error FLW 971 "ECO_REPAIR: unknown repair $repair" }
  }
}

# A master's layout: its size and every pin's shapes.
proc master_layout {master} {
  set layout [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend layout [list [$mterm getName] [lsort $shapes]]
  }
  return [lsort $layout]
}
if {$route_none} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 983 "ECO_VT_ONLY: the repair added $name"
    }
    if {[dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 984 "ECO_VT_ONLY: the repair moved $name"
    }
    set before [dict get $masters $name]
    if {$before ne [[$inst getMaster] getName]} {
      set db [ord::get_db]
      if {[master_layout [$db findMaster $before]] ne [master_layout [$inst getMaster]]} {
        utl::error FLW 985 "ECO_VT_ONLY: $name went from $before to [[$inst getMaster] getName], another layout"
      }
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    utl::error FLW 986 "ECO_VT_ONLY: the repair removed cells"
  }
  # The swaps are applied to the start database by odb alone in a session
  # of their own (vt_swap_apply.tcl), which keeps every wire: in this one
  # the swaps cost the wires of the nets on the swapped cells, and routing
  # those nets alone on this design did not converge (1.6 million
  # violations a fifth into the first pass).
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] ne $master} {
      lappend swaps [list $name $master]
    }
  }
  log_figure "repair cells_resized" [llength $swaps]
  set list_file [file rootname $eco_result].swaps
  set file [open $list_file w]
  foreach swap [lsort -index 0 $swaps] {
    puts $file [join $swap]
  }
  close $file
  if {[env_var_exists_and_non_empty ECO_TOUCHED]} {
    set file [open $::env(ECO_TOUCHED) w]
    foreach swap [lsort -index 0 $swaps] {
      puts $file "[lindex $swap 0] resized [lindex $swap 1]"
    }
    close $file
  }
  if {[catch {exec env VT_START=$eco_start VT_LIST=$list_file VT_RESULT=$eco_result \
      [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit \
      $::env(CARNAC_ROOT)/flow/common/vt_swap_apply.tcl} output]} {
    utl::error FLW 987 "ECO_VT_ONLY: vt_swap_apply.tcl failed: $output"
  }
  if {![regexp -line {^VT swapped (\d+) instances} $output -> applied] || $applied != [llength $swaps]} {
    utl::error FLW 988 "ECO_VT_ONLY: vt_swap_apply.tcl did not apply the swaps: $output"
  }
  log_figure "route kept" "[llength $swaps] swaps applied to the start database, every wire kept"
  log_figure "run time_s" [expr {[clock seconds] - $start}]
  exit 0
}

# LEGALIZE NEW AND RESIZED CELLS
# Cells that kept their master are locked, so that detailed placement moves
# only the cells the repair added or resized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {!$route_none} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED CELLS
# Every cell that the round added, removed, resized or moved, one a line
# (NAME WHAT MASTER), in ECO_TOUCHED if set.
set touched {}
set after [cell_masters $block]
set after_places [cell_places $block]
dict for {name master} $after {
  if {![dict exists $masters $name]} {
    lappend touched [list $name added $master]
  } elseif {[dict get $masters $name] ne $master} {
    lappend touched [list $name resized $master]
  } elseif {[dict get $places $name] ne [dict get $after_places $name]} {
    lappend touched [list $name moved $master]
  }
}
dict for {name master} $masters {
  if {![dict exists $after $name]} {
    lappend touched [list $name removed $master]
  }
}
foreach what {added resized moved removed} {
  log_figure "repair cells_$what" [llength [lsearch -all -index 1 $touched $what]]
}
if {[env_var_exists_and_non_empty ECO_TOUCHED]} {
  set file [open $::env(ECO_TOUCHED) w]
  foreach line [lsort -index 0 $touched] {
    puts $file [join $line]
  }
  close $file
}

# ROUTING
# Global routing gives the changed nets new guides and leaves the others
# alone.
set changed_nets [dict create]
dict for {name signature} [net_signatures $block] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
    dict set changed_nets $name 1
    if {[dict exists $clock_nets $name] && $name ni $moved_clock_nets} {
      utl::error FLW 970 "the repair changed the clock net $name"
    }
  }
}
log_figure "route nets_changed" [dict size $changed_nets]
# A round that changed no cell and no net leaves the routed database as it
# stands, even where ECO_REROUTE_ALL is set: routing every wire again then
# gains nothing (mesh_port's hold ECO in route 14 found no endpoint to repair
# and still took a whole detailed route).
if {[dict size $changed_nets] == 0 && [llength $touched] == 0} {
  log_figure "route skipped" "no cell or net changed, the routed database stands"
  file copy -force $eco_start $eco_result
  exit 0
}
# Signal nets with two pins or more and neither wires nor guides: the
# detailed router skips them and reports no violation.
proc unguided_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}
# The global-route cell holding (x, y): {xMin yMin xMax yMax}.
proc gcell_of {block x y} {
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set cell {}
  foreach {lines point high} [list [$grid getGridX] $x [$die xMax] [$grid getGridY] $y [$die yMax]] {
    set index [lsearch -integer -sorted -bisect $lines $point]
    set low [lindex $lines [expr {max($index, 0)}]]
    set next [lindex $lines [expr {$index + 1}]]
    lappend cell $low [expr {$next eq "" ? $high : $next}]
  }
  return [list [lindex $cell 0] [lindex $cell 2] [lindex $cell 1] [lindex $cell 3]]
}
# A terminal's centre and the highest routing level of its pin shapes.
proc terminal_access {term} {
  set level 0
  if {[string match *dbITerm* $term]} {
    set box [$term getBBox]
    foreach mpin [[$term getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  } else {
    set box [$term getBBox]
    foreach bpin [$term getBPins] {
      foreach shape [$bpin getBoxes] {
        set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $level]
}
proc guide_by_hand {block net} {
  set tech [[ord::get_db] getTech]
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] != 2} {
    utl::error FLW 968 "[$net getName] has [llength $terms] pins and no guides"
  }
  # The vertical trunk (M5) runs in the column of the pin on the higher
  # layer, as a partition's M5 pin is reached from above, and the
  # horizontal trunk (M4) in the other pin's row.
  set first [terminal_access [lindex $terms 0]]
  set second [terminal_access [lindex $terms 1]]
  if {[lindex $first 2] < [lindex $second 2]} {
    lassign [list $second $first] first second
  }
  lassign $first xv yv lv
  lassign $second xh yh lh
  set gv [gcell_of $block $xv $yv]
  set gh [gcell_of $block $xh $yh]
  set corner [list [lindex $gv 0] [lindex $gh 1] [lindex $gv 2] [lindex $gh 3]]
  set guides {}
  foreach {cell from to} [list $gv $lv 5 $corner 4 5 $gh $lh 4] {
    for {set level [expr {min($from, $to)}]} {$level < max($from, $to)} {incr level} {
      lappend guides [list $level [expr {$level + 1}] $cell]
    }
  }
  lappend guides [list 5 5 [list [lindex $gv 0] [expr {min([lindex $gv 1], [lindex $gh 1])}] \
                              [lindex $gv 2] [expr {max([lindex $gv 3], [lindex $gh 3])}]]]
  lappend guides [list 4 4 [list [expr {min([lindex $gv 0], [lindex $gh 0])}] [lindex $gh 1] \
                              [expr {max([lindex $gv 2], [lindex $gh 2])}] [lindex $gh 3]]]
  foreach guide $guides {
    lassign $guide level via_level box
    set layer [$tech findRoutingLayer $level]
    set via_layer [$tech findRoutingLayer $via_level]
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] 0
    log_figure "route guide_by_hand" [$net getName] [$layer getName] [$via_layer getName] {*}$box
  }
}
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # Incremental global routing gave one new net of round 1's second run on
  # top run 15 no guides (net32837, from a repair buffer at the die's
  # northeast corner into u_port_e's link_in_data[0], the pin beside which
  # link_in_data[1] to [3] were guided), and the detailed router then left
  # it without wires and reported no violation. Marking it for the global
  # router again (a pin reconnected) gave it no guides either. Such a net,
  # with two pins, gets guides by hand: a stack at each pin's global-route
  # cell, M5 along the column of the pin on the higher layer and M4 along
  # the other pin's row, the pattern the global router gave the net before
  # the repair split it.
  set unguided [unguided_nets $block]
  log_figure "route nets_unguided" [llength $unguided]
  foreach net $unguided {
    guide_by_hand $block $net
  }
  set unguided [unguided_nets $block]
  if {[llength $unguided] > 0} {
    utl::error FLW 969 "[llength $unguided] nets have no guides: [lmap net $unguided {$net getName}]"
  }
} else {
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}
set reroute_all [expr {[env_var_exists_and_non_empty ECO_REROUTE_ALL] && $::env(ECO_REROUTE_ALL)}]
if {[dict size $changed_nets] == 0 && !$reroute_all} {
  log_figure "route skipped" "no net changed, the routed database stands"
  file copy -force $eco_start $eco_result
  exit 0
}

# Only the nets whose pins changed lose their wires; the detailed router keeps
# the rest and routes those. It can stop on a pin of an untouched net that has
# no access point left beside a new cell (DRT-1231): that net loses its wires
# too and the router runs again, up to ECO_ROUTE_ATTEMPTS times. With
# ECO_REROUTE_ALL = 1 every wire goes and the whole design is routed again
# from its guides, as earlier rounds did.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$reroute_all || [dict exists $changed_nets [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
log_figure "route nets_rerouted" $rerouted

set attempts [expr {[env_var_exists_and_non_empty ECO_ROUTE_ATTEMPTS] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
for {set attempt 1} {1} {incr attempt} {
  set stem [expr {[env_var_exists_and_non_empty RUN_LOG_NAME_STEM] ? $::env(RUN_LOG_NAME_STEM) : "5_2_eco"}]
  set route_file $::env(LOG_DIR)/${stem}_route_$attempt.log
  set failed [catch {tee -file $route_file "detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt $route_args"} message]
  if {!$failed} {
    break
  }
  set file [open $route_file]
  set route_log [read $file]
  close $file
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $route_log]]
  if {$attempt >= $attempts || [llength $pins] == 0} {
    utl::error FLW 972 "detailed routing stopped in attempt $attempt: $message"
  }
  set freed 0
  foreach line $pins {
    regexp {Pin (\S+) does not have access point} $line -> pin
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 973 "detailed routing stopped on pin $pin, which names no connected instance pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    log_figure "route attempt_$attempt no_access_point" "$pin [$net getName]"
  }
  if {$freed == 0} {
    utl::error FLW 974 "detailed routing stopped in attempt $attempt on pins whose nets have no wires left"
  }
}
log_figure "route attempts" $attempt
log_figure "route drc_violations" [drt::detailed_route_num_drvs]
set routed [design_is_routed -verbose]
log_figure "route design_is_routed" $routed
if {!$routed} {
  utl::error FLW 967 "a net is left without wires after detailed routing"
}

# SUPPLY PINS
# global_connect skips dont_touch cells, and the mark is kept in the
# database, so the clock drivers are released first. The flow's final report
# step connects every other cell, but it would skip these too.
foreach name [dict keys $clock_nets] {
  unset_dont_touch [get_nets $name]
  foreach iterm [[dict get $clock_nets $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      unset_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
global_connect

# AFTER
# The database is written before extraction, which drops the router's
# minimum-area patches.
write_db $eco_result
extract_routed [file rootname $eco_result].spef
report_figures after

set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak
close $status
log_figure "run peak_memory_mb" [expr {$peak / 1024}]
log_figure "run time_s" [expr {[clock seconds] - $start}]
