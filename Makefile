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
# Detailed routing holds most of the block in memory and adds about 0.7 GB a thread (38.6 GB at eight
# threads in route-2, 41.4 GB at twelve in route-1, 43.1 GB at twelve in release-3's trial continuation,
# on a 47 GB machine whose runs keep under 44 GB), so it gets ten threads and the stages before and
# after it eight.
DRT_CORES ?= 10
route: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(DRT_CORES) route
# The base variant's final report and its final database, without its GDS: the ECO stage starts from
# that database and streams its own GDS, which is the one that sign-off reads.
finish: route
	$(ORFS) $(LOGS)/6_report.log $(RESULTS)/6_final.sdc
flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# project checks on the placed database
PLACED = $(RESULTS)/3_place.odb

.PHONY: placed-report slvt-share placed-units accumulator-exceptions check-floorplan region-share
placed-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_report
slvt-share:
	scripts/slvt_share $(PLACED)
placed-units:
	mkdir -p $(REPORTS)
	openroad -python -no_splash -threads 2 -exit scripts/unit_picture.py $(PLACED) $(REPORTS)/3_placed_units.png
accumulator-exceptions:
	scripts/accumulator_exceptions $(PLACED)
check-floorplan:
	scripts/check_floorplan $(PLACED)
region-share:
	scripts/region_share $(PLACED)

# sign-off
.PHONY: signoff-lock signoff-early
signoff-lock:
	signoff validate signoff/kellswater_gre.toml
	signoff run signoff/kellswater_gre.toml --only lock,design --out build/flow/signoff_lock
signoff-early:
	signoff run signoff/kellswater_gre.toml --early $(PLACED) --out build/flow/signoff_early

# ECO round on the routed design, as the variant eco: it reads the base variant's final database,
# reroutes the nets that the base variant's detailed routing left with violations (flow/eco_reroute.py),
# swaps threshold flavors (flow/eco.tcl, flow/eco_skew.tcl, flow/eco_apply.tcl) and writes its own
# 6_1_fill.odb, from which the flow's final report and GDS run.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/kellswater_gre/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/kellswater_gre/eco
ECO_CORES ?= 8
ECO_REROUTE_CORES ?= 4

.PHONY: eco do-eco
eco: finish
	$(MAKE) do-eco
do-eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	rm -f $(ECO_RESULTS)/eco_swaps.txt $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_eco_reroute.txt
	ECO_ROUTE_DRC=$(FLOW_WORK)/reports/asap7/kellswater_gre/base/5_route_drc.rpt \
	  $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_REROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.py RUN_LOG_NAME_STEM=6_eco_reroute
	test -f $(ECO_RESULTS)/6_eco_reroute.txt
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $(ECO_RESULTS)/eco_swaps.txt
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=6_eco_skew
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Bad-input run of the reroute's copy check (scripts/eco_reroute_bad_copy.py): on a copy of the ECO
# stage's input in its own variant, with every copied point moved by 1 nm, flow/eco_reroute.py must stop
# with FLW-1146 and write no summary. Outside `make signoff` and CI.
BAD_COPY = $(FLOW_WORK)/results/asap7/kellswater_gre/eco_bad_copy
.PHONY: eco-reroute-bad-copy
eco-reroute-bad-copy:
	mkdir -p $(BAD_COPY)
	cp $(RESULTS)/6_final.odb $(BAD_COPY)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(BAD_COPY)/6_0_routed.sdc
	rm -f $(BAD_COPY)/6_eco_reroute.txt
	ECO_ROUTE_DRC=$(FLOW_WORK)/reports/asap7/kellswater_gre/base/5_route_drc.rpt \
	  $(ORFS) FLOW_VARIANT=eco_bad_copy NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/eco_reroute_bad_copy.py RUN_LOG_NAME_STEM=6_eco_reroute_bad_copy; \
	  test $$? -ne 0
	grep -q "ERROR FLW-1146" $(FLOW_WORK)/logs/asap7/kellswater_gre/eco_bad_copy/6_eco_reroute_bad_copy.log
	test ! -f $(BAD_COPY)/6_eco_reroute.txt

