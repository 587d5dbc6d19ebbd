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

.PHONY: synth floorplan place report detail cts grt route eco final signoff views own-checks check-tests coverage layout-checks gatesim placed-netlist bus-plan image ci-flow ci latency model clean-flow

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

# timing ECO on the routed database, which is kept as 5_3_routed.odb, then fill, final report and GDS.
# Not in the chain of final yet: its detailed route breaks the connectivity of some rerouted nets.
eco: route
	test -f $(BUILD)/5_3_routed.odb || cp $(BUILD)/5_route.odb $(BUILD)/5_3_routed.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(BUILD)/5_4_eco.odb $(BUILD)/5_route.odb

final: route
	$(ORFS) do-finish do-gds

# hand-off views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC. Each Liberty view is
# written in a session of its own, since with both corners loaded the fast view takes slow delays.
views: final
	for corner in slow fast; do $(ORFS) do-generate_abstract CORNERS=$$corner; done
	mkdir -p $(BUILD)/views
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.sdc $(BUILD)/hdec.lef \
	  $(BUILD)/hdec_slow.lib $(BUILD)/hdec_fast.lib $(BUILD)/views/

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

own-checks: layout-checks gatesim
	$(PYTHON) scripts/lookup_latency.py
	$(PYTHON) scripts/lookup_latency.py --block
	$(PYTHON) scripts/lookup_latency.py --netlist $(GATE_NETLIST)

layout-checks:
	$(OPENROAD_PYTHON) scripts/check_vt.py $(LAYOUT_DB)
	$(OPENROAD_PYTHON) scripts/check_utilization.py $(LAYOUT_DB) --max 70
	$(OPENROAD_PYTHON) scripts/check_m7.py $(LAYOUT_DB)

gatesim:
	python3 scripts/scan_shift.py $(GATE_NETLIST) --build $(BUILD)/gatesim/scan
	python3 scripts/reset_x.py $(GATE_NETLIST) --build $(BUILD)/gatesim/reset

# each own check fails on a damaged copy of its input
check-tests:
	$(OPENROAD_PYTHON) tests/test_layout_checks.py $(LAYOUT_DB) --work $(BUILD)/check_tests/layout
	python3 tests/test_gate_checks.py --scan-netlist $(GATE_NETLIST) --reset-netlist $(GATE_NETLIST) --build $(BUILD)/check_tests/gates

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

PYTHON ?= python3

ci:
	signoff run signoff/hdec.toml --only lock,design,bench,mutants -j $(THREADS)
	$(PYTHON) -m pytest -q tests/test_model.py
	python3 scripts/lookup_latency.py
	$(MAKE) ci-flow
	signoff run signoff/hdec.toml --early $(BUILD)/3_3_place_gp.odb
	python3 scripts/check_floorplan.py --flow flow/config.mk --report $(BUILD)/reports/floorplan_plan.txt
	python3 scripts/coverage.py
	$(MAKE) placed-netlist
	$(MAKE) layout-checks check-tests LAYOUT_DB=$(BUILD)/3_3_place_gp.odb GATE_NETLIST=$(BUILD)/3_3_place_gp.v
	python3 scripts/scan_shift.py $(BUILD)/3_3_place_gp.v --build $(BUILD)/gatesim/scan
	$(PYTHON) scripts/lookup_latency.py --block
	$(PYTHON) scripts/lookup_latency.py --netlist $(BUILD)/3_3_place_gp.v
	python3 scripts/reset_x.py $(SYNTH_NETLIST) --build $(BUILD)/gatesim/reset

# indexed lookup latency at every bank, on RTL
latency:
	python3 scripts/lookup_latency.py

# protocol models, outside CI
model:
	model/murphi/run.sh

clean-flow:
	rm -rf $(BUILD)
