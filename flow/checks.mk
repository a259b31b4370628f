# DFT AND LAYOUT CHECKS
# Scan shift, reset to known outputs, SLVT share and channel widths, on the
# flow database of CHECK_STAGE. Netlists are written from that database to
# CHECKS_BUILD. The top's netlist is simulated with the partition's.
CHECKS_BUILD ?= $(CARNAC_ROOT)/build/checks
check_netlist = $(CHECKS_BUILD)/$(1)_$(CHECK_STAGE).v
scan_chains_mesh_port = 4
scan_chains_carnac_rtr = 24
check_netlists_mesh_port = $(call check_netlist,mesh_port)
check_netlists_carnac_rtr = $(call check_netlist,carnac_rtr) $(call check_netlist,mesh_port)

.PHONY: %-netlist %-scan-shift %-reset-check %-check-layout %-dft-layout
.PHONY: test-scan-shift test-reset-check test-check-layout test-check-feed test-dft-layout

%-netlist:
	mkdir -p $(CHECKS_BUILD)
	NETLIST_DB=$(call flow_results,$*)/$(CHECK_STAGE).odb NETLIST_FILE=$(call check_netlist,$*) \
	  openroad -no_init -exit $(CARNAC_ROOT)/scripts/write_netlist.tcl > $(CHECKS_BUILD)/$*_netlist.log

carnac_rtr-scan-shift carnac_rtr-reset-check: mesh_port-netlist

%-scan-shift: %-netlist
	SCAN_WORK=$(CHECKS_BUILD)/scan_shift_$* \
	  $(CARNAC_ROOT)/scripts/scan_shift.sh $(scan_chains_$*) $(check_netlists_$*)

%-reset-check: %-netlist
	RESET_WORK=$(CHECKS_BUILD)/reset_check_$* $(CARNAC_ROOT)/scripts/reset_check.py $(check_netlists_$*)

%-check-layout:
	LAYOUT_DB=$(call flow_results,$*)/$(CHECK_STAGE).odb LAYOUT_STAGE=$(CHECK_STAGE) \
	  openroad -no_init -threads 4 -exit $(CARNAC_ROOT)/scripts/check_layout.tcl

%-dft-layout: %-scan-shift %-reset-check %-check-layout
	@echo "$*: scan shift, reset check and layout check pass"

# The top's M7 straps must cross every partition copy's M6 pins exactly at the partition's
# drop sources.
.PHONY: carnac_rtr-check-feed
carnac_rtr-check-feed:
	ODB=$(call flow_results,carnac_rtr)/$(CHECK_STAGE).odb SOURCES=$(CARNAC_ROOT)/signoff/mesh_port.sources.toml \
	  openroad -no_init -exit $(CARNAC_ROOT)/scripts/check_port_feed.tcl

carnac_rtr-dft-layout: carnac_rtr-check-feed

# TESTS OF THE CHECKS
# Each check must fail on a bad input, and name the miss.
test-dft-layout: test-scan-shift test-reset-check test-check-layout test-check-feed test-flat-timing

# One chain link of the placed partition tied to scan_en
test-scan-shift: mesh_port-netlist
	awk '/\.SI\(/ && ++count == 2000 {sub(/\.SI\([^)]*\)/, ".SI(scan_en)")} 1' \
	  $(call check_netlist,mesh_port) > $(CHECKS_BUILD)/mesh_port_broken_chain.v
	SCAN_WORK=$(CHECKS_BUILD)/scan_shift_broken $(CARNAC_ROOT)/scripts/scan_shift.sh 4 \
	  $(CHECKS_BUILD)/mesh_port_broken_chain.v > $(CHECKS_BUILD)/scan_shift_broken.log 2>&1; test $$? -eq 1
	grep "FAIL, nothing came out" $(CHECKS_BUILD)/scan_shift_broken.log
	grep "on chains [0-9]*, FAIL" $(CHECKS_BUILD)/scan_shift_broken.log

