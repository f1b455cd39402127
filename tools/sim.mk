ifndef SIMULATE_INCLUDED
SIMULATE_INCLUDED := 1

# the simulator: $(call SIMULATE,FILE_LIST,TOP,SEED,PLUSARGS)
SIMULATE = poppy sim --threads 2 -f $(1) --top $(2) --seed $(3) $(4)

SIM_DIR ?= build/sim
DESIGN_JSON ?= design.json
SIM_SEED ?= 1
SIM_PERIOD ?= 13.333
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
SIM_FILES := tb/cma_model_pkg.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))') \
  tb/cma_eq_tb.sv

.PHONY: sim

# every bench run in four states; a run passes on exit 0 with BENCH PASS as its last line
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +incdir+tests/cases $(SIM_FILES) > $(SIM_DIR)/files.f
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  $(call SIMULATE,$(SIM_DIR)/files.f,cma_eq_tb,$(SIM_SEED),$$(echo $$run | tr , ' ') +period_ns=$(SIM_PERIOD)) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^$$' $$log | tail -n 1); \
	  if [ $$code -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then \
	    echo "FAIL $$run ($$log)"; status=1; else echo "pass $$run"; fi; \
	done; exit $$status

.PHONY: xprop

# four-state start-up: no control output may be unknown once reset is asserted
xprop:
	@mkdir -p $(SIM_DIR)/xprop
	@printf '%s\n' $(abspath tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_2.v \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))') tests/xprop_tb.sv) \
	  > $(SIM_DIR)/xprop/files.f
	cd $(SIM_DIR)/xprop && $(call SIMULATE,files.f,cma_eq_xprop_tb,1,) > xprop.log 2>&1 || (tail -n 20 xprop.log; exit 1)
	@grep -q '^XPROP PASS' $(SIM_DIR)/xprop/xprop.log
	@grep '^XPROP' $(SIM_DIR)/xprop/xprop.log

endif