# Power recovery by threshold (flow/recover_threshold.tcl), a trial stage outside `make signoff`: it reads
# the ECO stage's final database with its extraction as the variant recover, chooses threshold swaps that
# keep setup and hold where they were, and applies them with flow/eco_apply.tcl to 6_1_fill.odb there.
RECOVER_RESULTS = $(FLOW_WORK)/results/asap7/kellswater_gre/recover

.PHONY: recover-trial
recover-trial:
	test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.spef
	mkdir -p $(RECOVER_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(RECOVER_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_final.sdc $(RECOVER_RESULTS)/6_0_routed.sdc
	cp $(ECO_RESULTS)/6_final.spef $(RECOVER_RESULTS)/6_0_routed.spef
	rm -f $(RECOVER_RESULTS)/recover_swaps.txt $(RECOVER_RESULTS)/eco_swaps.txt $(RECOVER_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=recover NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/recover_threshold.tcl RUN_LOG_NAME_STEM=6_recover
	test -f $(RECOVER_RESULTS)/recover_swaps.txt
	cp $(RECOVER_RESULTS)/recover_swaps.txt $(RECOVER_RESULTS)/eco_swaps.txt
	$(ORFS) FLOW_VARIANT=recover NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_recover_apply
	test -s $(RECOVER_RESULTS)/6_1_fill.odb

# the whole sign-off of the ECO'd design, and beside it the project's own checks on it, whose output is
# kept in build/signoff/own_checks.log and shown after the sign-off. Every check runs, and the target
# fails at the end if any one of them failed. Sign-off gets eleven threads and the own checks four.
FINAL = $(ECO_RESULTS)/6_final.odb
SIGNOFF_CORES ?= 11
OWN_CHECK_CORES ?= 4

.PHONY: signoff signoff-run own-checks clock-report final-paths
final-paths:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/report_final_paths.tcl RUN_LOG_NAME_STEM=6_final_paths

# worst endpoints at SS and FF, one corner per session
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/kellswater_gre/eco
SETUP_SPEF ?= $(ECO_RESULTS)/6_final.spef
HOLD_SPEF ?= $(ECO_RESULTS)/6_final.spef
ENDPOINT_CORES ?= 2

.PHONY: worst-endpoints
worst-endpoints:
	rm -f $(ECO_REPORTS)/6_worst_setup_*.txt $(ECO_REPORTS)/6_worst_hold_*.txt
	for mode in func shift; do \
	  ENDPOINT_MODE=$$mode ENDPOINT_SPEF=$(abspath $(SETUP_SPEF)) $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ENDPOINT_CORES) CORNERS=slow \
	    run RUN_SCRIPT=$(CURDIR)/flow/report_worst_endpoints.tcl RUN_LOG_NAME_STEM=6_worst_setup_$$mode || exit 1; \
	  ENDPOINT_MODE=$$mode ENDPOINT_SPEF=$(abspath $(HOLD_SPEF)) $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ENDPOINT_CORES) CORNERS=fast \
	    run RUN_SCRIPT=$(CURDIR)/flow/report_worst_endpoints.tcl RUN_LOG_NAME_STEM=6_worst_hold_$$mode || exit 1; \
	done
	scripts/worst_endpoints $(ECO_REPORTS)/6_worst_setup_func.txt $(ECO_REPORTS)/6_worst_setup_shift.txt \
	  $(ECO_REPORTS)/6_worst_hold_func.txt $(ECO_REPORTS)/6_worst_hold_shift.txt

clock-report:
	rm -f $(ECO_LOGS)/6_clock_report.log
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(OWN_CHECK_CORES) run RUN_SCRIPT=$(CURDIR)/flow/report_clock_final.tcl RUN_LOG_NAME_STEM=6_clock_report
	grep -q "^clock report: PASS" $(ECO_LOGS)/6_clock_report.log

signoff: eco
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory own-checks > build/signoff/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory signoff-run; run_status=$$?; \
	wait $$own; own_status=$$?; \
	echo "own checks (build/signoff/own_checks.log):"; \
	cat build/signoff/own_checks.log; \
	if [ $$run_status -ne 0 ]; then echo "FAIL signoff-run"; fi; \
	if [ $$own_status -ne 0 ]; then echo "FAIL own-checks"; fi; \
	[ $$run_status -eq 0 ] && [ $$own_status -eq 0 ]

signoff-run:
	signoff run signoff/kellswater_gre.toml -j $(SIGNOFF_CORES) --out build/signoff/full --record

own-checks:
	@status=0; \
	tests/scan/run.sh $(ECO_RESULTS)/6_final.v $(REPORTS)/scan_chains.txt || status=1; \
	tests/xprop/run.sh || status=1; \
	scripts/slvt_share $(FINAL) || status=1; \
	scripts/check_floorplan $(FINAL) || status=1; \
	scripts/region_share $(FINAL) || status=1; \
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
	scripts/region_share $(CI_RESULTS)/3_5_place_dp.odb

# hand-off views of the final ECO database of `make signoff`, in build/handoff, each read back by the
# tool that uses it. Liberty models are written, and the netlists timed, one corner to a session, as the
# sign-off times them, because with both corners loaded the fast model takes the slow clock-to-output delays.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_CORES ?= 2
HANDOFF_RUN = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(HANDOFF_CORES) HANDOFF_DIR=$(HANDOFF) run

.PHONY: handoff pin-table
handoff:
	test -s $(FINAL) && test -s $(ECO_RESULTS)/6_final.gds && test -s $(ECO_RESULTS)/6_final.spef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/kellswater_gre.gds
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/kellswater_gre.spef
	test $$(grep -c '^set_driving_cell' constraints/func.sdc) -eq 1
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF)/work/func_model.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	$(HANDOFF_RUN) HANDOFF_MODE=func RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_func
	$(HANDOFF_RUN) HANDOFF_MODE=shift RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_shift
	$(HANDOFF_RUN) CORNERS=slow HANDOFF_CORNER=SS "HANDOFF_PVT=0.63 V, 100 C" \
		RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_SS
	$(HANDOFF_RUN) CORNERS=fast HANDOFF_CORNER=FF "HANDOFF_PVT=0.77 V, 0 C" \
		RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_FF
	$(HANDOFF_RUN) HANDOFF_LEF=$(HANDOFF)/kellswater_gre.lef \
		RUN_SCRIPT=$(CURDIR)/flow/handoff_check_abstract.tcl RUN_LOG_NAME_STEM=handoff_check_abstract
	for corner in slow fast; do \
	  $(HANDOFF_RUN) CORNERS=$$corner HANDOFF_MODE=func HANDOFF_NETLIST=kellswater_gre.v HANDOFF_PHYSICAL=0 \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff_check_netlist.tcl RUN_LOG_NAME_STEM=handoff_check_func_$$corner || exit 1; \
	  $(HANDOFF_RUN) CORNERS=$$corner HANDOFF_MODE=shift HANDOFF_NETLIST=kellswater_gre_physical.v HANDOFF_PHYSICAL=1 \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff_check_netlist.tcl RUN_LOG_NAME_STEM=handoff_check_shift_$$corner || exit 1; \
	done
	scripts/port_arc_table $(HANDOFF)/work/port_arcs.txt build/signoff/full > $(HANDOFF)/port_arcs.rst

pin-table:
	$(ORFS) FLOW_VARIANT=eco PIN_TABLE=$(CURDIR)/doc/integration_pins.rst \
		RUN_SCRIPT=$(CURDIR)/scripts/pin_table.tcl RUN_LOG_NAME_STEM=pin_table run
