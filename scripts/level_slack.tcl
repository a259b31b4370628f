# SLACK OF A SIGNED-OFF LEVEL AT ANOTHER CLOCK PERIOD
# sta -no_init -exit scripts/level_slack.tcl, with LEVEL (mesh_port or
# carnac_rtr), LEVEL_OUT (its sign-off folder), CLK_PERIOD_PS, and for the
# top PARTITION_VIEWS (the folder of mesh_port_slow.lib). Setup at the slow
# corner with the level's own functional SDC and extracted parasitics.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(CARNAC_ROOT) $root
foreach name {LEVEL LEVEL_OUT CLK_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    puts "SLACK FAIL: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

proc need {path} {
  if {![file exists $path]} {
    puts "SLACK FAIL: missing $path"
    exit 1
  }
  return $path
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {[llength $found] == 0} {
      puts "SLACK FAIL: no $group $vt Liberty at the slow corner"
      exit 1
    }
    read_liberty [lindex $found end]
  }
}
read_liberty [need $lib_dir/fakeregfile_64x64.lib]
read_liberty [need $lib_dir/fakeram7_256x32.lib]
if {$level eq "carnac_rtr"} {
  if {![info exists ::env(PARTITION_VIEWS)]} {
    puts "SLACK FAIL: PARTITION_VIEWS is not set"
    exit 1
  }
  read_liberty [need $::env(PARTITION_VIEWS)/mesh_port_slow.lib]
}

# DESIGN
read_verilog [need $::env(LEVEL_OUT)/layout/final.v]
link_design $level
read_spef [need $::env(LEVEL_OUT)/parasitics/SS.spef]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need $root/constraints/$level.sdc]
set_propagated_clock [all_clocks]

# SETUP
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach path $paths {
  set total [expr {$total + [get_property $path slack]}]
}
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
if {$worst eq ""} {
  puts "SLACK FAIL: no setup path"
  exit 1
}
puts [format "SLACK %s at %s ps: setup %.1f ps, %d endpoints below zero, %.3f ns in all, %s -> %s" \
  $level $::env(CLK_PERIOD_PS) [get_property $worst slack] [llength $paths] [expr {$total / 1000.0}] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# PARTITION PINS
# At the top, the worst setup slack of the paths into and out of each group of
# partition pins, timed through the partition's view. The switch loop's two
# ends in the partition have fixed shares (constraints/budgets.tcl), and this
# is the top's side of each, with the partition's own part as the view gives
# it.
if {$level eq "carnac_rtr"} {
  foreach {direction groups} {to {sa_grant sa_out_grant_valid sa_out_grant_vc xbar_tx va_grant}
                              from {sa_front sa_credit va_req va_next xbar_rd}} {
    foreach group $groups {
      foreach partition {u_port_n u_port_e u_port_s u_port_w} {
        set pins [get_pins -quiet $partition/${group}*]
        if {[llength $pins] == 0} {
          puts "SLACK FAIL: no pins $partition/${group}*"
          exit 1
        }
        set path [lindex [find_timing_paths -$direction $pins -path_delay max -sort_by_slack] 0]
        if {$path eq ""} {
          puts "SLACK FAIL: no setup path $direction $partition/${group}*"
          exit 1
        }
        puts [format "PORT %s %-4s %-20s %-9s %7.1f ps  %s -> %s" $::env(CLK_PERIOD_PS) $direction $group $partition \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
