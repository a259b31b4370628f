# RESOLVED CONSTRAINTS
# The SDC sources budgets.tcl and the sign-off's port helpers, which the
# receiver does not have, so it is read on the routed design and written
# back with every value and reference pin resolved. The helpers take the
# register nearest the mean clock arrival at every corner loaded, so the
# session loads all of HANDOFF_CORNERS and reads the routed SPEF into each
# before the SDC. Sign-off reads one corner a session, so its reference
# register can differ from the one written here.
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set spef [file join $::env(RESULTS_DIR) 6_final.spef]

define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $spef
}

# Each mode is read as sign-off reads it, with SIGNOFF_MODE named and the
# tree built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp [file join $::env(HANDOFF_DIR) ${name}_$mode.sdc]
