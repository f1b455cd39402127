FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
KIT := $(BUILD)/kit
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
TOP := $(shell tclsh scripts/design.tcl design.json top)
RTL_FILES ?= $(shell tclsh scripts/design.tcl design.json files)
SDC_FILES := $(wildcard constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
RESULTS := $(FLOW)/results/sky130hd/$(TOP)/base
WITHDRAWN_CHECK = tclsh scripts/check_withdrawn.tcl

include tools/tools.mk
-include tools/sim.mk
-include tests/lanes2.mk
-include tests/scan.mk
.DEFAULT_GOAL := all

.PHONY: all kit synth floorplan place cts route ci-flow early check-floorplan check-timing image FORCE
all: place

FORCE:

# kit set-up
$(STAMPS)/kit: FORCE
	@scripts/stamp.sh $@ scripts/kit_setup.tcl design.json

$(KIT)/design_lib.list: $(STAMPS)/kit
	tclsh scripts/kit_setup.tcl $(KIT) design.json

kit: $(KIT)/design_lib.list

# synthesis
$(STAMPS)/synth: $(KIT)/design_lib.list FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(KIT)/design_lib.list

$(FLOW)/synth/$(TOP).v: $(STAMPS)/synth
	@mkdir -p $(FLOW)/synth
	$(SYNTHESIZE) $(KIT) $(FLOW)/synth $(TOP) $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area|^worst" $(FLOW)/synth/synth.log
	$(WITHDRAWN_CHECK) $@

synth: $(FLOW)/synth/$(TOP).v

# flow stages: each is redone when the content of its inputs changes, and saves its database
# stage(name, previous database, scripts, further steps)
define stage
$(STAMPS)/$(1): $(RESULTS)/$(2).odb FORCE
	@scripts/stamp.sh $$@ $(RESULTS)/$(2).odb flow/config.mk $(3)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(FLOW)/make
	$(ORFS) do-$(1) $(4) > $(FLOW)/make/$(1).log 2>&1 || (tail -30 $(FLOW)/make/$(1).log; exit 1)
	@grep -E "FLW-09|ERROR" $(FLOW)/make/$(1).log || true
endef

$(STAMPS)/1_synth: $(FLOW)/synth/$(TOP).v FORCE
	@scripts/stamp.sh $@ $(FLOW)/synth/$(TOP).v $(SDC_FILES) flow/config.mk

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth
	@mkdir -p $(FLOW)/make
	$(ORFS) do-yosys do-1_synth > $(FLOW)/make/1_synth.log 2>&1 || (tail -30 $(FLOW)/make/1_synth.log; exit 1)

$(eval $(call stage,2_1_floorplan,1_synth,flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl flow/macro_straps.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,flow/pins.tcl))
$(eval $(call stage,3_3_place_gp,3_2_place_iop))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,flow/place_repair.tcl))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/place_legalize.tcl,do-3_place do-3_place.sdc))

$(eval $(call stage,4_1_cts,3_5_place_dp,flow/cts_post.tcl,do-4_cts))
$(eval $(call stage,5_1_grt,4_1_cts))
$(eval $(call stage,5_2_route,5_1_grt))

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb

cts: $(RESULTS)/4_1_cts.odb

route: $(RESULTS)/5_2_route.odb

place: $(RESULTS)/3_5_place_dp.odb check-timing

# layout views for the open tools and the sign-off command
$(FLOW)/%.def: $(RESULTS)/%.odb
	@mkdir -p $(FLOW)/make
	DATABASE=$< DEF=$@ $(PNR) scripts/write_def.tcl > $(FLOW)/make/$*.def.log 2>&1

$(FLOW)/%.v: $(RESULTS)/%.odb
	@mkdir -p $(FLOW)/make
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(FLOW)/make/$*.netlist.log 2>&1

# placed timing at ss (setup, both modes) and ff (hold)
check-timing: $(RESULTS)/3_5_place_dp.odb
	for mode in func shift; do \
	  KIT=$(KIT) DATABASE=$< SDC_MODE=$$mode REPORT=$(FLOW)/timing_$$mode.txt $(PNR) scripts/report_timing.tcl > $(FLOW)/make/timing_$$mode.log 2>&1 || exit 1; \
	  head -1 $(FLOW)/timing_$$mode.txt; \
	done

# the continuous-integration flow: through global placement, with its failure conditions
ci-flow: $(RESULTS)/3_3_place_gp.odb $(FLOW)/3_3_place_gp.def
	for mode in func shift; do \
	  KIT=$(KIT) DATABASE=$< SDC_MODE=$$mode $(PNR) scripts/check_flow.tcl > $(FLOW)/make/check_flow_$$mode.log 2>&1 || { grep -E "FAIL|Error" $(FLOW)/make/check_flow_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW)/make/check_flow_$$mode.log; \
	done
	$(WITHDRAWN_CHECK) $(FLOW)/synth/$(TOP).v $(FLOW)/3_3_place_gp.def

early: $(FLOW)/3_3_place_gp.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff-early

check-floorplan: $(RESULTS)/2_4_floorplan_pdn.odb $(RESULTS)/3_3_place_gp.odb
	START=1 DATABASE=$< CONFIG=flow/config.mk $(PNR) scripts/check_floorplan.tcl > $(FLOW)/make/check_floorplan_start.log 2>&1 || (grep -E "FAIL|Error" $(FLOW)/make/check_floorplan_start.log; exit 1)
	DATABASE=$(lastword $^) CONFIG=flow/config.mk $(PNR) scripts/check_floorplan.tcl > $(FLOW)/make/check_floorplan.log 2>&1 || (grep -E "FAIL|Error" $(FLOW)/make/check_floorplan.log; exit 1)
	DATABASE=$< SOURCES=$(FLOW)/power_sources.toml $(PNR) scripts/power_sources.tcl > $(FLOW)/make/power_sources.log 2>&1
	sed -n '/^\[power\]/,$$p' signoff/$(TOP).toml | diff -q - $(FLOW)/power_sources.toml > /dev/null || (echo "check_floorplan: the feed points in signoff/$(TOP).toml differ from the grid's, see $(FLOW)/power_sources.toml"; exit 1)
	grep -hE "^(outline|utilization|chain|scan_en|check_floorplan)" $(FLOW)/make/check_floorplan_start.log $(FLOW)/make/check_floorplan.log

# the placed layout as a picture
image: $(FLOW)/3_5_place_dp.def
	DEF=$< IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_image.tcl

# the bench, its coverage and mutants, as the sign-off command judges them
bench: kit
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# everything that continuous integration runs
.PHONY: ci bench
ci: bench ci-flow eqcheck early check-floorplan xprop
	@echo "6 passed, 0 failed"
