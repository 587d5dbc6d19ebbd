SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD ?= $(CURDIR)/build/hdec

# the platform sets DONT_USE_CELLS itself, so the list is passed on the command line. The weak cells are
# barred by family so that the delay cells HB1xp67 to HB4xp67 stay free for hold repair.
DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
	SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: ci-rtl ci-coverage ci-layout ci-early ci-floorplan ci-placed ci-placed-layout ci-placed-gates ci-placed-scan ci-placed-latency ci-reset check-tests-layout check-tests-gates check-tests-constraints venv check-views synth floorplan place report detail cts grt route eco final signoff views own-checks check-tests coverage layout-checks gatesim placed-netlist bus-plan image ci-flow ci latency model insert-count clean-flow

synth:
	$(ORFS) $(BUILD)/1_synth.odb

floorplan: synth
	$(ORFS) $(BUILD)/2_floorplan.odb

place: floorplan
	$(ORFS) $(BUILD)/3_3_place_gp.odb

# slack by unit and congestion after global placement
report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# resizing and detailed placement, with the same report on the legal placement
detail: place
	$(ORFS) $(BUILD)/3_place.odb
	HDEC_REPORT_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_detail

# clock tree with timing repair, and global routing, each with the clocked report
cts: place
	$(ORFS) $(BUILD)/4_cts.odb
	HDEC_REPORT_STAGE=4_cts $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl RUN_LOG_NAME_STEM=report_cts

grt: place
	$(ORFS) $(BUILD)/5_1_grt.odb
	HDEC_REPORT_STAGE=5_1_grt $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl RUN_LOG_NAME_STEM=report_grt

# detailed routing, fill, final report and GDS
route: cts
	$(ORFS) $(BUILD)/5_route.odb $(BUILD)/5_route.sdc

# one round of flow/eco_touch.tcl (step $(1), stem $(2)) in up to three sessions: a session whose route lost a
# pin's access point lists its instance and fails, and the next one reroutes near it
define touch_round
for attempt in 1 2 3; do \
  test -f $(BUILD)/$(2).odb && break; \
  listed=$$(wc -l < $(BUILD)/$(2)_access.txt); \
  HDEC_TOUCH_STEP=$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_touch.tcl RUN_LOG_NAME_STEM=$(2) && break; \
  test $$(wc -l < $(BUILD)/$(2)_access.txt) -gt $$listed || exit 1; \
done
test -f $(BUILD)/$(2).odb
endef

# timing ECO on the routed database, which is kept as 5_3_routed.odb, in three rounds: the first repairs and
# routes every signal net again, the second mends what is left and routes only the nets that it changes, and
# the third adds delay cells where the second one's routes moved hold and routes only signal nets. The third
# round's result replaces 5_route.odb.
eco: route
	test -f $(BUILD)/5_3_routed.odb || cp $(BUILD)/5_route.odb $(BUILD)/5_3_routed.odb
	test -f $(BUILD)/5_4_eco.odb || $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(BUILD)/5_5_touch.odb || HDEC_EXTRACT_ODB=5_4_eco.odb HDEC_EXTRACT_SPEF=5_5_touch_before \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	test -f $(BUILD)/5_5_touch_access.txt || grep -v '^#' flow/eco_touch_access.txt > $(BUILD)/5_5_touch_access.txt
	$(call touch_round,touch,5_5_touch)
	# a third round mends the hold endpoints that the second round's routes moved, on its parasitics
	touch $(BUILD)/5_6_hold_access.txt
	$(call touch_round,hold,5_6_hold)
	cmp -s $(BUILD)/5_6_hold.odb $(BUILD)/5_route.odb || cp $(BUILD)/5_6_hold.odb $(BUILD)/5_route.odb

final: eco
	$(ORFS) do-finish do-gds

# hand-off views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF, and SDC for each mode.
# Each mode's SDC is written with its port budgets resolved on the routed tree, so that it needs neither the
# sign-off command's SDC procedures nor HDEC_TEST_FREE. Each Liberty view is written in a session of its own,
# since with both corners loaded the fast view takes slow delays, and from the functional SDC without
# set_driving_cell, because write_timing_model counts a port's driving cell into every arc from that port. Its
# library is named after its corner so that a chip session can load both.
views: final
	mkdir -p $(BUILD)/views $(BUILD)/logs
	for mode in func shift; do \
	  HDEC_MODE=$$mode HDEC_PROJECT=$(CURDIR) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	    RUN_LOG_NAME_STEM=views_sdc_$$mode; \
	done
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $(BUILD)/views/hdec_func.sdc > $(BUILD)/6_views.sdc
	ln -sf 6_final.odb $(BUILD)/6_views.odb
	ln -sf 6_final.spef $(BUILD)/6_views.spef
	for corner in slow fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views; \
	  sed '1s/^library (hdec) {/library (hdec_'$$corner') {/' $(BUILD)/hdec_$$corner.lib > $(BUILD)/views/hdec_$$corner.lib; \
	done
	rm -f $(BUILD)/6_views.odb $(BUILD)/6_views.spef $(BUILD)/6_views.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef
	cp $(BUILD)/6_final.gds $(BUILD)/views/hdec.gds
	cp $(BUILD)/6_final.v $(BUILD)/views/hdec.v
	cp $(BUILD)/6_final.spef $(BUILD)/views/hdec.spef
	cp $(BUILD)/hdec.lef $(BUILD)/views/hdec.lef

