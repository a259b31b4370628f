# CLOSING ROUND OF THE BASE: carnac_rtr
# Run by make carnac_rtr-eco (flow/eco.mk) after the base's ECO stage, on its
# routed database, at the base's 1,300 ps, through flow/common/eco.tcl: the
# routed parasitics extracted afresh, then threshold-voltage swaps, applied
# to the routed database with every wire kept.
#
# The ECO stage routes every wire again, and that alone moves a path by
# several picoseconds: run 14's hold ECO took setup from +14.7 to +7.0 ps,
# and run 15's stage (1,213 cells, most of them buffers on nets into the
# partitions' pins) left u_va.grant[7] at -2.3 ps and one partition pin
# at 327 ps of slew against 320, where its repairs had left every path
# met and every slew under 256 ps. Another reroute would move them again.
# This round therefore only swaps cells for a faster threshold voltage of
# the same layout (ECO_VT_ONLY, checked cell by cell): the drivers of the
# nets with a slew miss (slew_vt), then the resizer's VT swap on the paths
# under 5 ps of setup. The swaps are applied to the start database in a
# session of their own, which keeps every wire; nothing is routed again.
set ::env(ECO_REPAIR) {slew_vt setup}
set ::env(ECO_VT_ONLY) 1
set ::env(SETUP_MOVE_SEQUENCE) vt_swap
set ::env(ECO_SETUP_SLACK_MARGIN) 5
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_LAST_GASP) 1
unset -nocomplain ::env(ECO_CLOCK_SINK_SLEW_PS)
source $::env(CARNAC_ROOT)/flow/common/eco.tcl
