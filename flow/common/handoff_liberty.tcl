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
if {[info exists ::env(HANDOFF_LEF)] && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $name.lef]
}
