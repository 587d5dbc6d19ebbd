.PHONY: eco-synth eco-cones eco-place eco-route eco-extract eco-touch eco-layout eco-signoff eco-own-checks eco-views

# the write-back ECO on the released database: synthesis of the patched RTL, the functional patch, placement,
# scan and clock, repair, routing of the changed nets, fill and GDS. Each stage runs again only when the
# content of its inputs has changed, whatever their dates.
ECO_BASE ?= $(CURDIR)/build/hdec
ECO_THREADS ?= 8
ECO_STAGE = python3 scripts/eco_stage.py
ECO_PYTHON = $(ECO_BUILD)/venv/bin/python
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_BUILD) RESULTS_DIR=$(ECO_BUILD) LOG_DIR=$(ECO_BUILD)/logs REPORTS_DIR=$(ECO_BUILD)/reports \
	OBJECTS_DIR=$(ECO_BUILD)/objects NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(DONT_USE)"
ECO_RTL = $(ECO_SRC)/rtl/hdec_pkg.sv $(filter-out %/hdec_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
	$(foreach macro,fakeram7_2048x39 fakeram7_256x34 fakeregfile_32x46 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_FLOW_SCRIPTS = flow/config.mk flow/eco_nets.tcl flow/eco_writeback_procs.tcl flow/clock_gate_check.tcl
# the write-back slot's clock: a delay cell beside each of its gates and ungated flops, 26 to 49 ps at SS, for
# the slot's load enable, which follows the memory's read through the decoder. HB4xp67 gave 190 to 620 ps, and a
# second HB1xp67 gained nothing once the decoder's cells were swapped (run 23, trials I and J).
export HDEC_ECO_LATE_CLOCK = HB1xp67_ASAP7_75t_L
# target density of the global placer, which places only the patch's cells among the locked base cells
export HDEC_ECO_DENSITY = 0.70
# a base net whose new loads lie farther than this from its driver (um) gets a buffer of its own for them
export HDEC_ECO_FAR_LOAD = 15
# span of a copy of a new clock gate (um), wider than the flow's, since each copy is one more load on the gate's
# enable, which for the slot follows the memory's read
export HDEC_ECO_GATE_SPAN = 60
# setup margin (ps) of the SLVT swaps that end the placement stage
export HDEC_ECO_SWAP_MARGIN = 100

# synthesis of the patched RTL by the flow's own script
eco-synth: eco-src
	$(ECO_STAGE) $(ECO_BUILD)/eco_synth.sum --inputs $(ECO_RTL) flow/synth.tcl flow/open_clock_gates.v flow/config.mk \
	  --settings "$(DONT_USE)" --outputs $(ECO_BUILD)/1_2_yosys.v -- \
	  'rm -f $(ECO_BUILD)/1_1_yosys_canonicalize.rtlil $(ECO_BUILD)/1_2_yosys.v && \
	  TMPDIR=/tmp $(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" $(ECO_BUILD)/1_2_yosys.v'

$(ECO_PYTHON):
	python3 -m venv $(ECO_BUILD)/venv
	$(ECO_BUILD)/venv/bin/pip install --quiet python-sat

# changed endpoints found by proof on the base database's netlist and the new one, and their cones as a patch
eco-cones: eco-synth $(ECO_PYTHON)
	$(ECO_STAGE) $(ECO_BUILD)/eco_cones.sum --inputs $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
	  $(ECO_BUILD)/1_2_yosys.v scripts/eco_cones.py scripts/eco_netlist.py \
	  --outputs $(ECO_BUILD)/eco_1_patch.tsv -- \
	  'cp $(ECO_BASE)/6_final.odb $(ECO_BUILD)/eco_0_base.odb && cp $(ECO_BASE)/6_final.sdc $(ECO_BUILD)/eco_0_base.sdc && \
	  HDEC_DB=$(ECO_BUILD)/eco_0_base.odb HDEC_NETLIST=$(ECO_BUILD)/eco_0_base.v openroad -no_splash -exit flow/write_netlist.tcl && \
	  $(ECO_PYTHON) scripts/eco_cones.py --base $(ECO_BUILD)/eco_0_base.v --eco $(ECO_BUILD)/1_2_yosys.v \
	    --liberty $(ECO_LIBERTY) --patch $(ECO_BUILD)/eco_1_patch.tsv --report $(ECO_BUILD)/reports/eco_1_patch.txt'

# the patch in the database, placed beside the banks, scan and clock connected, and repaired
eco-place: eco-cones
	$(ECO_STAGE) $(ECO_BUILD)/eco_place.sum --inputs $(ECO_BUILD)/eco_0_base.odb $(ECO_BUILD)/eco_1_patch.tsv \
	  flow/eco_writeback_patch.tcl $(ECO_FLOW_SCRIPTS) --settings "$(HDEC_ECO_LATE_CLOCK) $(HDEC_ECO_DENSITY) $(HDEC_ECO_FAR_LOAD) $(HDEC_ECO_GATE_SPAN) \
	  $(HDEC_ECO_SWAP_MARGIN)" \
	  --outputs $(ECO_BUILD)/eco_3_repair.odb -- \
	  'HDEC_ECO_INPUT=eco_0_base HDEC_ECO_PATCH=$(ECO_BUILD)/eco_1_patch.tsv $(ECO_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_writeback_patch.tcl RUN_LOG_NAME_STEM=eco_3_repair'

# detailed routing in up to three sessions: a session whose route loses a pin's access point lists its
# instance and fails, and the next one routes the nets near it anew
eco-route: eco-place
	$(ECO_STAGE) $(ECO_BUILD)/eco_route.sum --inputs $(ECO_BUILD)/eco_3_repair.odb flow/eco_writeback_route.tcl \
	  $(ECO_FLOW_SCRIPTS) --outputs $(ECO_BUILD)/eco_4_route.odb -- \
	  'rm -f $(ECO_BUILD)/eco_4_route.odb $(ECO_BUILD)/eco_4_route_access.txt && touch $(ECO_BUILD)/eco_4_route_access.txt && \
	  for attempt in 1 2 3; do \
	    HDEC_ECO_INPUT=eco_0_base $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_writeback_route.tcl \
	      RUN_LOG_NAME_STEM=eco_4_route && break; \
	  done && test -f $(ECO_BUILD)/eco_4_route.odb && \
	  cp $(ECO_BUILD)/eco_4_route.odb $(ECO_BUILD)/5_route.odb && cp $(ECO_BUILD)/eco_0_base.sdc $(ECO_BUILD)/5_route.sdc'

# extracted timing of the routed patch in a session of its own, with sign-off's cut resistances
eco-extract: eco-route
	$(ECO_STAGE) $(ECO_BUILD)/eco_extract.sum --inputs $(ECO_BUILD)/eco_4_route.odb flow/eco_extract.tcl \
	  --outputs $(ECO_BUILD)/eco_5_extract.spef -- \
	  'HDEC_EXTRACT_ODB=eco_4_route.odb HDEC_EXTRACT_SPEF=eco_5_extract HDEC_ECO_INPUT=eco_0_base $(ECO_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_5_extract'

# two repair rounds, each on the parasitics of its input extracted in a session of its own; the second round's
# result then replaces the routed database of the ECO
ECO_TOUCH_ROUND = HDEC_EXTRACT_ODB=$(1).odb HDEC_EXTRACT_SPEF=$(1) HDEC_ECO_INPUT=eco_0_base $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)_extract && \
	  HDEC_ECO_TOUCH="$(1).odb $(1).spef $(2)" HDEC_ECO_INPUT=eco_0_base $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_writeback_touch.tcl RUN_LOG_NAME_STEM=$(2)
eco-touch: eco-route
	$(ECO_STAGE) $(ECO_BUILD)/eco_touch.sum --inputs $(ECO_BUILD)/eco_4_route.odb flow/eco_extract.tcl \
	  flow/eco_writeback_touch.tcl flow/hold_cells.tcl $(ECO_FLOW_SCRIPTS) --outputs $(ECO_BUILD)/eco_7_touch.odb -- \
	  'rm -f $(ECO_BUILD)/eco_6_touch.odb $(ECO_BUILD)/eco_7_touch.odb && \
	  $(call ECO_TOUCH_ROUND,eco_4_route,eco_6_touch) && $(call ECO_TOUCH_ROUND,eco_6_touch,eco_7_touch) && \
	  cp $(ECO_BUILD)/eco_7_touch.odb $(ECO_BUILD)/5_route.odb && cp $(ECO_BUILD)/eco_0_base.sdc $(ECO_BUILD)/5_route.sdc'

# fill, final report and GDS by the flow's own steps
eco-layout: eco-touch
	$(ECO_STAGE) $(ECO_BUILD)/eco_layout.sum --inputs $(ECO_BUILD)/5_route.odb \
	  --outputs $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds -- \
	  'rm -f $(ECO_BUILD)/6_*.odb $(ECO_BUILD)/6_final.gds && $(ECO_ORFS) do-finish do-gds'

# the ECO's sign-off and the project's own checks on its database and netlist
eco-signoff: eco-layout
	status=0; signoff run signoff/hdec_eco.toml -D build=$(patsubst $(CURDIR)/%,%,$(ECO_BUILD)) -j $(ECO_THREADS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) eco-own-checks || status=1; exit $$status

eco-own-checks: venv
	$(MAKE) layout-checks gatesim check-tests LAYOUT_DB=$(ECO_BUILD)/6_final.odb GATE_NETLIST=$(ECO_BUILD)/6_final.v BUILD=$(ECO_BUILD)
	$(PYTHON) scripts/lookup_latency.py --layout $(ECO_BUILD)/6_final.odb --rtl $(patsubst $(CURDIR)/%,%,$(ECO_SRC))/rtl \
	  --build $(ECO_BUILD)/latency
	$(PYTHON) scripts/lookup_latency.py --netlist $(ECO_BUILD)/6_final.v --layout $(ECO_BUILD)/6_final.odb --build $(ECO_BUILD)/latency

# hand-off views of the ECO's database by the release's own recipe, read back; -o keeps make from rebuilding
# the release's layout in the ECO's folder
eco-views: eco-layout
	$(MAKE) -o final views check-views BUILD=$(ECO_BUILD)