# every view read back by the tools a chip integrator uses, with the reserved M7 tracks open in the LEF
check-views: venv
	python3 scripts/check_views.py $(BUILD)/views --odb $(BUILD)/6_final.odb --threads $(THREADS)
	HDEC_VIEWS=$(BUILD)/views $(PYTHON) -m pytest -q tests/test_check_views.py

# the whole level from a clean checkout: layout, the sign-off command, and the project's own checks.
# SIGNOFF_ARGS passes more options to the command, such as --out for a second build or --record.
signoff: final
	status=0; signoff run signoff/hdec.toml -D build=$(patsubst $(CURDIR)/%,%,$(BUILD)) -j $(THREADS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) own-checks check-tests || status=1; exit $$status

# targets that the sign-off command does not measure
OPENROAD_PYTHON = openroad -python -no_splash -no_init
LAYOUT_DB ?= $(BUILD)/6_final.odb
GATE_NETLIST ?= $(BUILD)/6_final.v
SYNTH_NETLIST ?= $(BUILD)/1_2_yosys.v

# the reference model's packages, for the checks that generate traffic
PYTHON ?= build/venv/bin/python
venv:
	test -x build/venv/bin/python || { python3 -m venv build/venv && build/venv/bin/pip install --quiet pytest hpack pylsqpack; }

own-checks: layout-checks gatesim venv
	$(PYTHON) scripts/lookup_latency.py --layout $(LAYOUT_DB)
	$(PYTHON) scripts/lookup_latency.py --netlist $(GATE_NETLIST) --layout $(LAYOUT_DB)

layout-checks:
	$(OPENROAD_PYTHON) scripts/check_vt.py $(LAYOUT_DB)
	$(OPENROAD_PYTHON) scripts/check_utilization.py $(LAYOUT_DB) --max 70
	$(OPENROAD_PYTHON) scripts/check_m7.py $(LAYOUT_DB)

gatesim:
	python3 scripts/scan_shift.py $(GATE_NETLIST) --build $(BUILD)/gatesim/scan
	python3 scripts/reset_x.py $(GATE_NETLIST) --build $(BUILD)/gatesim/reset

# each own check fails on a damaged copy of its input
check-tests: check-tests-layout check-tests-gates check-tests-constraints

check-tests-layout:
	$(OPENROAD_PYTHON) tests/test_layout_checks.py $(LAYOUT_DB) --work $(BUILD)/check_tests/layout

# the shift mode's constraints on a small netlist of gated chain ends
check-tests-constraints:
	python3 tests/test_shift_constraints.py --work $(BUILD)/check_tests/shift_constraints

# the gate cases each simulate a netlist of their own, four at a time
check-tests-gates:
	python3 tests/test_gate_checks.py --scan-netlist $(GATE_NETLIST) --reset-netlist $(GATE_NETLIST) --build $(BUILD)/check_tests/gates --jobs 4

# stations, repeaters and layers of the lane-to-bank buses, from the routed database
bus-plan:
	$(OPENROAD_PYTHON) scripts/bus_plan.py $(LAYOUT_DB) --out doc/bus_plan.rst

# line and branch coverage of the RTL over every bench run
coverage:
	python3 scripts/coverage.py

# netlist of the globally placed database, whose scan chains are stitched
placed-netlist: place
	HDEC_DB=$(BUILD)/3_3_place_gp.odb HDEC_NETLIST=$(BUILD)/3_3_place_gp.v openroad -no_splash -exit flow/write_netlist.tcl

image: place
	IMAGE_DB=$(BUILD)/3_3_place_gp.odb IMAGE_FILE=$(BUILD)/hdec_placed.svg openroad -no_splash -exit flow/image.tcl
	magick $(BUILD)/hdec_placed.svg $(BUILD)/hdec_placed.png

# constraints per mode, placement, macros, supplies and the floorplan plan, on the globally placed database
ci-flow: place
	for mode in func shift; do \
	  HDEC_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode; \
	  grep -q "^ci_checks: pass" $(BUILD)/logs/ci_checks_$$mode.log; \
	done


