# ROUND 1 OF THE 1,250 PS REVISION: carnac_rtr
# Run by make carnac_rtr-eco-revision (flow/eco_revision.mk) on the base's
# routed database, with the core clock at 1,250 ps (CLK_PERIOD_PS) and the
# partition's ECO views, through flow/common/eco.tcl: the routed parasitics
# extracted afresh, setup repair by the resizer's stock moves less gate
# cloning and pin swaps (buffer removal, threshold-voltage swaps, sizing,
# buffering, load splitting), then hold repair, the unchanged cells locked
# around detailed placement, global routing afresh, and every wire routed
# again.
#
# At 1,250 ps top run 5 read -39.2 ps on 62 endpoints: inside u_local's
# input queues (queue_head to va_req_mask) and on the switch loop's top
# part (u_port_w's sa_credit_avail to the VC allocator's current_hold,
# -38.6 ps), logic paths where faster cells and buffers serve. Buffering
# needs the resizer on Steiner trees rather than routes (RSZ-0074 on the
# partition's first trial), hence ECO_GLOBAL_ROUTE = full (eco/README.rst).
#
# The round routes every wire again, which lengthened a crossbar select net
# over the slew limit in run 14's base ECO; the design repair therefore runs
# first, with the level's ECO_SLEW_MARGIN (flow/carnac_rtr/config.mk). The
# partition's views give its input pins the cells' 320 ps slew limit
# (ABSTRACT_PIN_MAX_TRANSITION_PS), so the same repair buffers the nets that
# reach a partition pin slower than that (522 on run 14).
set ::env(ECO_REPAIR) {design setup hold}
# A round leaves the clock tree as the base built it (the revision's
# [frozen] table holds it); the base's ECO stage moved its far clock sinks.
unset -nocomplain ::env(ECO_CLOCK_SINK_SLEW_PS)
set ::env(ECO_SETUP_SLACK_MARGIN) 10
set ::env(ECO_HOLD_SLACK_MARGIN) 5
set ::env(ECO_REROUTE_ALL) 1
set ::env(ECO_GLOBAL_ROUTE) full
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
source $::env(CARNAC_ROOT)/flow/common/eco.tcl
