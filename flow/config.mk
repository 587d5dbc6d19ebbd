export DESIGN_NAME = hdec
export DESIGN_NICKNAME = hdec
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
MACRO_NAMES = fakeram7_2048x39 fakeram7_256x34 fakeregfile_32x46 fakeram_256x64 fakeram_256x128

# sources
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/hdec_pkg.sv $(filter-out %/hdec_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# the flow leaves scan_en and test_mode free, so that shift paths are repaired too; sign-off holds them by mode
export HDEC_TEST_FREE = 1
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
# no state-machine recoding, so that every state register keeps the RTL's encoding and name, which the
# comparison with the RTL matches register by register
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 800

# floorplan
export DIE_AREA = 0 0 371.63 249.48
export CORE_AREA = 2.16 2.16 369.468 247.32
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PRE_PDN_TCL = $(FLOW_DIR)/m7_reserve.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_ends.tcl
# um added at each end of an M7 strap, for the 11 nm enclosure of its last V7 cut
export HDEC_M7_END_EXTENSION = 0.05

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export HDEC_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export FLOW_DIR
# every clock gate drives its registers directly, at most this many within this half-perimeter (um), and
# is a leaf of the clock tree
export HDEC_GATE_CELL = ICGx4_ASAP7_75t_L
export HDEC_GATE_SINKS = 24
export HDEC_GATE_SPAN = 30
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# ps and um: port registers further than this from the mean clock arrival after the tree are moved in the tree
# (sign-off's limit is 50 ps), to clock-tree nets whose driver stands within the reach
export HDEC_PORT_SKEW_LIMIT = 35
export HDEC_PORT_SKEW_REACH = 60
# timing is repaired in the post-tree script, after the port budgets have been set from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
# the tree builder puts clock gates on a tree of their own, as it does memories, and by default clusters them
# four to a leaf buffer over up to 333 um: the leaf wires then took 111 ps at SS and spread the gated registers'
# arrivals. Gates are clustered here as registers are, ten to a buffer within 50 um.
# repair_timing after the tree can stop on the root nets' double-spacing rule (ODB-0445), so the tree is built without it
export CTS_ARGS = -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 50 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none -clk_nets {core_clk ring_clk}
# ps, for the loss between this flow's parasitics and sign-off's: run 11, repaired with no setup margin and
# 10 ps of hold margin, missed setup by 34 ps at SS and hold by 10 ps at FF at sign-off
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 15
# percent, for the same loss in slew: run 11 left 175 pins over the 320 ps limit at SS
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# global route: hold at memory and scan inputs ahead of the stage's repair
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_hold.tcl

# routing and finishing
# ps: the ECO repairs against extracted wires and then routes every signal net again, which in run 14 moved
# setup from +15.8 to -4.1 ps and hold from +6.4 to -13.8 ps against repair margins of 5
export HDEC_ECO_SETUP_MARGIN = 20
export HDEC_ECO_HOLD_MARGIN = 20
# the second ECO round routes only the nets that it changes, so its figures move little; ps at SS and FF
export HDEC_TOUCH_SETUP_MARGIN = 10
export HDEC_TOUCH_HOLD_MARGIN = 10
# the third round's hold margin at FF: it routes only signal nets near its delay cells, so no clock arrival moves
export HDEC_HOLD_ROUND_MARGIN = 5
# ps at SS for sign-off's 60 ps clock-pin bound at TT: the same pins read 7 to 29% slower at SS in run 15
export HDEC_TOUCH_CLOCK_SLEW = 62
# ps at SS, 90% of Liberty's 320 ps limit
export HDEC_TOUCH_SLEW = 288
# the kit's memories and register file are abstracts with no layout of their own
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
