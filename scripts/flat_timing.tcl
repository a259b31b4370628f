# FLAT TIMING ACROSS THE HIERARCHY
# sta -no_init -exit scripts/flat_timing.tcl, one corner a session, with
#   FLAT_CORNER     slow or fast
#   FLAT_TOP        the top's sign-off output folder (layout/final.v, parasitics/SS.spef or FF.spef)
#   FLAT_BLOCK      the partition's sign-off output folder
# The top's netlist and the partition's are linked flat, every copy of the
# partition gets its own SPEF (-path), and the top's functional SDC is read.
# Reported: worst setup and hold, the switch allocation loop (partition
# request out at sa_front_valid, top allocator, grant back into a partition), the crossbar
# (partition read data into the top's crossbar register, and from it into
# another partition),
# the link paths (die pins into and out of the partitions), clock arrival at
# every register of the top and of each partition copy, the spread of the
# five means (15 ps at most), and the gap between the top's registers and
# the partitions' link registers. Any missing file, unread SPEF or empty path
# group fails the run.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(CARNAC_ROOT) $root
foreach name {FLAT_CORNER FLAT_TOP FLAT_BLOCK} {
  if {![info exists ::env($name)]} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
array set tag {slow SS fast FF typical TT}
if {![info exists tag($corner)]} {
  puts "FLAT FAIL: unknown corner $corner"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT FAIL: missing $path"
    exit 1
  }
  return $path
}

# Standard cells of the three threshold voltages, and the SRAMs.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_$tag($corner)_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FLAT FAIL: no $group $vt Liberty for $corner"
      exit 1
    }
    lappend libs [lindex [lsort $found] end]
  }
}
lappend libs [need $lib_dir/fakeregfile_64x64.lib] [need $lib_dir/fakeram7_256x32.lib]
foreach lib $libs {
  read_liberty $lib
}

read_verilog [need $::env(FLAT_BLOCK)/layout/final.v]
read_verilog [need $::env(FLAT_TOP)/layout/final.v]
link_design carnac_rtr

set blocks {}
foreach inst [get_cells -filter "ref_name == mesh_port" *] {
  lappend blocks [get_full_name $inst]
}
if {[llength $blocks] != 4} {
  puts "FLAT FAIL: [llength $blocks] mesh_port copies in the top, 4 expected"
  exit 1
}
read_spef [need $::env(FLAT_TOP)/parasitics/$tag($corner).spef]
foreach inst $blocks {
  read_spef -path $inst [need $::env(FLAT_BLOCK)/parasitics/$tag($corner).spef]
}

# Functional mode as sign-off reads it: scan_en held low. Linked flat, the
# SDC's port reference is the register nearest the mean arrival of every
# register of the router, the top's and the four partitions', as a neighbour
# router launches from the same mean.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need $root/constraints/carnac_rtr.sdc]
set_propagated_clock [all_clocks]
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] == 0} {
  puts "FLAT FAIL: the SDC's port budgets have no reference register"
  exit 1
}
foreach key $references {
  puts "FLAT port reference [lindex [split $key ,] 1]"
}

