# ROUND 2 OF THE 1,250 PS REVISION: carnac_rtr
# Run by make carnac_rtr-eco-revision (flow/eco_revision.mk) on round 1's
# database, with the core clock at 1,250 ps (CLK_PERIOD_PS), through
# flow/common/eco.tcl. Round 1 routes every wire again, which alone moves a
# path by several picoseconds (the base's ECO stage on run 15 left
# -2.3 ps after its repairs had met every path). This round only swaps
# cells for a faster threshold voltage of the same layout (ECO_VT_ONLY,
# checked cell by cell): the drivers of the nets with a slew miss for the
# SLVT cell (slew_vt), then the resizer's VT swap on the paths under 5 ps of
# setup, then slower threshold voltages on the paths under 3 ps of hold
# where setup keeps 5 ps (hold_vt). Round 1's first run on top run 15 left
# hold 11.1 ps short on scan inputs fed straight from the chain's previous
# flop, where only the launch register can slow the path without new wires.
# The swaps are applied to the start database in a session of their own,
# which keeps every wire; nothing is routed again.
set ::env(ECO_REPAIR) {slew_vt setup hold_vt}
set ::env(ECO_HOLD_SLACK_MARGIN) 3
set ::env(ECO_HOLD_VT_SETUP_FLOOR_PS) 5
set ::env(ECO_VT_ONLY) 1
set ::env(SETUP_MOVE_SEQUENCE) vt_swap
set ::env(ECO_SETUP_SLACK_MARGIN) 5
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_LAST_GASP) 1
unset -nocomplain ::env(ECO_CLOCK_SINK_SLEW_PS)
source $::env(CARNAC_ROOT)/flow/common/eco.tcl
