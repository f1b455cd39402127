LANES2_DIR ?= build/tests/lanes2
LANES2_PERIOD ?= 13.333
LANES2_SEED ?= 1

LANES2_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES2_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
LANES2_FILES := tb/cma_model_pkg.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(LANES2_RTL) tb/cma_eq_tb.sv tests/lanes2_tb.sv

-include tools/sim.mk

.PHONY: lanes2 lanes2-sim

# a run passes when its last line is BENCH PASS and nothing failed before it
define lanes2_judge
  if [ $$code -ne 0 ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log || \
     [ "$$(grep -v -E '^- |^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
    echo "FAIL $$run"; status=1; else echo "pass $$run"; fi
endef

$(LANES2_DIR)/sim: $(LANES2_FILES) tests/cases/sui_profiles.svh
	mkdir -p $(LANES2_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Itests/cases $(LANES2_FILES) --top cma_eq_lanes2_tb \
	  --Mdir $(LANES2_DIR)/obj -o ../sim > $(LANES2_DIR)/build.log 2>&1 || (tail -n 20 $(LANES2_DIR)/build.log; exit 1)

lanes2: $(LANES2_DIR)/sim
	@status=0; for run in $(LANES2_RUNS); do \
	  log=$(LANES2_DIR)/$$run.log; \
	  $(LANES2_DIR)/sim $$(echo $$run | tr , ' ') +period_ns=$(LANES2_PERIOD) \
	    +verilator+rand+reset+2 +verilator+seed+$(LANES2_SEED) > $$log 2>&1; code=$$?; \
	  $(lanes2_judge); \
	done; exit $$status

# the simulator command of tools/sim.mk, called with a file list, top, seed and plusargs
lanes2-sim: $(LANES2_FILES)
	$(if $(SIMULATE),,$(error tools/sim.mk does not define SIMULATE))
	@mkdir -p $(LANES2_DIR)/sim-runs
	@printf '%s\n' +incdir+tests/cases $(LANES2_FILES) > $(LANES2_DIR)/files.f
	@status=0; for run in $(LANES2_RUNS); do \
	  log=$(LANES2_DIR)/sim-runs/$$run.log; \
	  $(call SIMULATE,$(LANES2_DIR)/files.f,cma_eq_lanes2_tb,$(LANES2_SEED),$$(echo $$run | tr , ' ') \
	    +period_ns=$(LANES2_PERIOD)) > $$log 2>&1; code=$$?; \
	  $(lanes2_judge); \
	done; exit $$status
