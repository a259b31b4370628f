# BLOCK VIEWS FOR THE TOP
# One corner a session: with several loaded, write_timing_model gives every
# view the slow clock to output and hides hold misses at the top. The SDC is
# read with ::timing_model set, so no port driver is counted into the arcs.
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
set name $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $stage.odb]
set ::timing_model 1
# After the tree the clock is propagated, so that every arc from clk and
# every check at an input carries the partition's own tree.
set post_tree [expr {![string match {[123]_*} $stage]}]
if {$post_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$post_tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file join $::env(RESULTS_DIR) $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CLOCK ARRIVAL FOR THE TOP
# The top balances its branches against the mean arrival at this block's
# registers, which the view's clock tree paths (SRAMs included) do not give.
# The arrival depends on the slew at the clock pin: top run 6's flat timing
# added 22 ps plus about a fifth of the pin slew (23 to 93 ps) to one figure
# taken with no slew (runs/carnac_rtr_clock.rst). So the file is a table,
# one line per pin slew, "slew_ps arrival_ps", the mean taken over the same
# registers as flat timing's (the CLK pins of every DF* cell), and the top
# reads it at the slew that its tree gives each pin (clock_procs.tcl).
proc abstract_clock_arrival {pin} {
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
proc mean_clock_arrival {} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match *DF* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set arrival [abstract_clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 990 "write_abstract: no register clocked by clk"
  }
  return [expr {$sum / $count}]
}
set clock_slews_ps {0 20 40 60 80 100 130 160 200}
if {$post_tree} {
  set lines {}
  foreach slew $clock_slews_ps {
    set_input_transition $slew [get_ports clk] ;# SDC time unit: ps
    lappend lines [format "%d %.2f" $slew [mean_clock_arrival]]
  }
  set_input_transition 0 [get_ports clk]
  set file [open [file join $::env(RESULTS_DIR) ${name}_${corner}_clock.txt] w]
  puts $file [join $lines \n]
  close $file
  utl::info FLW 991 "write_abstract: $corner mean register arrival by clock pin slew (ps): [join $lines {, }]"
}

set view [file join $::env(RESULTS_DIR) ${name}_$corner.lib]
write_timing_model -library_name ${name}_$corner -cell_name $name $view

# SLEW LIMIT AT THE INPUT PINS
# write_timing_model gives the view's input pins no max_transition, and its
# checks at them are scalars taken at one slew. The top's design repair and
# sign-off then bound no slew at a partition pin: on top run 14, 522 nets
# reached the partitions' pins above the 320 ps that the cells behind them
# allow (up to 925 ps on crossbar data, 521 ps on link inputs), and flat
# timing read a link input 120.3 ps short where the top's sign-off, on the
# views, met it. With ABSTRACT_PIN_MAX_TRANSITION_PS set, each input pin but
# the clock's takes that max_transition, in the view's time unit (ps), so
# that the top buffers such nets and its sign-off checks them.
if {[info exists ::env(ABSTRACT_PIN_MAX_TRANSITION_PS)] && $::env(ABSTRACT_PIN_MAX_TRANSITION_PS) ne ""} {
  set limit $::env(ABSTRACT_PIN_MAX_TRANSITION_PS)
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(pin\("([^"]+)"\) \{\n(\s+)direction : input;\n)}
  set placed 0
  set out ""
  set from 0
  foreach {whole head port indent} [regexp -all -inline -indices $pattern $text] {
    set port_name [string range $text {*}$port]
    set head_end [lindex $head 1]
    append out [string range $text $from $head_end]
    if {$port_name ne "clk"} {
      append out "[string range $text {*}$indent]max_transition : $limit;\n"
      incr placed
    }
    set from [expr {$head_end + 1}]
  }
  append out [string range $text $from end]
  if {$placed == 0} {
    utl::error FLW 997 "write_abstract: no input pin found in $view"
  }
  set file [open $view w]
  puts -nonewline $file $out
  close $file
  utl::info FLW 998 "write_abstract: max_transition $limit ps on $placed input pins of $view"
}

# CLOCK PIN BEFORE THE TREE
# Before the tree, clk is one unbuffered net: the model gives the pin over
# 1 pF and a clock tree path of about 1.5 ns, which the top would add to
# every path out of the block. Until the block has its tree, the pin takes a
# root buffer's input (BUFx24, 2.3 fF) and no tree path.
if {![file exists $spef] && !$post_tree} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk") } $text]
  set end [string first {pin(} $text [expr {$start + 10}]]
  set clock_pin [string range $text $start [expr {$end - 1}]]
  regsub {capacitance : [0-9.]+;} $clock_pin {capacitance : 2.2655;} clock_pin
  regsub -all {values\("[0-9.]+"\)} $clock_pin {values("0.00000")} clock_pin
  set text [string replace $text $start [expr {$end - 1}] $clock_pin]
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) $name.lef]
}
