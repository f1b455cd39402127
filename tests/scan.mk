SCAN_NETLIST ?= $(or $(FLOW),build/flow)/3_5_place_dp.v
SCAN_DIR ?= build/scan
SCAN_SEED ?= 1
SCAN_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

SCAN_RUN = $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_MODELS := $(SCAN_CELLS)/primitives.v $(SCAN_CELLS)/sky130_fd_sc_hd.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: scan-sim

# chains traced from the netlist: number, clock, flops, inversion
$(SCAN_RUN)/chains.txt: $(SCAN_NETLIST) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@tclsh scripts/scan_chains.tcl $< $@ > $(@D)/chains.log 2>&1 || { cat $(@D)/chains.log; exit 1; }
	@grep -E "^scan_chains: .*(spare flops|chains,)" $(@D)/chains.log

# zero-delay cell models, so the clock tree's buffers add no skew
# the generated C++ is built at -O0: ten minutes less to build, and the run still takes seconds
$(SCAN_RUN)/sim: $(SCAN_NETLIST) tests/scan_shift_tb.sv $(SCAN_MODELS)
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top scan_shift_tb $(SCAN_MODELS) $< tests/scan_shift_tb.sv \
	  --Mdir $(@D)/obj -o ../sim -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" > $(@D)/build.log 2>&1 || \
	  { tail -n 20 $(@D)/build.log; echo "SCAN FAIL: $< does not build, see $(@D)/build.log"; exit 1; }

scan-sim: $(SCAN_RUN)/chains.txt $(SCAN_RUN)/sim
	@$(SCAN_RUN)/sim +chains=$(SCAN_RUN)/chains.txt +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	  > $(SCAN_RUN)/sim.log 2>&1; status=$$?; \
	grep -E '^chain ' $(SCAN_RUN)/sim.log; \
	last=$$(grep -E '^SCAN (PASS|FAIL)' $(SCAN_RUN)/sim.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${last%%:*}" = "SCAN PASS" ]; then echo "$$last"; \
	else echo "$${last:-SCAN FAIL: the simulation stopped, see $(SCAN_RUN)/sim.log}"; exit 1; fi