# A control output from a flop without reset, and one left undriven
test-reset-check:
	mkdir -p $(CHECKS_BUILD)
	RESET_WORK=$(CHECKS_BUILD)/reset_check_bad $(CARNAC_ROOT)/scripts/reset_check.py \
	  $(CARNAC_ROOT)/tests/cases/checks_reset_x.v > $(CHECKS_BUILD)/reset_check_bad.log 2>&1; test $$? -eq 1
	grep "link_out_valid: 0 of 32 samples unknown, PASS" $(CHECKS_BUILD)/reset_check_bad.log
	grep "link_out_head: 32 of 32 samples unknown, FAIL" $(CHECKS_BUILD)/reset_check_bad.log
	grep "link_out_alive: 32 of 32 samples unknown, FAIL" $(CHECKS_BUILD)/reset_check_bad.log

# Four partitions, two SRAMs and three cells on a rectangular die, with one
# wide channel, two SLVT cells of three, two swapped link bits, a link pin
# with no facing pin and one east-west pair that faces correctly; then a
# nearly empty partition
test-check-layout:
	mkdir -p $(CHECKS_BUILD)
	FLOW_HOME=$(FLOW_HOME) CASES=$(CARNAC_ROOT)/tests/cases LAYOUT_DB=$(CHECKS_BUILD)/checks_channels.odb \
	  openroad -no_init -exit $(CARNAC_ROOT)/tests/cases/checks_channels.tcl > $(CHECKS_BUILD)/checks_channels.log 2>&1
	LAYOUT_DB=$(CHECKS_BUILD)/checks_channels.odb openroad -no_init -exit $(CARNAC_ROOT)/scripts/check_layout.tcl \
	  > $(CHECKS_BUILD)/check_layout_bad.log 2>&1; test $$? -eq 1
	grep "MISS SLVT share 66.7% above 32%" $(CHECKS_BUILD)/check_layout_bad.log
	grep "MISS channel u_port_w to u_port_n is 20.00 um" $(CHECKS_BUILD)/check_layout_bad.log
	grep -c "^channel" $(CHECKS_BUILD)/check_layout_bad.log | grep -x 5
	grep "MISS outline is not a 340.00 um square less a 136.00 um southwest notch" $(CHECKS_BUILD)/check_layout_bad.log
	grep "MISS u_port_e bottom at 100.00 um outside 166.00 to 163.00 um" $(CHECKS_BUILD)/check_layout_bad.log
	grep "link pins: 9, 4 facing pairs compared" $(CHECKS_BUILD)/check_layout_bad.log
	grep "MISS link pin link_s_in_data\[0\] at x 150.297 um on M3, facing link_n_out_data\[0\] at x 150.009 um on M3" $(CHECKS_BUILD)/check_layout_bad.log
	grep "MISS link pin link_s_in_data\[1\] at x 150.009 um on M3, facing link_n_out_data\[1\] at x 150.297 um on M3" $(CHECKS_BUILD)/check_layout_bad.log
	grep "MISS link pin link_n_in_data\[0\] has no facing pin link_s_out_data\[0\]" $(CHECKS_BUILD)/check_layout_bad.log
	! grep "MISS link pin link_[ew]_" $(CHECKS_BUILD)/check_layout_bad.log
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DB=$(CHECKS_BUILD)/checks_utilization.odb \
	  openroad -no_init -exit $(CARNAC_ROOT)/tests/cases/checks_utilization.tcl > $(CHECKS_BUILD)/checks_utilization.log 2>&1
	LAYOUT_DB=$(CHECKS_BUILD)/checks_utilization.odb LAYOUT_STAGE=6_final openroad -no_init -exit $(CARNAC_ROOT)/scripts/check_layout.tcl \
	  > $(CHECKS_BUILD)/check_utilization_bad.log 2>&1; test $$? -eq 1
	grep "MISS utilization 0.1% outside 50.5% to 53.5%" $(CHECKS_BUILD)/check_utilization_bad.log

