# ROUND 1 OF THE 1,250 PS REVISION: carnac_rtr
# Run by make carnac_rtr-eco-revision (flow/eco_revision.mk) on the base's
# routed database, with the core clock at 1,250 ps (CLK_PERIOD_PS) and the
# partition's ECO views, through flow/common/eco.tcl: the routed parasitics
# extracted afresh, setup repair by the resizer's stock moves less gate
# cloning and pin swaps (buffer removal, threshold-voltage swaps, sizing,
# buffering, load splitting), then hold repair, the unchanged cells locked
# around detailed placement, incremental global routing, and every wire
# routed again.
#
# At 1,250 ps top run 5 read -39.2 ps on 62 endpoints: inside u_local's
# input queues (queue_head to va_req_mask) and on the switch loop's top
# part (u_port_w's sa_credit_avail to the VC allocator's current_hold,
# -38.6 ps), logic paths where faster cells and buffers serve.
#
# GLOBAL ROUTING
# The round's first run on top run 15 gave every net new guides
# (ECO_GLOBAL_ROUTE = full, chosen after RSZ-0074 on the partition's first
# trial): setup went from +12.1 ps at its repair to -30.6 ps once every wire
# followed the new guides, fast-corner hold from +1.9 to -11.1 ps on scan
# inputs at the ends of the clock taps (launch 0.381 ns, capture 0.464 ns:
# the tree's own wires had moved), and 27 nets missed slew. The base's ECO
# stage on the same database buffered 1,213 nets with incremental global
# routing, which gives new guides only to changed nets, without RSZ-0074,
# and moved setup by -17.0 ps and hold by -0.2 ps after routing every wire
# again. The round therefore routes incrementally, and its margins are set
# from that stage's shifts: setup repaired to 15 ps, hold to 10 ps, and the
# design repair with a 30% slew margin, so that the round's reroute leaves
# room for round 2, which only swaps threshold voltages.
#
# The partition's views give its input pins the cells' 320 ps slew limit
# (ABSTRACT_PIN_MAX_TRANSITION_PS), so the design repair buffers the nets
# that reach a partition pin slower than that.
set ::env(ECO_REPAIR) {design setup hold}
# A round leaves the clock tree as the base built it (the revision's
# [frozen] table holds it); the base's ECO stage moved its far clock sinks.
unset -nocomplain ::env(ECO_CLOCK_SINK_SLEW_PS)
set ::env(ECO_SETUP_SLACK_MARGIN) 15
set ::env(ECO_HOLD_SLACK_MARGIN) 10
set ::env(ECO_SLEW_MARGIN) 30
set ::env(ECO_REROUTE_ALL) 1
set ::env(ECO_GLOBAL_ROUTE) incremental
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
source $::env(CARNAC_ROOT)/flow/common/eco.tcl
