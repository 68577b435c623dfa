FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK = $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/asap7/kellswater_gre/base
REPORTS = $(FLOW_WORK)/reports/asap7/kellswater_gre/base
LOGS = $(FLOW_WORK)/logs/asap7/kellswater_gre/base

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
# DFFHQx4 has no scan twin, and the scan flops stay free for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route finish flow-clean
synth:
	$(ORFS) synth
floorplan: synth
	$(ORFS) floorplan
place: floorplan
	$(ORFS) place
cts: place
	$(ORFS) cts
route: cts
	$(ORFS) route
finish: route
	$(ORFS) finish
flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# project checks on the placed database
PLACED = $(RESULTS)/3_place.odb

.PHONY: placed-report slvt-share accumulator-exceptions check-floorplan
placed-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_report
slvt-share:
	scripts/slvt_share $(PLACED)
accumulator-exceptions:
	scripts/accumulator_exceptions $(PLACED)
check-floorplan:
	scripts/check_floorplan $(PLACED)

# sign-off
.PHONY: signoff-lock signoff-early
signoff-lock:
	signoff validate signoff/kellswater_gre.toml
	signoff run signoff/kellswater_gre.toml --only lock,design --out build/flow/signoff_lock
signoff-early:
	signoff run signoff/kellswater_gre.toml --early $(PLACED) --out build/flow/signoff_early

# ECO round on the routed design (flow/eco.tcl), as the variant eco: it reads the base variant's
# final database and writes its own 6_1_fill.odb, from which the flow's final report and GDS run.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/kellswater_gre/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/kellswater_gre/eco
ECO_CORES ?= 8

.PHONY: eco do-eco
eco: finish
	$(MAKE) do-eco
do-eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	rm -f $(ECO_RESULTS)/eco_swaps.txt $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $(ECO_RESULTS)/eco_swaps.txt
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# the whole sign-off of the ECO'd design, then the project's own checks on it
# Every check runs, and the target fails at the end if any one of them failed.
FINAL = $(ECO_RESULTS)/6_final.odb
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-run own-checks clock-report final-paths
final-paths:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/report_final_paths.tcl RUN_LOG_NAME_STEM=6_final_paths

clock-report:
	rm -f $(ECO_LOGS)/6_clock_report.log
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/report_clock_final.tcl RUN_LOG_NAME_STEM=6_clock_report
	grep -q "^clock report: PASS" $(ECO_LOGS)/6_clock_report.log

signoff: eco
	$(MAKE) signoff-run own-checks

signoff-run:
	signoff run signoff/kellswater_gre.toml -j $(SIGNOFF_CORES) --out build/signoff/full --record

own-checks:
	@status=0; \
	tests/scan/run.sh $(ECO_RESULTS)/6_final.v $(REPORTS)/scan_chains.txt || status=1; \
	tests/xprop/run.sh || status=1; \
	scripts/slvt_share $(FINAL) || status=1; \
	scripts/check_floorplan $(FINAL) || status=1; \
	$(MAKE) clock-report || status=1; \
	scripts/accumulator_exceptions $(FINAL) || status=1; \
	exit $$status

# continuous integration: model tests, the four-state reset run, the bench with its mutants and coverage,
# and the flow through global placement with its report checks. The checks run in the background beside
# the flow, their output is kept in build/ci/checks.log and shown after the flow, and either failing
# fails the target. They run niced, because synthesis is single-threaded and sets the length of the run.
.PHONY: ci ci-checks model-test xprop ci-signoff ci-flow
ci:
	@mkdir -p build/ci
	@nice -n 10 $(MAKE) --no-print-directory -k ci-checks > build/ci/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow_status=$$?; \
	wait $$checks; checks_status=$$?; \
	echo "model tests, four-state reset run and sign-off checks (build/ci/checks.log):"; \
	cat build/ci/checks.log; \
	if [ $$flow_status -ne 0 ]; then echo "FAIL ci-flow"; fi; \
	if [ $$checks_status -ne 0 ]; then echo "FAIL ci-checks"; fi; \
	[ $$flow_status -eq 0 ] && [ $$checks_status -eq 0 ]

ci-checks: model-test xprop ci-signoff

model-test:
	python3 -m pytest -q model

xprop:
	tests/xprop/run.sh

# four cores, so that synthesis and placement keep theirs
ci-signoff:
	signoff run signoff/kellswater_gre.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# CI's flow ends in the early sign-off and the floorplan check, which read constraints, taps, the
# floorplan and the scan flops but no slack, so it places for legality alone. The floorplan removes the
# synthesis buffers instead of repairing setup, as the release flow does ahead of its timing-driven
# placement. Global placement is neither timing- nor routability-driven, and the stage reports, the slew
# repair of 3_4 and the setup repair and optimization before and in detailed placement are left out.
# Steps 3_1 and 3_2 are replaced by a copy, because flow/pins.tcl places every pin and they only rewrite
# the database. The stages go to the variant ci, so that no later release stage in the same folder starts
# from them.
CI_RESULTS = $(FLOW_WORK)/results/asap7/kellswater_gre/ci
CI_REPORTS = $(FLOW_WORK)/reports/asap7/kellswater_gre/ci
CI_LOGS = $(FLOW_WORK)/logs/asap7/kellswater_gre/ci
CI_ORFS = $(ORFS) FLOW_VARIANT=ci
ci-flow: NUM_CORES = 6

ci-flow:
	$(CI_ORFS) synth
	$(CI_ORFS) SKIP_REPORT_METRICS=1 REMOVE_ABC_BUFFERS=1 do-floorplan
	cp $(CI_RESULTS)/2_floorplan.odb $(CI_RESULTS)/3_2_place_iop.odb
	$(CI_ORFS) SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 do-3_3_place_gp
	scripts/flow_reports $(CI_LOGS) $(CI_REPORTS)
	cp $(CI_RESULTS)/3_3_place_gp.odb $(CI_RESULTS)/3_4_place_resized.odb
	$(CI_ORFS) SKIP_REPORT_METRICS=1 PRE_DETAIL_PLACE_TCL= ENABLE_DPO=0 do-3_5_place_dp
	signoff run signoff/kellswater_gre.toml --early $(CI_RESULTS)/3_5_place_dp.odb --out build/flow/signoff_early
	scripts/check_floorplan $(CI_RESULTS)/3_5_place_dp.odb
