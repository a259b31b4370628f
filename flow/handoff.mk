# HAND-OFF VIEWS
# A level's delivery from its finished flow results, in
# $(HANDOFF_OUT)/$(HANDOFF_REVISION)/<level>/:
#
#   <level>.gds, <level>.v          copies of 6_final.gds and 6_final.v
#   <level>.lef                     the partition's from its flow, the top's written here
#   <level>_{slow,typical,fast}.lib one OpenROAD session a corner, on the routed SPEF
#   <level>_{slow,typical,fast}.spef
#   <level>_{func,shift}.sdc        each mode's SDC, resolved on the final database
#
# The kit's extraction rules hold one process corner, so the three SPEF files
# are copies of the one routed extraction (6_final.spef), and every Liberty
# view is timed on it. make handoff delivers both revisions: the base from
# build/flow, and the ECO revision from build/flow-eco with the core clock at
# 1,250 ps (CLK_PERIOD_PS), so that its Liberty and SDC carry that period.
# One revision alone: make handoff-revision HANDOFF_REVISION=base|eco.
HANDOFF_REVISION ?= base
handoff_flow_base = $(FLOW_BUILD)
handoff_flow_eco = $(ECO_FLOW_BUILD)
handoff_period_base =
handoff_period_eco = CLK_PERIOD_PS=$(ECO_PERIOD_PS)
HANDOFF_FLOW ?= $(handoff_flow_$(HANDOFF_REVISION))
HANDOFF_OUT ?= $(CARNAC_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

handoff_dir = $(HANDOFF_OUT)/$(HANDOFF_REVISION)/$(1)
handoff_work = $(HANDOFF_OUT)/$(HANDOFF_REVISION)/work/$(1)
handoff_results = $(HANDOFF_FLOW)/$(1)/results
handoff_sdc_func = $(CARNAC_ROOT)/constraints/$(1).sdc
handoff_sdc_shift = $(CARNAC_ROOT)/constraints/$(1).shift.sdc

# The flow folder is only read: results come from HANDOFF_FLOW, and each
# session's logs and scratch go to the hand-off's own work folder.
handoff_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CARNAC_ROOT)/flow/$(1)/config.mk \
  RESULTS_DIR=$(call handoff_results,$(1)) \
  WORK_HOME=$(call handoff_work,$(1)) \
  LOG_DIR=$(call handoff_work,$(1))/logs \
  REPORTS_DIR=$(call handoff_work,$(1))/reports \
  OBJECTS_DIR=$(call handoff_work,$(1))/objects \
  NUM_CORES=$(HANDOFF_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  HANDOFF_DIR=$(call handoff_dir,$(1)) \
  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
  $(handoff_period_$(HANDOFF_REVISION)) $(handoff_settings_$(1))

# The top is timed on the partition's hand-off views of the same revision.
handoff_settings_carnac_rtr = MESH_PORT_VIEWS=$(call handoff_dir,mesh_port) HANDOFF_LEF=1

handoff_inputs = $(addprefix $(call handoff_results,$(1))/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
  $(call handoff_sdc_func,$(1)) $(call handoff_sdc_shift,$(1)) $(handoff_inputs_$(1))
handoff_inputs_mesh_port = $(call handoff_results,mesh_port)/mesh_port.lef
handoff_inputs_carnac_rtr = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,mesh_port)/mesh_port_$(corner).lib)
handoff_outputs = $(addprefix $(call handoff_dir,$(1))/$(1),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-revision %-handoff
handoff:
	$(FLOW_MAKE) handoff-revision HANDOFF_REVISION=base
	$(FLOW_MAKE) handoff-revision HANDOFF_REVISION=eco

handoff-revision:
	$(FLOW_MAKE) mesh_port-handoff HANDOFF_REVISION=$(HANDOFF_REVISION)
	$(FLOW_MAKE) carnac_rtr-handoff HANDOFF_REVISION=$(HANDOFF_REVISION)

%-handoff:
	@missing=0; for file in $(call handoff_inputs,$*); do \
	  test -s $$file || { echo "$*-handoff: missing or empty input $$file"; missing=1; }; \
	done; exit $$missing
	@if [ $* = mesh_port ] && [ $(call handoff_results,$*)/6_final.odb -nt $(call handoff_results,$*)/mesh_port.lef ]; then \
	  echo "$*-handoff: mesh_port.lef is older than 6_final.odb (make mesh_port-final-abstract writes it)"; exit 1; fi
	rm -rf $(call handoff_dir,$*) $(call handoff_work,$*)
	mkdir -p $(call handoff_dir,$*) $(call handoff_work,$*)/logs

# layout, netlist and parasitics
	cp $(call handoff_results,$*)/6_final.gds $(call handoff_dir,$*)/$*.gds
	cp $(call handoff_results,$*)/6_final.v $(call handoff_dir,$*)/$*.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_results,$*)/6_final.spef $(call handoff_dir,$*)/$*_$$corner.spef || exit 1; \
	done
	if [ $* = mesh_port ]; then cp $(call handoff_results,$*)/mesh_port.lef $(call handoff_dir,$*)/; fi

# timing views and constraints
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/handoff_liberty.tcl \
	    RUN_LOG_NAME_STEM=liberty_$$corner HANDOFF_CORNER=$$corner run > /dev/null || \
	    { tail -n 20 $(call handoff_work,$*)/logs/liberty_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(call handoff_sdc_func,$*); [ $$mode = func ] || sdc=$(call handoff_sdc_shift,$*); \
	  $(call handoff_orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/flow/common/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$$mode HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc run > /dev/null || \
	    { tail -n 20 $(call handoff_work,$*)/logs/sdc_$$mode.log; exit 1; }; \
	done

# output check
	@missing=0; for file in $(call handoff_outputs,$*); do \
	  test -s $$file || { echo "$*-handoff: missing or empty output $$file"; missing=1; }; \
	done; exit $$missing
	@for corner in $(HANDOFF_CORNERS); do \
	  grep -q "cell (\"$*\")" $(call handoff_dir,$*)/$*_$$corner.lib || { echo "$*-handoff: no cell $* in $*_$$corner.lib"; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  grep -q "^create_clock" $(call handoff_dir,$*)/$*_$$mode.sdc || { echo "$*-handoff: no clock in $*_$$mode.sdc"; exit 1; }; \
	done
	@ls -l $(call handoff_outputs,$*)