# CI runs its independent steps side by side: the RTL checks (bench, mutants, the protocol models, coverage) beside
# the flow to global placement, and after placement the early sign-off, the floorplan checks, the checks on the
# placed netlist and the reset check on the synthesized one. Any failing step fails CI.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-rtl ci-coverage ci-layout ci-reset

# four jobs, so that the bench and mutants share the machine with placement's threads
ci-rtl:
	signoff run signoff/hdec.toml --only lock,design,bench,mutants -j 4
	$(PYTHON) -m pytest -q tests/test_model.py

ci-coverage:
	python3 scripts/coverage.py

ci-layout: ci-flow
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-early ci-floorplan ci-placed check-tests-constraints

ci-early:
	signoff run signoff/hdec.toml --early $(BUILD)/3_3_place_gp.odb

ci-floorplan:
	python3 scripts/check_floorplan.py --flow flow/config.mk --report $(BUILD)/reports/floorplan_plan.txt --synth-stat $(BUILD)/reports/synth_stat.txt --pending signoff/pending
	python3 scripts/power_sources.py --check
	HDEC_BUILD=$(BUILD) $(PYTHON) -m pytest -q tests/test_floorplan_check.py

ci-placed: placed-netlist
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-placed-layout ci-placed-gates ci-placed-scan ci-placed-latency

ci-placed-layout:
	$(MAKE) layout-checks check-tests-layout LAYOUT_DB=$(BUILD)/3_3_place_gp.odb

ci-placed-gates:
	$(MAKE) check-tests-gates GATE_NETLIST=$(BUILD)/3_3_place_gp.v

ci-placed-scan:
	python3 scripts/scan_shift.py $(BUILD)/3_3_place_gp.v --build $(BUILD)/gatesim/scan

ci-placed-latency:
	$(PYTHON) scripts/lookup_latency.py --layout $(BUILD)/3_3_place_gp.odb
	$(PYTHON) scripts/lookup_latency.py --netlist $(BUILD)/3_3_place_gp.v --layout $(BUILD)/3_3_place_gp.odb
	LAYOUT_DB=$(BUILD)/3_3_place_gp.odb $(PYTHON) -m pytest -q tests/test_lookup_latency.py

ci-reset: synth
	python3 scripts/reset_x.py $(SYNTH_NETLIST) --build $(BUILD)/gatesim/reset

# indexed lookup latency at every bank through the top, and the farthest bank on the layout
latency:
	$(PYTHON) scripts/lookup_latency.py --layout $(LAYOUT_DB)

