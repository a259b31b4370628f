CARNAC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CARNAC_ROOT)/build/flow
FLOW_MAKE = $(MAKE) --no-print-directory -f $(CARNAC_ROOT)/flow/flow.mk

# ORFS FOR ONE BLOCK
# Block B is configured in flow/B/config.mk, and its results go to
# $(FLOW_BUILD)/B/{results,logs,reports,objects}. The platform sets
# DONT_USE_CELLS unconditionally, so the list goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. A fixed thread
# count a level keeps runs repeatable, since the detailed router's result
# depends on it: FLOW_THREADS (8) for the partition, FLOW_THREADS_carnac_rtr
# (14) for the top, whose detailed route took 1 h 44 min at eight threads and
# about 31 GB, most of it routing data built up in the first pass.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW_THREADS ?= 8
FLOW_THREADS_carnac_rtr ?= 14
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CARNAC_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  NUM_CORES=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
flow_results = $(FLOW_BUILD)/$(1)/results
flow_logs = $(FLOW_BUILD)/$(1)/logs

.PHONY: %-synth %-floorplan %-global-place %-place %-place-report %-clean
%-synth:
	$(call orfs,$*) synth
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/cell_counts.tcl RUN_LOG_NAME_STEM=cell_counts_synth run

%-floorplan: %-synth
	$(call orfs,$*) floorplan

%-global-place: %-floorplan
	$(call orfs,$*) $(call flow_results,$*)/3_3_place_gp.odb

%-place: %-floorplan
	$(call orfs,$*) place
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/cell_counts.tcl RUN_LOG_NAME_STEM=cell_counts_place COUNT_STAGE=3_place run

%-place-report: %-place
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=place_report run

%-clean:
	rm -rf $(FLOW_BUILD)/$*

# CLOCK TREE, ROUTING AND GDS
.PHONY: %-cts %-grt %-route %-final
%-cts: %-place
	$(call orfs,$*) cts

%-grt: %-cts
	$(call orfs,$*) $(call flow_results,$*)/5_1_grt.odb

%-route: %-cts
	$(call orfs,$*) route

%-final: %-route
	$(call orfs,$*) finish

# ECO on the routed database (eco.mk): make B-eco, then B-final.
include $(CARNAC_ROOT)/flow/eco.mk

# Hand-off views of a routed level (handoff.mk): make handoff.
include $(CARNAC_ROOT)/flow/handoff.mk

# The 1,250 ps revision by timing ECO rounds (eco_revision.mk).
include $(CARNAC_ROOT)/flow/eco_revision.mk

# LAYOUT PICTURE
# Placed cells by kind, drawn by klayout from a DEF. PICTURE names the PNG.
.PHONY: %-picture
%-picture: %-place
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/place_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE=$(abspath $(or $(PICTURE),$(FLOW_BUILD)/$*/reports/$*_place.png)) run

# PARTITION VIEWS
# LEF and one Liberty per corner, for the top: from the placed database for
# early top work, and from the routed one with its SPEF for the final views.
.PHONY: %-abstract %-final-abstract
%-abstract: %-place
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow run
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_CORNER=typical run
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_CORNER=fast run

# The flow's run target pipes the log through tee, which hides a script's
# error: the old views go first, and each view and clock table must be there
# after its run.
%-final-abstract: %-final
	cd $(call flow_results,$*) && rm -f $*.lef $*_slow.lib $*_typical.lib $*_fast.lib $*_slow_clock.txt $*_typical_clock.txt $*_fast_clock.txt
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_final_slow ABSTRACT_CORNER=slow ABSTRACT_STAGE=6_final run
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_final_typical ABSTRACT_CORNER=typical ABSTRACT_STAGE=6_final run
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_final_fast ABSTRACT_CORNER=fast ABSTRACT_STAGE=6_final run
	for file in $*.lef $*_slow.lib $*_typical.lib $*_fast.lib $*_slow_clock.txt $*_typical_clock.txt $*_fast_clock.txt; do \
	  test -s $(call flow_results,$*)/$$file || { echo "$*-final-abstract: $$file not written (logs/abstract_final_*.log)"; exit 1; }; done

# CHECKS
# ci-checks fails on any warning while the committed SDC is read (a name that
# matches nothing) and on what ci_checks.tcl finds. check-floorplan holds the
# placed design and its settings to the floorplan and scan targets.
CHECK_STAGE ?= 3_place
.PHONY: %-ci-checks %-check-floorplan ci-flow test-check-floorplan
%-ci-checks:
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_STAGE=$(CHECK_STAGE) run
	awk '/SDC READ BEGIN/ {inside = 1} /SDC READ END/ {inside = 0} inside && /WARNING|ERROR/ {print; bad = 1} END {exit bad}' \
	  $(call flow_logs,$*)/ci_checks.log

%-check-floorplan:
	FLOORPLAN_DB=$(call flow_results,$*)/$(CHECK_STAGE).odb FLOORPLAN_CONFIG=$(CARNAC_ROOT)/flow/$*/config.mk \
	  openroad -no_init -threads 4 -exit $(CARNAC_ROOT)/scripts/check_floorplan.tcl

# The partition through detailed placement, then both checks. Detailed
# placement is needed for check_placement and for the grid's connectivity.
# The stock metrics reports are left out to save time.
ci-flow:
	$(FLOW_MAKE) mesh_port-place SKIP_REPORT_METRICS=1
	$(FLOW_MAKE) mesh_port-ci-checks CHECK_STAGE=3_place
	$(FLOW_MAKE) mesh_port-check-floorplan CHECK_STAGE=3_place
	$(FLOW_MAKE) test-check-floorplan

# The floorplan check must fail on a configuration that routes on M7, and on
# a link pin moved off its twin, and name each miss.
test-check-floorplan:
	FLOORPLAN_DB=$(call flow_results,mesh_port)/3_place.odb \
	  FLOORPLAN_CONFIG=$(CARNAC_ROOT)/tests/cases/mesh_port_wrong_layer.mk \
	  openroad -no_init -threads 4 -exit $(CARNAC_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/mesh_port/wrong_layer.log 2>&1; test $$? -eq 1
	grep "MISS MAX_ROUTING_LAYER is M7" $(FLOW_BUILD)/mesh_port/wrong_layer.log
	FLOORPLAN_DB_IN=$(call flow_results,mesh_port)/3_place.odb FLOORPLAN_DB_OUT=$(FLOW_BUILD)/mesh_port/link_pair.odb \
	  openroad -no_init -exit $(CARNAC_ROOT)/tests/cases/checks_link_pair.tcl > $(FLOW_BUILD)/mesh_port/link_pair_case.log 2>&1
	FLOORPLAN_DB=$(FLOW_BUILD)/mesh_port/link_pair.odb FLOORPLAN_CONFIG=$(CARNAC_ROOT)/flow/mesh_port/config.mk \
	  openroad -no_init -threads 4 -exit $(CARNAC_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/mesh_port/link_pair.log 2>&1; test $$? -eq 1
	grep "MISS link pin link_out_data\[0\] (M3) does not stand over link_in_data\[0\] (M5)" $(FLOW_BUILD)/mesh_port/link_pair.log
