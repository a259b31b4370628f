# ECO ON THE ROUTED DATABASE
# The ECO repairs what the level's ECO_REPAIR lists
# on 5_2_route.odb and writes its result as
# 5_2_route_eco.odb, which is then copied over 5_2_route.odb, so that the
# stock fill cell step and finish run on the repaired design. Every run
# starts from the router's own database, kept as 5_2_route_pre_eco.odb, which
# is taken again only after global routing has run again.
ECO_SCRIPT = $(CARNAC_ROOT)/flow/common/eco.tcl

.PHONY: %-eco
%-eco: %-cts
	$(call orfs,$*) $(call flow_results,$*)/5_2_route.odb
	$(FLOW_MAKE) $(call flow_results,$*)/5_2_route_eco.odb
	if [ -e $(CARNAC_ROOT)/eco/$*/close.tcl ]; then $(FLOW_MAKE) $(call flow_results,$*)/5_2_route_close.odb; fi

# Make would delete the copy as an intermediate file. Nor may it be taken
# from a 5_2_route.odb that already holds an ECO.
.PRECIOUS: $(FLOW_BUILD)/%/results/5_2_route_pre_eco.odb
$(FLOW_BUILD)/%/results/5_2_route_pre_eco.odb: $(FLOW_BUILD)/%/results/5_1_grt.odb
	@for eco in $(@D)/5_2_route_eco.odb $(@D)/5_2_route_close.odb; do \
	  if [ -e $$eco ] && [ ! $(@D)/5_2_route.odb -nt $$eco ]; then \
	    echo "$(@D)/5_2_route.odb holds an ECO: route again first"; exit 1; fi; done
	cp -p $(@D)/5_2_route.odb $@

$(FLOW_BUILD)/%/results/5_2_route_eco.odb: $(FLOW_BUILD)/%/results/5_2_route_pre_eco.odb \
  $(ECO_SCRIPT) $(CARNAC_ROOT)/flow/common/clock_sinks.tcl $(CARNAC_ROOT)/flow/%/config.mk
	$(call orfs,$*) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco run
	cp -p $@ $(@D)/5_2_route.odb

# A level's closing round (eco/LEVEL/close.tcl), where there is one, runs on
# the ECO stage's result: it may only swap cells for another threshold
# voltage of the same layout (ECO_VT_ONLY), applied with every wire kept
# (flow/common/vt_swap_apply.tcl).
$(FLOW_BUILD)/%/results/5_2_route_close.odb: $(FLOW_BUILD)/%/results/5_2_route_eco.odb \
  $(CARNAC_ROOT)/eco/%/close.tcl $(ECO_SCRIPT) $(CARNAC_ROOT)/flow/common/vt_swap_apply.tcl
	$(call orfs,$*) RUN_SCRIPT=$(CARNAC_ROOT)/eco/$*/close.tcl RUN_LOG_NAME_STEM=5_2_close \
	  ECO_START=$< ECO_RESULT=$@ ECO_TOUCHED=$(@D)/5_2_route_close.touched run
	test -s $@
	cp -p $@ $(@D)/5_2_route.odb