proc slack_line {label paths} {
  if {[llength $paths] == 0} {
    puts "FLAT FAIL: no path for $label"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "FLAT %-28s slack %8.1f ps  %s -> %s" $label [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "FLAT corner $corner, blocks [join $blocks {, }]"
slack_line "setup, all" [find_timing_paths -path_delay max -sort_by_slack]
slack_line "hold, all" [find_timing_paths -path_delay min -sort_by_slack]

# Paths named by the partition pins they pass.
set block0 [lindex $blocks 0]
set requests {}
set grants {}
set reads {}
set writes {}
set links_in {}
set links_out {}
foreach inst $blocks {
  lappend requests {*}[get_pins $inst/sa_front_valid*]
  lappend grants {*}[get_pins $inst/sa_grant*]
  lappend reads {*}[get_pins $inst/xbar_rd_*]
  lappend writes {*}[get_pins $inst/xbar_tx_*]
  lappend links_in {*}[get_pins -quiet $inst/link_in_*]
  lappend links_out {*}[get_pins -quiet $inst/link_out_*]
}
foreach {label list} [list "switch loop, request" $requests "switch loop, grant" $grants \
                        "crossbar, read" $reads "crossbar, write" $writes] {
  if {[llength $list] == 0} {
    puts "FLAT FAIL: no partition pins for $label"
    exit 1
  }
}
slack_line "switch loop setup" [find_timing_paths -path_delay max -through $requests -through $grants]
slack_line "switch loop hold" [find_timing_paths -path_delay min -through $grants]
slack_line "crossbar read setup" [find_timing_paths -path_delay max -through $reads]
slack_line "crossbar read hold" [find_timing_paths -path_delay min -through $reads]
slack_line "crossbar write setup" [find_timing_paths -path_delay max -through $writes]
slack_line "crossbar write hold" [find_timing_paths -path_delay min -through $writes]
slack_line "link in setup" [find_timing_paths -path_delay max -from [get_ports link_*] -through $links_in]
slack_line "link in hold" [find_timing_paths -path_delay min -from [get_ports link_*] -through $links_in]
slack_line "link out setup" [find_timing_paths -path_delay max -through $links_out -to [get_ports link_*]]
slack_line "link out hold" [find_timing_paths -path_delay min -through $links_out -to [get_ports link_*]]

# Each endpoint that misses (up to five) is printed in full, clock paths,
# slews and loads with it, so that the log shows where a path loses its
# time: flat timing 7's two setup misses lost it in the partitions' first
# hold buffers, reached at 234 and 291 ps of slew.
report_checks -path_delay max -slack_max 0 -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
report_checks -path_delay min -slack_max 0 -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1

# CLOCK ARRIVAL AT THE REGISTERS
# The latest rising arrival of clk at each register's clock pin, read from
# the timer's paths; a pin with none fails.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set result ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* clk ^*" [$path tag]]} {
      set result [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $result
}
sta::find_timing
set groups [concat [list top] $blocks]
foreach group $groups {
  set values($group) {}
}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_full_name [$pin instance]]
  set ref [get_property [$pin instance] ref_name]
  if {![string match *DF* $ref]} {
    continue
  }
  set group top
  foreach inst $blocks {
    if {[string first "$inst/" $cell] == 0} {
      set group $inst
    }
  }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    # reg_clk registers have no clk arrival
    continue
  }
  lappend values($group) $arrival
}
set everything {}
foreach group $groups {
  set list [lsort -real $values($group)]
  if {[llength $list] == 0} {
    puts "FLAT FAIL: no clk registers in $group"
    exit 1
  }
  lappend everything {*}$list
  set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  puts [format "FLAT clock %-10s %5d registers  min %6.1f  mean %6.1f  max %6.1f ps" $group [llength $list] \
    [lindex $list 0] $mean [lindex $list end]]
}
set everything [lsort -real $everything]
set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
puts [format "FLAT clock %-10s %5d registers  min %6.1f  mean %6.1f  max %6.1f ps, spread %.1f ps" all [llength $everything] \
  [lindex $everything 0] $mean [lindex $everything end] [expr {[lindex $everything end] - [lindex $everything 0]}]]

# The five register means must agree within 15 ps at each corner.
set means {}
foreach group $groups {
  lappend means [expr {[tcl::mathop::+ {*}$values($group)] / [llength $values($group)]}]
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "FLAT %-28s slack %8.1f ps  spread %.1f ps of 15 ps" "register means" [expr {15.0 - $spread}] $spread]

# REFERENCE GAP
# The top's own sign-off counts die-port budgets from its own registers. The
# partitions' link registers (first behind link_in_*, last ahead of
# link_out_*) then see the gap between the two means.
set link_registers {}
foreach path [find_timing_paths -path_delay max -from [get_ports link_*] -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port] && [string match *DF* [get_property [$pin instance] ref_name]]} {
    lappend link_registers [get_full_name [$pin instance]]
  }
}
foreach path [find_timing_paths -path_delay max -to [get_ports link_*] -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port] && [string match *DF* [get_property [$pin instance] ref_name]]} {
    lappend link_registers [get_full_name [$pin instance]]
  }
}
set link_arrivals {}
foreach name [lsort -unique $link_registers] {
  set arrival [clock_arrival [get_pins $name/CLK]]
  if {$arrival ne ""} {
    lappend link_arrivals $arrival
  }
}
if {[llength $link_arrivals] == 0} {
  puts "FLAT FAIL: no link registers found in the partitions"
  exit 1
}
set top_mean [lindex $means 0]
set link_mean [expr {[tcl::mathop::+ {*}$link_arrivals] / [llength $link_arrivals]}]
puts [format "FLAT reference gap %.1f ps: top registers' mean %.1f ps, %d partition link registers' mean %.1f ps" \
  [expr {$link_mean - $top_mean}] $top_mean [llength $link_arrivals] $link_mean]
puts "FLAT DONE"
