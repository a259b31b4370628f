# HAND-OFF TIMING VIEW
# One corner a session, for the reason given in write_abstract.tcl, and read
# the same way, with the flow's SDC, ::timing_model set and the clock
# propagated.
set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set ::timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The kit's extraction rules hold one process corner, so the one routed
# SPEF serves the slow, typical and fast views alike.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# Timing is brought up to date before the model is written. Written first,
# its clock-to-output arcs came out up to 20 ps early (scan_out[3] of route
# 12 at the slow corner). write_abstract.tcl gets the same update from its
# mean clock arrival.
report_worst_slack -max
write_timing_model -library_name ${name}_$corner -cell_name $name [file join $out ${name}_$corner.lib]

# The top's LEF is written once, beside the slow view. The partition's comes
# from its own flow (write_abstract.tcl).
# write_abstract_lef obstructs every layer over the die's bounding box,
# the notch and M8 and above included. The notch is left to the tile, and
# the tile's M8 grid runs over the router and drops its V7 arrays onto the
# router's M7 straps, so the obstructions are rewritten as the die less its
# notch, on the layers up to M7 only.
if {[info exists ::env(HANDOFF_LEF)] && $corner eq "slow"} {
  set lef [file join $out $name.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set side_x [expr {[$die xMax] / double($dbu)}]
  set side_y [expr {[$die yMax] / double($dbu)}]
  set notch_x 0.0
  set notch_y 0.0
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]
        && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
      set notch_x [expr {[$point getX] / double($dbu)}]
      set notch_y [expr {[$point getY] / double($dbu)}]
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 995 "handoff: no OBS section in $lef"
  }
  set obs "\n  OBS\n"
  foreach line [split [string range $text $start $end] "\n"] {
    if {![regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {$layer in {V7 M8 V8 M9 Pad}} continue
    append obs "    LAYER $layer ;\n"
    if {$notch_x > 0} {
      append obs [format "     RECT  %g 0 %g %g ;\n" $notch_x $side_x $notch_y]
      append obs [format "     RECT  0 %g %g %g ;\n" $notch_y $side_x $side_y]
    } else {
      append obs [format "     RECT  0 0 %g %g ;\n" $side_x $side_y]
    }
  }
  set text "[string range $text 0 [expr {$start - 1}]]$obs  END[string range $text [expr {$end + 6}] end]"
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
