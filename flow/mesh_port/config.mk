CARNAC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CARNAC_ROOT

export DESIGN_NAME = mesh_port
export DESIGN_NICKNAME = mesh_port
export PLATFORM = asap7

# SOURCES
# The partition's own files, as designs/mesh_port.json lists them, so that a
# change to the top's RTL does not make the partition's flow start again.
export VERILOG_FILES = $(addprefix $(CARNAC_ROOT)/,$(shell python3 -c \
  "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(CARNAC_ROOT)/designs/mesh_port.json))
ifeq ($(strip $(VERILOG_FILES)),)
$(error flow/mesh_port/config.mk: no sources read from designs/mesh_port.json)
endif
export SDC_FILE = $(CARNAC_ROOT)/constraints/mesh_port.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical set serves only the abstract's third timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1300

# FLOORPLAN
# outline.tcl sizes the square core for 52% once routed. Route 10 held
# 4,129 um2 of cells and taps, routed from 3,197 um2 synthesized (1.29), with
# 2,224 um2 of SRAM, at 59.1% of a 103.68 um core (runs/mesh_port_route.rst).
export PRE_FLOORPLAN_TCL = $(CARNAC_ROOT)/flow/mesh_port/outline.tcl
export PARTITION_UTILIZATION = 0.52
export PARTITION_GROWTH = 1.29
# The partition takes the top's tracks, whose M5 offset lets u_port_w land
# on track mirrored. The platform sets MAKE_TRACKS unconditionally.
override export MAKE_TRACKS = $(CARNAC_ROOT)/flow/common/tracks.tcl
export FOOTPRINT_TCL = $(CARNAC_ROOT)/flow/mesh_port/pins.tcl
export MACRO_PLACEMENT_TCL = $(CARNAC_ROOT)/flow/mesh_port/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(CARNAC_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(CARNAC_ROOT)/flow/mesh_port/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CARNAC_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CARNAC_ROOT)/flow/mesh_port/place_repair.tcl

# REPAIR MARGINS
# Setup is repaired to 4% of the period, the room the 1,250 ps revision needs
# between registers. The place stage repairs to 0 (place_repair.tcl).
# Hold inside the partition reads a few ps worse in flat timing than alone,
# and the route 7 trial had pins 20 ps over the slew limit after routing.
export SETUP_SLACK_MARGIN = 52
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(CARNAC_ROOT)/flow/mesh_port/grt_layers.tcl

# CLOCK TREE
# The SDC is read again after the tree, so that the port budgets follow it,
# and timing is repaired there (cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export CARNAC_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(CARNAC_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(CARNAC_ROOT)/flow/common/cts_post.tcl
# The partition's registers lie in an L round the SRAMs: the trunk splits
# them into seven branches of about 530 registers, the tree builder builds
# each, and the branches are balanced (clock_trunk.tcl, clock_balance.tcl).
export CLOCK_TRUNK = 1
# Balanced at the slow corner, where the switch loop and the link paths
# bind: balanced at the fast corner, the branches spread 35 ps at the slow.
export CLOCK_BALANCE_CORNER = slow
# SRAM clocks one buffer ahead of the registers: their write data comes
# straight from the decode registers, and at the registers' level each of
# the 512 bits needed hold delay (runs/mesh_port_route.rst).
export CLOCK_SRAM_LEVELS = 2
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# VIEWS FOR THE TOP
# Every input pin of the partition's Liberty views but the clock's takes the
# 320 ps max_transition of the ASAP7 cells behind it (their library default,
# which binds every cell input), so that the top's design repair buffers a
# slow net into a partition and its sign-off checks it
# (flow/common/write_abstract.tcl).
export ABSTRACT_PIN_MAX_TRANSITION_PS = 320

# ECO ON THE ROUTED DATABASE
# Hold buffers for the last misses after detailed routing (flow/eco.mk),
# repaired on extracted parasitics with a small margin, since sign-off reads
# the same extraction. Every wire is then routed again from the guides: with
# the untouched nets' wires kept, the router read 1.3 million violations on
# route 13 and crashed.
export ECO_REPAIR = hold
export ECO_HOLD_SLACK_MARGIN = 5
export ECO_REROUTE_ALL = 1
