# Carnac-RTR build. Flow results go to build/flow/<level>/.
SIGNOFF ?= signoff
LEVELS = mesh_port carnac_rtr

include flow/flow.mk
include flow/carnac_rtr/carnac_rtr.mk
include flow/checks.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-bench ci-levels model bench bench-vc6 unit

help:
	@echo "make ci          checks run by CI (bench, partition through placement, early sign-off, floorplan check)"
	@echo "make bench       sign-off lock, design and bench on both levels"
	@echo "make bench-vc6   threshold, escape hop, alive pulse and register reset tests of the top bench at VC_COUNT = 6"
	@echo "make model       Murphi models (needs rumur)"
	@echo "make signoff     both revisions of both levels to GDS, own checks and sign-off (see README)"
	@echo "make unit        unit benches of the allocators, route compute, local link and reset synchronizer"
	@echo "make mesh_port-place carnac_rtr-place   placement of each level"
	@echo "make handoff     GDS, LEF, netlist, SPEF, Liberty and resolved SDC of each routed level"

# BENCH AND DESIGN CHECKS
# The partition is tested where it stands, by the top's bench, so CI runs that
# bench once, on the top; make bench runs it for both configurations. The
# partition's own bench (tb/mesh_port_tb.sv) runs under its coverage and
# mutants checks.
#
# test=pointer_lock_second fails while the switch pointers can still lock
# (a listed miss, signoff/pending), and coverage and mutants need every run
# to pass. CI runs the top's bench, coverage and mutants on the regression
# variant, whose bench leaves that one test out, and checks that the test
# still fails on the full bench.
REGRESSION_DESIGN = build/signoff/design_regression.json
KNOWN_MISS = pointer_lock_second
ci-bench: unit bench-vc6
	$(SIGNOFF) run signoff/mesh_port.toml --only lock,design,coverage,mutants --out build/signoff/ci-mesh_port
	mkdir -p build/signoff
	python3 scripts/regression_design.py design.json $(KNOWN_MISS) $(REGRESSION_DESIGN)
	$(SIGNOFF) run signoff/carnac_rtr.toml -D variant=regression -D design=$(REGRESSION_DESIGN) --only lock,design,bench,coverage,mutants --out build/signoff/ci-carnac_rtr-regression
	! $(SIGNOFF) run signoff/carnac_rtr.toml --only bench --out build/signoff/ci-carnac_rtr-full > build/signoff/ci-carnac_rtr-full.log 2>&1
	test "$$(grep -c '^ *fail run/' build/signoff/ci-carnac_rtr-full.log)" = 1
	grep -q '^ *fail run/.*1 of 2 tests failed.* $(KNOWN_MISS): fixed three-VC requests stay below' build/signoff/ci-carnac_rtr-full.log
	@echo "ci-bench: the listed miss $(KNOWN_MISS) fails on the full bench, as listed"

# UNIT BENCHES
UNIT_TESTS = vc_alloc route_compute route_permits local_link reset_sync
unit:
	for test in $(UNIT_TESTS); do \
	  bash tests/unit/$$test/run.sh rtl build/unit/$$test > build/unit-$$test.log 2>&1 || { tail -n 20 build/unit-$$test.log; exit 1; }; \
	  grep -h -E "^[a-z_]*:? *[0-9]+ passed" build/unit-$$test.log | tail -n 1; \
	done

bench:
	$(SIGNOFF) run signoff/mesh_port.toml --only lock,design,bench --out build/signoff/bench-mesh_port
	$(SIGNOFF) run signoff/carnac_rtr.toml --only lock,design,bench --out build/signoff/bench-carnac_rtr

# The sign-off bench cannot override parameters, so this build edits
# VC_COUNT in a copy of rtl/ (as scripts/vc_count.sh does).
bench-vc6:
	bash scripts/bench_vc_count.sh 6 rtl build/bench_vc_count/v6

# EARLY SIGN-OFF
# The partition on its placed database, the top on its synthesized netlist.
# The bench runs beside the flow. The top's synthesis needs the partition's
# views, so it follows the partition's placement, beside its early run.
ci:
	mkdir -p build/ci
	( $(MAKE) --no-print-directory ci-bench > build/ci/bench.log 2>&1; echo $$? > build/ci/bench.rc ) & \
	( $(MAKE) --no-print-directory ci-levels > build/ci/levels.log 2>&1; echo $$? > build/ci/levels.rc ) & \
	wait
	tail -n 4 build/ci/bench.log build/ci/levels.log
	test "$$(cat build/ci/bench.rc build/ci/levels.rc | tr -d '\n')" = "00"

ci-levels: ci-flow
	( $(SIGNOFF) run signoff/mesh_port.toml --early build/flow/mesh_port/results/3_place.odb --out build/signoff/early-mesh_port > build/ci/early-mesh_port.log 2>&1; echo $$? > build/ci/early-mesh_port.rc ) & \
	( $(MAKE) --no-print-directory mesh_port-dft-layout test-dft-layout test-eco-touched > build/ci/checks.log 2>&1; echo $$? > build/ci/checks.rc ) & \
	( $(MAKE) --no-print-directory carnac_rtr-synth > build/ci/top.log 2>&1 && \
	  $(SIGNOFF) run signoff/carnac_rtr.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early-carnac_rtr > build/ci/early-carnac_rtr.log 2>&1; echo $$? > build/ci/early-carnac_rtr.rc ) & \
	wait
	tail -n 3 build/ci/early-mesh_port.log build/ci/early-carnac_rtr.log build/ci/checks.log
	test "$$(cat build/ci/early-mesh_port.rc build/ci/early-carnac_rtr.rc build/ci/checks.rc | tr -d '\n')" = "000"