# Two copies of a small block, the mirrored one with a VDD strap 0.5 um off its place
test-check-feed:
	mkdir -p $(CHECKS_BUILD)
	FLOW_HOME=$(FLOW_HOME) CASES=$(CARNAC_ROOT)/tests/cases FEED_DB=$(CHECKS_BUILD)/checks_feed.odb \
	  openroad -no_init -exit $(CARNAC_ROOT)/tests/cases/checks_feed.tcl > $(CHECKS_BUILD)/checks_feed.log 2>&1
	ODB=$(CHECKS_BUILD)/checks_feed.odb SOURCES=$(CARNAC_ROOT)/tests/cases/checks_feed.sources.toml \
	  openroad -no_init -exit $(CARNAC_ROOT)/scripts/check_port_feed.tcl > $(CHECKS_BUILD)/check_feed_bad.log 2>&1; test $$? -eq 1
	grep "PASS u_port_n VDD: 2 crossings as stated" $(CHECKS_BUILD)/check_feed_bad.log
	grep "FAIL u_port_w VDD: 2 crossings, 1 not stated ({M6 7.300 2.144})" $(CHECKS_BUILD)/check_feed_bad.log

# The flat timing script must fail on a missing partition netlist and name it.
.PHONY: test-flat-timing
test-flat-timing:
	mkdir -p $(CHECKS_BUILD)
	FLAT_CORNER=slow FLAT_TOP=$(CARNAC_ROOT)/tests/cases/no_such_run FLAT_BLOCK=$(CARNAC_ROOT)/tests/cases/no_such_run \
	  sta -no_init -no_splash -exit $(CARNAC_ROOT)/scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_bad.log 2>&1; test $$? -eq 1
	grep "FLAT FAIL: missing .*no_such_run/layout/final.v" $(CHECKS_BUILD)/flat_timing_bad.log

# SLACK AT THE ECO PERIOD
# A signed-off level's setup at 1,250 ps, from its sign-off folder, beside
# the 1,300 ps figure of its sign-off run.
.PHONY: %-slack-eco test-level-slack
%-slack-eco:
	LEVEL=$* LEVEL_OUT=$(CARNAC_ROOT)/build/signoff/$* CLK_PERIOD_PS=1250 PARTITION_VIEWS=$(call flow_results,mesh_port) \
	  sta -no_init -no_splash -threads 4 -exit $(CARNAC_ROOT)/scripts/level_slack.tcl > $(CARNAC_ROOT)/build/signoff/$*_slack_eco.log 2>&1
	grep "^SLACK $* at 1250 ps" $(CARNAC_ROOT)/build/signoff/$*_slack_eco.log

# The top's slack on each group of partition pins at the base period, which
# sets the partition's shares of the switch loop (constraints/budgets.tcl).
.PHONY: carnac_rtr-port-slack
carnac_rtr-port-slack:
	LEVEL=carnac_rtr LEVEL_OUT=$(CARNAC_ROOT)/build/signoff/carnac_rtr CLK_PERIOD_PS=1300 PARTITION_VIEWS=$(call flow_results,mesh_port) \
	  sta -no_init -no_splash -threads 4 -exit $(CARNAC_ROOT)/scripts/level_slack.tcl > $(CARNAC_ROOT)/build/signoff/carnac_rtr_port_slack.log 2>&1
	grep "^PORT 1300" $(CARNAC_ROOT)/build/signoff/carnac_rtr_port_slack.log

# The slack script must fail on a missing sign-off folder and name it.
test-level-slack:
	mkdir -p $(CHECKS_BUILD)
	LEVEL=mesh_port LEVEL_OUT=$(CARNAC_ROOT)/tests/cases/no_such_run CLK_PERIOD_PS=1250 \
	  sta -no_init -no_splash -exit $(CARNAC_ROOT)/scripts/level_slack.tcl > $(CHECKS_BUILD)/level_slack_bad.log 2>&1; test $$? -eq 1
	grep "SLACK FAIL: missing .*no_such_run/layout/final.v" $(CHECKS_BUILD)/level_slack_bad.log