# insert counts past 65,536 and parked sections released by long chunks, outside CI because the first
# file takes about 1.2 million core cycles; the bench is built as in sign-off, with two threads
LONG_BUILD ?= $(CURDIR)/build/long
LONG_TESTS = long/insert_count long/release_lead
LONG_RTL = rtl/hdec_pkg.sv $(filter-out rtl/hdec_pkg.sv,$(wildcard rtl/*.sv))

# the bench of design.json, built as in sign-off into folder $(1) with the extra sources $(2); $(3) names the
# target in its failure line
define build_bench
rm -rf $(1)
mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module hdec_tb --Mdir $(1) -o bench -j 2 \
  -Irtl tb/asap7_seq_cells.v $(wildcard tb/models/*.v) $(LONG_RTL) tb/hdec_port_check.sv tb/hdec_tb.sv $(2) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo '$(3) FAIL: the bench does not build'; exit 1; }
endef

insert-count:
	$(call build_bench,$(LONG_BUILD),,LONG)
	verdict=PASS; \
	for test in $(LONG_TESTS); do \
	  log=$(LONG_BUILD)/$$(basename $$test).log; \
	  $(LONG_BUILD)/bench +test=$$test +watchdog=3000000 +period_ns=1 > $$log 2>&1 || true; \
	  grep -E '^(FAIL|bench: case|BENCH)' $$log | head -20; \
	  if [ "$$(tail -n 20 $$log | grep -E '^BENCH (PASS|FAIL)$$' | tail -1)" = 'BENCH PASS' ]; then \
	    echo "$$test: BENCH PASS"; \
	  else \
	    echo "$$test: BENCH FAIL ($$log)"; verdict=FAIL; \
	  fi; \
	done; \
	echo "LONG $$verdict"; test $$verdict = PASS

# orders of the table manager that no bench case can break at the ports (Verification, Ordering cases),
# outside CI: the twelve bench runs with the order probe bound into the table manager, and the proof that
# the lookup hold changes no grant
.PHONY: order-probe hold-proof
PROBE_BUILD ?= $(CURDIR)/build/order_probe
PROBE_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

order-probe:
	$(call build_bench,$(PROBE_BUILD),tests/order_probe.sv,PROBE)
	verdict=PASS; \
	for test in $(PROBE_TESTS); do \
	  log=$(PROBE_BUILD)/$$test.log; \
	  $(PROBE_BUILD)/bench +test=$$test +period_ns=1 > $$log 2>&1 || true; \
	  grep -E '^PROBE|order probe' $$log | sed "s/^/$$test: /" | head -5; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" != 'BENCH PASS' ] || grep -q 'order probe' $$log; then \
	    echo "$$test: PROBE FAIL ($$log)"; verdict=FAIL; \
	  fi; \
	done; \
	echo "PROBE $$verdict"; test $$verdict = PASS

hold-proof:
	rm -rf build/hold_proof
	sby -f -d build/hold_proof tests/table_mgr_hold.sby > /dev/null 2>&1 || true
	grep -E 'DONE' build/hold_proof/logfile.txt
	grep -q 'DONE (PASS' build/hold_proof/logfile.txt

# the two control mutants of the sign-off draw that change no output, outside CI: each proof must pass,
# and the same check on a term that does reach the outputs must find a counterexample
.PHONY: mutant-proof
MUTANT_PROOF ?= build/mutant_proof

mutant-proof:
	rm -rf $(MUTANT_PROOF)
	mkdir -p $(MUTANT_PROOF)
	for task in position14 position2; do \
	  sby -f -d $(MUTANT_PROOF)/pack_$$task tests/lane_pack_start.sby $$task > /dev/null 2>&1 || true; \
	done
	for task in bit0 bit1; do \
	  sby -f -d $(MUTANT_PROOF)/dispatch_$$task tests/dispatch_chained.sby $$task > /dev/null 2>&1 || true; \
	done
	grep -H 'DONE' $(MUTANT_PROOF)/*/logfile.txt
	grep -q 'DONE (PASS' $(MUTANT_PROOF)/pack_position14/logfile.txt
	grep -q 'DONE (FAIL' $(MUTANT_PROOF)/pack_position2/logfile.txt
	grep -q 'DONE (PASS' $(MUTANT_PROOF)/dispatch_bit0/logfile.txt
	grep -q 'DONE (FAIL' $(MUTANT_PROOF)/dispatch_bit1/logfile.txt

# the sustained-decode workload (Verification, Throughput) in eight draws outside CI, four seeds on each
# connection set, each played alone; every draw must pass and print its figure
.PHONY: decode-draws
DRAW_BUILD ?= $(CURDIR)/build/decode_draws
DRAW_CONNS = 1,2,5,6 0,8,16,24
DRAW_SEEDS = 1 2 3 4
DRAW_ARGS ?=

decode-draws: venv
	$(call build_bench,$(DRAW_BUILD),,DRAWS)
	$(PYTHON) tests/gen_cases.py --out $(DRAW_BUILD)/cases $(foreach conns,$(DRAW_CONNS),$(foreach seed,$(DRAW_SEEDS),--draw $(conns):$(seed))) \
	  > $(DRAW_BUILD)/cases.log 2>&1 || { tail -5 $(DRAW_BUILD)/cases.log; echo 'DRAWS FAIL: the command files were not generated'; exit 1; }
	verdict=PASS; lowest=; \
	for conns in $(DRAW_CONNS); do \
	  for seed in $(DRAW_SEEDS); do \
	    test=sustained_$${conns//,/_}_seed$$seed; \
	    log=$(DRAW_BUILD)/$$test.log; \
	    $(DRAW_BUILD)/bench +test=$$test +cases=$(DRAW_BUILD)/cases $(DRAW_ARGS) +period_ns=1 > $$log 2>&1 || true; \
	    figure=$$(grep -E '^FIGURE decode_bytes_per_cycle ' $$log | tail -1 | cut -d' ' -f3 || true); \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" != 'BENCH PASS' ] || [ -z "$$figure" ]; then \
	      grep -E '^FAIL' $$log | head -3 || true; \
	      echo "$$test: DRAWS FAIL ($$log)"; verdict=FAIL; \
	    else \
	      echo "$$test: $$figure bytes a cycle"; \
	      lowest=$$(printf '%s\n' $$lowest $$figure | sort -g | head -1); \
	    fi; \
	  done; \
	done; \
	echo "DRAWS lowest $${lowest:-none}"; \
	echo "DRAWS $$verdict"; test $$verdict = PASS

# protocol models, outside CI
model:
	model/murphi/run.sh

clean-flow:
	rm -rf $(BUILD)

# correction write-back, release 1.2
include eco/eco.mk
