# own bench of the release 1.2 correction write-back, outside sign-off because it reaches inside the
# design: tests/writeback_upset_tb.sv wraps the patched port bench (build/hdec_eco/src/tb), plays the
# upset command file of one data bank, forces upsets into that bank's write-back slot, and ends on UPSET
# PASS or UPSET FAIL. make eco-upset builds the ECO copy first and runs the bench once for each bank of
# UPSET_BANKS (3, the nearest bank 0 and the farthest bank 7); it passes only if every run does.
# UPSET_RTL names another RTL folder (for example a damaged copy) and UPSET_ARGS adds plusargs to every
# run (+aim=wrong puts the flips into the wrong bank).
.PHONY: eco-upset eco-upset-run

ECO_BUILD ?= $(CURDIR)/build/hdec_eco
UPSET_BUILD ?= $(ECO_BUILD)/upset
UPSET_RTL ?= $(ECO_BUILD)/src/rtl
UPSET_TB ?= $(ECO_BUILD)/src/tb
UPSET_ARGS ?=
UPSET_BANKS ?= 3 0 7
UPSET_JOBS ?= 4
UPSET_RTL_FILES = hdec_pkg.sv $(filter-out hdec_pkg.sv,$(notdir $(wildcard $(UPSET_RTL)/*.sv)))

# eco-upset-run skips the copy, for UPSET_RTL elsewhere or a copy just made
UPSET_MK := $(lastword $(MAKEFILE_LIST))

eco-upset: eco-src
	$(MAKE) -f $(UPSET_MK) eco-upset-run

# bank 3 keeps the command file of the first version of the bench
eco-upset-run:
	rm -rf $(UPSET_BUILD)
	mkdir -p $(UPSET_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module writeback_upset_tb --Mdir $(UPSET_BUILD) -o upset \
	  -j $(UPSET_JOBS) -I$(UPSET_RTL) tb/asap7_seq_cells.v $(wildcard tb/models/*.v) $(addprefix $(UPSET_RTL)/,$(UPSET_RTL_FILES)) \
	  $(UPSET_TB)/hdec_port_check.sv $(UPSET_TB)/hdec_tb.sv tests/writeback_upset_tb.sv > $(UPSET_BUILD)/build.log 2>&1 \
	  || { tail -20 $(UPSET_BUILD)/build.log; echo "UPSET FAIL: the bench does not build"; exit 1; }
	test -n "$(strip $(UPSET_BANKS))" || { echo 'UPSET FAIL: no bank in UPSET_BANKS'; exit 1; }
	verdict=PASS; \
	for bank in $(UPSET_BANKS); do \
	  case $$bank in 3) test=eco/writeback_upset ;; *) test=eco/writeback_upset_bank$$bank ;; esac; \
	  log=$(UPSET_BUILD)/run_bank$$bank.log; \
	  $(UPSET_BUILD)/upset +test=$$test +upset_bank=$$bank +period_ns=1 $(UPSET_ARGS) > $$log 2>&1 || true; \
	  grep -E '^(upset: (FAIL|flips|bank)|FAIL|BENCH)' $$log || true; \
	  if [ "$$(grep -E '^UPSET (PASS|FAIL)$$' $$log | tail -1)" = 'UPSET PASS' ]; then \
	    echo "bank $$bank: UPSET PASS"; \
	  else \
	    echo "bank $$bank: UPSET FAIL ($$log)"; verdict=FAIL; \
	  fi; \
	done; \
	echo "UPSET $$verdict"; test $$verdict = PASS
