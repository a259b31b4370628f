CARNAC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CARNAC_ROOT
TOP_FLOW := $(CARNAC_ROOT)/flow/carnac_rtr

export DESIGN_NAME = carnac_rtr
export DESIGN_NICKNAME = carnac_rtr
export PLATFORM = asap7

# SOURCES
# mesh_port stays in the file list; its Liberty below makes it a black box.
export VERILOG_FILES ?= $(CARNAC_ROOT)/rtl/carnac_pkg.sv $(wildcard $(CARNAC_ROOT)/rtl/lib/*.sv) \
  $(filter-out $(CARNAC_ROOT)/rtl/carnac_pkg.sv,$(wildcard $(CARNAC_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(CARNAC_ROOT)/constraints/carnac_rtr.sdc

# PARTITION VIEWS
MESH_PORT_VIEWS ?= $(CARNAC_ROOT)/build/flow/mesh_port/results
export MESH_PORT_LEF ?= $(MESH_PORT_VIEWS)/mesh_port.lef
export MESH_PORT_PIN_ORDER ?= $(MESH_PORT_VIEWS)/mesh_port_link_pins.txt
MESH_PORT_SLOW_LIB ?= $(MESH_PORT_VIEWS)/mesh_port_slow.lib
MESH_PORT_FAST_LIB ?= $(MESH_PORT_VIEWS)/mesh_port_fast.lib
MESH_PORT_TYPICAL_LIB ?= $(MESH_PORT_VIEWS)/mesh_port_typical.lib

# MACROS
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(MESH_PORT_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(MESH_PORT_SLOW_LIB)
# The partitions' layout is merged into the top's GDS; the SRAMs stay empty,
# as in the partition.
export ADDITIONAL_GDS = $(MESH_PORT_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MESH_PORT_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MESH_PORT_FAST_LIB)
# The typical set serves only the hand-off's third timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MESH_PORT_TYPICAL_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1300

# FLOORPLAN
# outline.tcl derives the L-shaped die from the partition's size; the derivation is in
# geometry.tcl. The platform sets MAKE_TRACKS unconditionally, hence the override.
override export MAKE_TRACKS = $(CARNAC_ROOT)/flow/common/tracks.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(CARNAC_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(TOP_FLOW)/taps.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# link_buffers.tcl buffers the ports itself, to fence the link buffers in. Cells cover about 4%
# of the core, and with routability-driven placement their inflation grew without end twice
# (half-perimeter wire length up fifteen-fold), so the placer is driven by timing alone.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/link_buffers.tcl
# Chains 0 to 15 run through the partitions; the top's own flops form 16 to 23.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffer_place.tcl
export SCAN_FIRST_CHAIN = 16
export SCAN_PORT_BUFFERS = 1
export POST_DETAIL_PLACE_TCL = $(CARNAC_ROOT)/flow/common/connect_supplies.tcl

# REPAIR MARGINS
# Setup is repaired to 4% of the period, the room the 1,250 ps revision needs.
# Sign-off run 1 found hold 8 ps short at the fast corner on nine scan
# inputs where the flow saw 10 ps to spare, and slews up to 40% above the
# placement estimate once routed (runs/carnac_rtr_signoff.rst). Thousands of
# scan inputs lie between 10 and 25 ps of hold slack: a margin of 25 took
# 5,021 hold buffers at the tree, which no longer fitted (DPL-0036), and 15
# took 6,270. Hold keeps 10 ps, and the last misses are left to the ECO.
# Routed, run 3's slowest crossbar data nets (an RVT inverter driving 140 um
# along the east and west partitions' bottom edges to their xbar_tx pins) had
# about 1.5 times the slew that global routing estimated, and four pins missed
# the 320 ps limit by up to 14 ps at sign-off. A 40% slew margin leaves them
# about 290 ps.
export SETUP_SLACK_MARGIN = 52
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 40
export CAP_MARGIN = 10

# GLOBAL ROUTING
# The placed top's global-route estimate had 11 overflows with the 36 um
# corridors (runs/carnac_rtr_place.rst); the detailed router is left to
# clear such single tracks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# DETAILED ROUTING
# Runs 10 to 12 ended their first pass near 35,000 violations, most of them
# M2 end-of-line keep-outs, which the pass's table does not place. A marker
# report after every pass (5_route_drc.rpt-N) locates them; the stock
# arguments are otherwise "-verbose 1" for this platform.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export CARNAC_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(CARNAC_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(CARNAC_ROOT)/flow/common/cts_post.tcl
# The trunk of the partition (clock_trunk.tcl): register groups, gates and
# SRAMs are branches of one register hub. The four partitions and the
# register hub hang on five alike branches from a clock hub at the centre of
# the partitions' clock pins, each CLOCK_SEGMENTS legs of repeaters over the
# same length, so that they track from the slow corner to the fast. The
# branches are balanced at the slow corner, a partition's counting the mean
# arrival at its own registers (clock_balance.tcl). Each SRAM gets a clock buffer
# that joins the register tree above its leaves, as the local port captures
# SRAM read data in flops.
export CLOCK_TRUNK = 1
export CLOCK_SEGMENTS = 3
# Registers farther than this from their tap group's median get taps of their
# own, and each partition's branch ends 8 um outside the edge of its clock pin
# (clock_trunk.tcl).
export CLOCK_TAP_RADIUS_UM = 80
export CLOCK_APPROACH_UM = 8
# The register branches are fed from the register hub by repeaters at most
# 45 um apart, about the partition branches' legs (clock_trunk.tcl).
export CLOCK_BRANCH_STEP_UM = 45
export CLOCK_BALANCE_CORNER = slow
export CLOCK_BLOCK_MEAN_SLOW = $(MESH_PORT_VIEWS)/mesh_port_slow_clock.txt
export CLOCK_BLOCK_MEAN_FAST = $(MESH_PORT_VIEWS)/mesh_port_fast_clock.txt
export CLOCK_TRUNK_REPAIR_NETS = 1
export CLOCK_BALANCE_STEP_PS = 16
# Each gate stands at its registers' median and drives one buffer, below
# which the tree is built.
export CLOCK_GATE_BUFFER = 1
# With obstruction awareness the builder put every buffer of the crossbar's
# output trees on the line of the east and west partitions' bottom edges,
# 100 um from their registers (158 ps of slew at the leaves).
export CTS_TRUNK_ARGS = -no_obstruction_aware
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report_pre.tcl

# ECO ON THE ROUTED DATABASE
# Hold buffers for the last misses after detailed routing (flow/eco.mk),
# repaired on extracted parasitics with a small margin, since sign-off reads
# the same extraction. Every wire is then routed again from the guides: with
# the untouched nets' wires kept, the router read 1.3 million violations on
# route 13 and crashed.
#
# Run 14's ECO, hold alone, routed every wire again and lengthened one
# crossbar select net (a BUFx6f driving 86 loads at the die's centre) from
# 305.9 to 338.9 ps of slew at the slow corner, over the 320 ps limit; the
# first route's nets above 280 ps were five. The design repair therefore runs
# first, with a slew margin of 20% (256 ps): about twice the growth seen,
# and 26 nets of the first route above it. Setup follows with no margin, to
# take back what the design repair may cost, and hold last. Register clock
# pins over 55 ps of slew at the slow corner move to the nearest leaf of
# their tree (flow/common/clock_sinks.tcl): run 14's two clock pin slew
# misses at the typical corner (limit 60 ps, worst 77.1) read 85.0 and
# 61.5 ps at the slow corner before its ECO, so the slow figure does not
# bound the typical one, and every other register clock pin on a leaf read
# 50.2 ps or less.
export ECO_REPAIR = design setup hold
export ECO_SLEW_MARGIN = 20
export ECO_SETUP_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 5
export ECO_CLOCK_SINK_SLEW_PS = 55
export ECO_REROUTE_ALL = 1