# FULL SIGN-OFF
# Both levels to GDS from a clean build folder, each with the hold ECO on its
# routed database (flow/eco.mk), the own checks on the final databases and
# the sign-off command on each level, the partition first; then the 1,250 ps
# revision: the ECO rounds of eco/ on each level's routed base (the
# partition first, so that the top's rounds read its ECO views), the touched
# count, the own checks and the sign-off of each level's -eco configuration,
# and flat timing at 1,250 ps. A failed check or verdict is noted and the run
# goes on, so that one run gives every level's verdict; a build step that
# fails stops it.
SIGNOFF_MISSES = build/signoff/misses.txt
ECO_CHECKS = CHECK_STAGE=6_final FLOW_BUILD=$(ECO_FLOW_BUILD) CHECKS_BUILD=$(CARNAC_ROOT)/build/checks-eco
.PHONY: signoff signoff-base signoff-eco
signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory signoff-base
	$(MAKE) --no-print-directory signoff-eco
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make signoff: failed:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "make signoff: every level and script passed at both revisions"

signoff-base:
	mkdir -p build/signoff
	$(MAKE) --no-print-directory mesh_port-eco
	$(MAKE) --no-print-directory mesh_port-final-abstract
	$(MAKE) --no-print-directory mesh_port-dft-layout CHECK_STAGE=6_final || echo "mesh_port own layout checks" >> $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/mesh_port.toml --out build/signoff/mesh_port || echo "mesh_port sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory mesh_port-slack-eco || echo "mesh_port slack at 1,250 ps not read" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory carnac_rtr-eco MESH_PORT_VIEWS_FROM=mesh_port-final-abstract
	$(MAKE) --no-print-directory carnac_rtr-final MESH_PORT_VIEWS_FROM=mesh_port-final-abstract
	$(MAKE) --no-print-directory carnac_rtr-dft-layout CHECK_STAGE=6_final || echo "carnac_rtr own layout checks" >> $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/carnac_rtr.toml --out build/signoff/carnac_rtr || echo "carnac_rtr sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory carnac_rtr-slack-eco || echo "carnac_rtr slack at 1,250 ps not read" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory flat-timing || echo "flat timing" >> $(SIGNOFF_MISSES)

signoff-eco:
	mkdir -p build/signoff
	$(MAKE) --no-print-directory mesh_port-eco-rounds
	$(MAKE) --no-print-directory mesh_port-eco-final
	$(MAKE) --no-print-directory mesh_port-eco-touched || echo "mesh_port ECO touched count" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory mesh_port-dft-layout $(ECO_CHECKS) || echo "mesh_port-eco own layout checks" >> $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/mesh_port-eco.toml --out build/signoff/mesh_port-eco || echo "mesh_port-eco sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory carnac_rtr-eco-rounds
	$(MAKE) --no-print-directory carnac_rtr-eco-final
	$(MAKE) --no-print-directory carnac_rtr-eco-touched || echo "carnac_rtr ECO touched count" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory carnac_rtr-dft-layout $(ECO_CHECKS) || echo "carnac_rtr-eco own layout checks" >> $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/carnac_rtr-eco.toml --out build/signoff/carnac_rtr-eco || echo "carnac_rtr-eco sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory flat-timing-eco || echo "flat timing at 1,250 ps" >> $(SIGNOFF_MISSES)

# FLAT TIMING
# Both levels' sign-off netlists and SPEFs linked flat, one corner a session:
# the base at 1,300 ps, and the ECO revision's sign-off folders at 1,250 ps.
.PHONY: flat-timing flat-timing-eco
flat-timing:
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_TOP=build/signoff/carnac_rtr FLAT_BLOCK=build/signoff/mesh_port \
	    sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > build/signoff/flat_$$corner.log 2>&1; \
	  grep -E "^FLAT" build/signoff/flat_$$corner.log; \
	  grep -q "^FLAT DONE" build/signoff/flat_$$corner.log || exit 1; \
	done
	! grep -h -E "^FLAT .* slack +-" build/signoff/flat_slow.log build/signoff/flat_fast.log

flat-timing-eco:
	for corner in slow fast; do \
	  CLK_PERIOD_PS=1250 FLAT_CORNER=$$corner FLAT_TOP=build/signoff/carnac_rtr-eco FLAT_BLOCK=build/signoff/mesh_port-eco \
	    sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > build/signoff/flat_eco_$$corner.log 2>&1; \
	  grep -E "^FLAT" build/signoff/flat_eco_$$corner.log; \
	  grep -q "^FLAT DONE" build/signoff/flat_eco_$$corner.log || exit 1; \
	done
	! grep -h -E "^FLAT .* slack +-" build/signoff/flat_eco_slow.log build/signoff/flat_eco_fast.log

model:
	$(MAKE) -C model model
