# own bench of the release 1.2 correction write-back, outside sign-off because it reaches inside the
# design: tests/writeback_upset_tb.sv wraps the patched port bench (build/hdec_eco/src/tb) playing
# tests/cases/eco/writeback_upset, forces upsets into a data bank's write-back slot, and ends on UPSET PASS
# or UPSET FAIL. make eco-upset builds the ECO copy first; UPSET_RTL names another RTL folder (for
# example a damaged copy) and UPSET_ARGS adds plusargs (+aim=wrong puts the flips into the wrong bank).
.PHONY: eco-upset eco-upset-run

ECO_BUILD ?= $(CURDIR)/build/hdec_eco
UPSET_BUILD ?= $(ECO_BUILD)/upset
UPSET_RTL ?= $(ECO_BUILD)/src/rtl
UPSET_TB ?= $(ECO_BUILD)/src/tb
UPSET_ARGS ?=
UPSET_JOBS ?= 4
UPSET_RTL_FILES = hdec_pkg.sv $(filter-out hdec_pkg.sv,$(notdir $(wildcard $(UPSET_RTL)/*.sv)))

# eco-upset-run skips the copy, for UPSET_RTL elsewhere or a copy just made
UPSET_MK := $(lastword $(MAKEFILE_LIST))

eco-upset: eco-src
	$(MAKE) -f $(UPSET_MK) eco-upset-run

eco-upset-run:
	rm -rf $(UPSET_BUILD)
	mkdir -p $(UPSET_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module writeback_upset_tb --Mdir $(UPSET_BUILD) -o upset \
	  -j $(UPSET_JOBS) -I$(UPSET_RTL) tb/asap7_seq_cells.v $(wildcard tb/models/*.v) $(addprefix $(UPSET_RTL)/,$(UPSET_RTL_FILES)) \
	  $(UPSET_TB)/hdec_port_check.sv $(UPSET_TB)/hdec_tb.sv tests/writeback_upset_tb.sv > $(UPSET_BUILD)/build.log 2>&1 \
	  || { tail -20 $(UPSET_BUILD)/build.log; echo "UPSET FAIL: the bench does not build"; exit 1; }
	$(UPSET_BUILD)/upset +test=eco/writeback_upset +period_ns=1 $(UPSET_ARGS) > $(UPSET_BUILD)/run.log 2>&1 || true
	grep -E '^(upset:|FAIL|BENCH)' $(UPSET_BUILD)/run.log || true
	test "$$(grep -E '^UPSET (PASS|FAIL)$$' $(UPSET_BUILD)/run.log | tail -1)" = 'UPSET PASS' \
	  || { echo 'UPSET FAIL'; exit 1; }
	echo 'UPSET PASS'
