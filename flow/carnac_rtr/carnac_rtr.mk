ifndef FLOW_MAKE
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)
endif

TOP_RESULTS = $(call flow_results,carnac_rtr)

# The top reads the partition's LEF, Liberty and link pin order: the placed
# partition's views for early work, the routed partition's for sign-off.
MESH_PORT_VIEWS_FROM ?= mesh_port-abstract
carnac_rtr-synth: $(MESH_PORT_VIEWS_FROM)

# CLOCK BRANCHES ON GLOBAL ROUTES
# The tree's 4_1_cts.odb is routed once and the partitions' branches balanced
# again (clock_rebalance.tcl); its result stands as 4_cts.odb, which the
# stock flow would otherwise copy from 4_1_cts.odb.
.PHONY: carnac_rtr-cts
carnac_rtr-cts: carnac_rtr-place
	$(call orfs,carnac_rtr) $(TOP_RESULTS)/4_1_cts.odb
	$(MAKE) --no-print-directory -f $(CARNAC_ROOT)/flow/carnac_rtr/carnac_rtr.mk $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb $(CARNAC_ROOT)/flow/common/clock_rebalance.tcl \
  $(CARNAC_ROOT)/flow/common/clock_procs.tcl
	$(call orfs,carnac_rtr) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/clock_rebalance.tcl RUN_LOG_NAME_STEM=4_2_clock_rebalance run

# The floorplan hooks are no prerequisites of the ORFS steps, so a new floorplan needs the old
# one removed first.
.PHONY: carnac_rtr-new-floorplan carnac_rtr-top-report
carnac_rtr-new-floorplan:
	$(call orfs,carnac_rtr) clean_floorplan clean_place
	$(FLOW_MAKE) carnac_rtr-floorplan

# Loop and crossbar paths, wire lengths, congestion by region and a layout picture.
carnac_rtr-top-report: carnac_rtr-place
	$(call orfs,carnac_rtr) RUN_SCRIPT=$(CARNAC_ROOT)/flow/carnac_rtr/top_report.tcl RUN_LOG_NAME_STEM=top_report run
	$(call orfs,carnac_rtr) RUN_SCRIPT=$(CARNAC_ROOT)/flow/carnac_rtr/picture.tcl RUN_LOG_NAME_STEM=picture OPENROAD_ARGS=-gui run
