# ROUND 1 OF THE 1,250 PS REVISION: mesh_port
# Run by make mesh_port-eco-revision (flow/eco_revision.mk) on the base's
# routed database, with the core clock at 1,250 ps (CLK_PERIOD_PS), through
# flow/common/eco.tcl: the routed parasitics extracted afresh, setup repair
# by sizing, threshold-voltage swaps and buffers (no gate cloning or pin
# swaps), then hold repair, the unchanged cells locked around detailed
# placement, and every wire routed again from the guides, which global routing
# keeps for the nets that the round left alone.
#
# Only sizing and threshold-voltage swaps repair setup here: on the routed
# database the resizer builds a buffered net's tree from its routes, and a
# first trial stopped on a routed net whose tree missed a pin (RSZ-0074,
# "found route to 1 pins, expected 2") once the two misses were already
# mended by resizing two gates.
#
# At 1,250 ps the base's route 13 read -20.5 ps (scan_in[3] in the
# functional mode) in make's slack check. The setup margin of 10 ps covers
# the difference between the round's parasitics for the nets it changes,
# which it estimates from placement, and the routed ones.
set ::env(ECO_REPAIR) {setup hold}
set ::env(ECO_SETUP_SLACK_MARGIN) 10
set ::env(ECO_HOLD_SLACK_MARGIN) 5
# With only the changed nets' wires destroyed (ECO_REROUTE_ALL = 0), the
# detailed router's first pass read 525,100 violations and held them from 30%
# to 50% of the pass on the partition (31,826 nets, three resized cells), so
# the round routes every net again, as the base's hold ECO does (34 minutes
# at eight threads for route 13).
set ::env(ECO_REROUTE_ALL) 1
set ::env(SETUP_MOVE_SEQUENCE) vt_swap,sizeup
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
source $::env(CARNAC_ROOT)/flow/common/eco.tcl
