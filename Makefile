FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
KIT := $(BUILD)/kit
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
TOP := $(shell tclsh scripts/design.tcl design.json top)
# speed grades: one layout, signed off at 75 MHz (cma_eq) and 90 MHz (cma_eq_90)
GRADE_FAST := $(TOP)_90
RTL_FILES ?= $(shell tclsh scripts/design.tcl design.json files)
SDC_FILES := $(wildcard constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
RESULTS := $(FLOW)/results/sky130hd/$(TOP)/base
WITHDRAWN_CHECK = tclsh scripts/check_withdrawn.tcl
PYTHON_EXE ?= python3
PYTHON ?= python3

include tools/tools.mk
-include tools/sim.mk
-include tests/lanes2.mk
-include tests/scan.mk
.DEFAULT_GOAL := all

.PHONY: all kit synth floorplan place cts route eco final check-routed ci-flow early check-floorplan check-timing image image-routed image-eco FORCE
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
	@$(SYNTH_SUMMARY) $(FLOW)/synth/synth.log
	$(WITHDRAWN_CHECK) $@

synth: $(FLOW)/synth/$(TOP).v

# spares are created at the end of legalization; every later database must hold the same count by type
SPARE_STAGES := 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill
SPARE_COUNT = DATABASE=$(1) SPARES=$(RESULTS)/spares.txt $(PNR) scripts/spare_count.tcl 2>&1 | grep "^spare_count" | tee $(FLOW)/make/spare_count.log; \
  grep -q "as placed" $(FLOW)/make/spare_count.log

# flow stages: each is redone when the content of its inputs changes, and saves its database
# stage(name, previous database, scripts, further steps)
define stage
$(STAMPS)/$(1): $(RESULTS)/$(2).odb FORCE
	@scripts/stamp.sh $$@ $(RESULTS)/$(2).odb flow/config.mk flow/layer_rc.tcl $(3)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(FLOW)/make
	$(ORFS) do-$(1) $(4) > $(FLOW)/make/$(1).log 2>&1 || (tail -30 $(FLOW)/make/$(1).log; exit 1)
	@grep -E "FLW-09|ERROR" $(FLOW)/make/$(1).log || true
	$(if $(filter $(1),$(SPARE_STAGES)),@$(call SPARE_COUNT,$$@) || { rm -f $$@; exit 1; })
endef

$(STAMPS)/1_synth: $(FLOW)/synth/$(TOP).v FORCE
	@scripts/stamp.sh $@ $(FLOW)/synth/$(TOP).v $(SDC_FILES) flow/config.mk

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth
	@mkdir -p $(FLOW)/make
	$(ORFS) do-yosys do-1_synth > $(FLOW)/make/1_synth.log 2>&1 || (tail -30 $(FLOW)/make/1_synth.log; exit 1)

$(eval $(call stage,2_1_floorplan,1_synth,flow/outline.tcl flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/outline.tcl flow/pdn.tcl flow/macro_straps.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,flow/outline.tcl flow/pins.tcl))
$(eval $(call stage,3_3_place_gp,3_2_place_iop))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,flow/place_repair.tcl))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/place_legalize.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_cells.tcl,do-3_place do-3_place.sdc))

$(eval $(call stage,4_1_cts,3_5_place_dp,flow/cts_pre.tcl flow/cts_post.tcl flow/spare_cells.tcl,do-4_cts))
$(eval $(call stage,5_1_grt,4_1_cts,flow/route_pre.tcl flow/route_antennas.tcl flow/spare_cells.tcl))
$(eval $(call stage,5_2_route,5_1_grt,flow/route_decap.tcl flow/spare_cells.tcl))
$(eval $(call stage,5_3_fillcell,5_2_route,,do-5_route do-5_route.sdc))
$(eval $(call stage,6_1_fill,5_3_fillcell,,do-6_1_fill.sdc do-6_final.sdc))

# the final database, its DEF and netlist, from the flow's final report
$(STAMPS)/6_final: $(RESULTS)/6_1_fill.odb FORCE
	@scripts/stamp.sh $@ $(RESULTS)/6_1_fill.odb flow/config.mk

$(RESULTS)/6_final.odb: $(STAMPS)/6_final
	$(ORFS) do-6_report > $(FLOW)/make/6_final.log 2>&1 || (tail -30 $(FLOW)/make/6_final.log; exit 1)
	@grep -E "ERROR" $(FLOW)/make/6_final.log || true
	@$(call SPARE_COUNT,$@) || { rm -f $@; exit 1; }

# eco on the routed database, read with the kit's extraction rules: the strongest clock buffer where a clock pin
# is over 140 ps at typical, then rounds of the clk_core skew trim (flow/clock_trim.tcl), each routed and
# extracted again; the flow's final report and GDS merge then run on it as a variant of their own
ECO := $(FLOW)/results/sky130hd/$(TOP)/eco
ECO_FILL := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
# the window and ceiling are on the flow's extraction at ss without derates, which reads the tree's sinks
# 0.04 ns earlier than sign-off's parasitics (0.09 ns at most): the skew target of 0.3 ns and the insertion
# budget of 3.0 ns less that
TRIM_WINDOW := 0.24
TRIM_CEILING := 2.92
# a delayed subtree is held this far below the ceiling on the estimate, for its wires still to be routed
TRIM_GUARD := 0.03
TRIM_ROUNDS := 5
# new and resized cells take the room of decoupling cells within this many um
ECO_REACH := 20
TRIM_CELLS := $(addprefix sky130_fd_sc_hd__,clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1)
# hold at ff of the registers whose clock moved stays above TRIM_HOLD, by a hold cell before a data input
# that has HOLD_SETUP of setup slack
TRIM_HOLD := 0.08
HOLD_SETUP := 1.0
HOLD_CELLS := $(addprefix sky130_fd_sc_hd__,clkbuf_1 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1)

# the stage's settings are this file's, so the file is one of its inputs
$(STAMPS)/eco: $(RESULTS)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(RESULTS)/6_final.odb $(SDC_FILES) flow/eco.tcl flow/clock_trim.tcl flow/extract.tcl flow/layer_rc.tcl flow/spare_cells.tcl Makefile

$(ECO)/6_1_fill.odb: $(STAMPS)/eco
	@mkdir -p $(ECO) $(FLOW)/make
	KIT=$(KIT) DATABASE=$(RESULTS)/6_final.odb CONSTRAINTS=constraints/$(TOP).sdc SDC_SCAN_EN_FREE=1 SPEF_DIR=$(FLOW)/eco \
	  CLOCK_SLEW=0.14 CLOCK_CELL=sky130_fd_sc_hd__clkbuf_16 FILL_CELLS="$(ECO_FILL)" REPORTS=$(FLOW)/make OUTPUT=$@ \
	  TRIM_CLOCK=clk_core TRIM_WINDOW=$(TRIM_WINDOW) TRIM_CEILING=$(TRIM_CEILING) TRIM_ROUNDS=$(TRIM_ROUNDS) TRIM_GUARD=$(TRIM_GUARD) TRIM_DERATE=1.05 ECO_REACH=$(ECO_REACH) \
	  TRIM_CELLS="$(TRIM_CELLS)" TRIM_HOLD=$(TRIM_HOLD) HOLD_SETUP=$(HOLD_SETUP) HOLD_CELLS="$(HOLD_CELLS)" \
	  $(PNR) flow/eco.tcl > $(FLOW)/make/eco.log 2>&1 || (tail -30 $(FLOW)/make/eco.log; exit 1)
	cp $(RESULTS)/6_final.sdc $(ECO)/6_1_fill.sdc
	@grep -E "FLW-09(60|8[0-5])" $(FLOW)/make/eco.log
	@$(call SPARE_COUNT,$@) || { rm -f $@; exit 1; }

$(ECO)/6_final.odb: $(ECO)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report > $(FLOW)/make/eco_final.log 2>&1 || (tail -30 $(FLOW)/make/eco_final.log; exit 1)
	@$(call SPARE_COUNT,$@) || { rm -f $@; exit 1; }

# the GDS: cells and SRAMs merged by KLayout, pin shapes drawn as metal
$(ECO)/6_final.gds: $(ECO)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds > $(FLOW)/make/eco_gds.log 2>&1 || (tail -30 $(FLOW)/make/eco_gds.log; exit 1)

$(FLOW)/final.gds: $(ECO)/6_final.gds scripts/gds_pins.py
	$(PYTHON_EXE) scripts/gds_pins.py $< $@

$(FLOW)/final.def: $(ECO)/6_final.odb
	DATABASE=$< DEF=$@ $(PNR) scripts/write_def.tcl > $(FLOW)/make/final.def.log 2>&1

$(FLOW)/6_final.v: $(ECO)/6_final.odb
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(FLOW)/make/6_final.netlist.log 2>&1

eco: $(ECO)/6_final.odb

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb

cts: $(RESULTS)/4_1_cts.odb

route: $(RESULTS)/5_2_route.odb

final: $(FLOW)/final.def $(FLOW)/final.gds $(FLOW)/6_final.v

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

# routed timing with the kit's extraction rules at ss (setup, both modes) and ff (hold), and the router's markers
check-routed: $(ECO)/6_final.odb
	for mode in func shift; do \
	  KIT=$(KIT) DATABASE=$< SDC_MODE=$$mode CLOCK_TREE=1 ROUTED=1 SPEF_DIR=$(FLOW)/spef REPORT=$(FLOW)/timing_6_final_$$mode.txt $(PNR) scripts/report_timing.tcl > $(FLOW)/make/timing_6_final_$$mode.log 2>&1 || exit 1; \
	  head -1 $(FLOW)/timing_6_final_$$mode.txt; \
	done
	grep -c "violation type" $(FLOW)/reports/sky130hd/$(TOP)/base/5_route_drc.rpt $(FLOW)/make/eco_route_drc.rpt || true

# the continuous-integration flow: through global placement, with its failure conditions
ci-flow: $(RESULTS)/3_3_place_gp.odb $(FLOW)/3_3_place_gp.def
	for mode in func shift; do \
	  KIT=$(KIT) DATABASE=$< SDC_MODE=$$mode $(PNR) scripts/check_flow.tcl > $(FLOW)/make/check_flow_$$mode.log 2>&1 || { grep -E "FAIL|Error" $(FLOW)/make/check_flow_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW)/make/check_flow_$$mode.log; \
	done
	$(WITHDRAWN_CHECK) $(FLOW)/synth/$(TOP).v $(FLOW)/3_3_place_gp.def

early: $(FLOW)/3_3_place_gp.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff-early
	signoff run signoff/$(GRADE_FAST).toml --early $< --out $(BUILD)/signoff-early-90

check-floorplan: $(RESULTS)/2_4_floorplan_pdn.odb $(RESULTS)/3_3_place_gp.odb
	START=1 DATABASE=$< CONFIG=flow/config.mk $(PNR) scripts/check_floorplan.tcl > $(FLOW)/make/check_floorplan_start.log 2>&1 || (grep -E "FAIL|Error" $(FLOW)/make/check_floorplan_start.log; exit 1)
	DATABASE=$(lastword $^) CONFIG=flow/config.mk $(PNR) scripts/check_floorplan.tcl > $(FLOW)/make/check_floorplan.log 2>&1 || (grep -E "FAIL|Error" $(FLOW)/make/check_floorplan.log; exit 1)
	DATABASE=$< SOURCES=$(FLOW)/power_sources.toml $(PNR) scripts/power_sources.tcl > $(FLOW)/make/power_sources.log 2>&1
	sed -n '/^\[power\]/,$$p' signoff/$(TOP).common.toml | diff -q - $(FLOW)/power_sources.toml > /dev/null || (echo "check_floorplan: the feed points in signoff/$(TOP).common.toml differ from the grid's, see $(FLOW)/power_sources.toml"; exit 1)
	grep -hE "^(outline|utilization|chain|scan_en|check_floorplan)" $(FLOW)/make/check_floorplan_start.log $(FLOW)/make/check_floorplan.log
	$(MAKE) --no-print-directory check-floorplan-faults

# the floorplan check on two faulty copies of the floorplan, each of which must fail on its own fault: the notch
# moved (the die then differs from the outline's) and the start moved (a third of the cells removed)
FLOORPLAN_FAULTS ?= $(FLOW)/floorplan_faults
.PHONY: check-floorplan-faults
check-floorplan-faults: $(RESULTS)/2_4_floorplan_pdn.odb
	rm -rf $(FLOORPLAN_FAULTS)
	mkdir -p $(FLOORPLAN_FAULTS)
	DATABASE=$< FAULT=notch OUTPUT=$(FLOORPLAN_FAULTS)/notch.odb $(PNR) scripts/floorplan_faults.tcl > $(FLOORPLAN_FAULTS)/notch_copy.log 2>&1
	KIT=$(KIT) DEF=$(FLOORPLAN_FAULTS)/notch.odb.def DATABASE=$(FLOORPLAN_FAULTS)/notch.odb $(PNR) scripts/def_database.tcl > $(FLOORPLAN_FAULTS)/notch_read.log 2>&1
	DATABASE=$< FAULT=start OUTPUT=$(FLOORPLAN_FAULTS)/start.odb $(PNR) scripts/floorplan_faults.tcl > $(FLOORPLAN_FAULTS)/start_copy.log 2>&1
	for fault in notch:"the die is" start:"utilization at the floorplan"; do \
	  name=$${fault%%:*}; reason=$${fault#*:}; \
	  START=1 DATABASE=$(FLOORPLAN_FAULTS)/$$name.odb CONFIG=flow/config.mk $(PNR) scripts/check_floorplan.tcl > $(FLOORPLAN_FAULTS)/$$name.log 2>&1 \
	    && { echo "check-floorplan-faults: FAIL, the copy with the $$name moved passes"; exit 1; }; \
	  grep -q "^FAIL: $$reason" $(FLOORPLAN_FAULTS)/$$name.log || { echo "check-floorplan-faults: FAIL, the copy with the $$name moved does not fail on it"; exit 1; }; \
	  grep -h "^FAIL: $$reason" $(FLOORPLAN_FAULTS)/$$name.log; \
	done
	@echo "check-floorplan-faults: the copies with the notch moved and with the start moved both fail"

# floorplan, pins, scan and layers held on the final database
FINAL_DATABASE ?= $(ECO)/6_final.odb
check-final: $(FINAL_DATABASE)
	DATABASE=$< CONFIG=flow/config.mk $(PNR) scripts/check_floorplan.tcl > $(FLOW)/make/check_floorplan_final.log 2>&1 || (grep -E "FAIL|Error" $(FLOW)/make/check_floorplan_final.log; exit 1)
	grep -hE "^(outline|utilization|chain|scan_en|check_floorplan)" $(FLOW)/make/check_floorplan_final.log

# sign-off of the layout at both grades, side by side, and the project's own checks on it; every one runs, and any
# failure fails the target;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
# the checks on extracted parasitics read the 75 MHz run's (build/signoff/parasitics), which the 90 MHz run shares
# because both grades extract the same layout
.PHONY: signoff check-final
signoff: $(FLOW)/final.def $(FLOW)/final.gds $(FLOW)/6_final.v
	status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1 & grade=$$!; \
	signoff run signoff/$(GRADE_FAST).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-90 > $(BUILD)/signoff-90.log 2>&1 & fast=$$!; \
	wait $$grade || status=1; \
	wait $$fast || status=1; \
	cat $(BUILD)/signoff.log $(BUILD)/signoff-90.log; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(WITHDRAWN_CHECK) $(FLOW)/6_final.v $(FLOW)/final.def || status=1; \
	rm -rf $(FLOW)/clock_report $(FLOW)/clock_report.txt; \
	$(MAKE) --no-print-directory clock-report SIGNOFF_PARASITICS=$(abspath $(BUILD)/signoff/parasitics) || status=1; \
	rm -rf $(FLOW)/bank_clocks $(FLOW)/bank_clocks.txt; \
	$(MAKE) --no-print-directory bank-clocks SIGNOFF_PARASITICS=$(abspath $(BUILD)/signoff/parasitics) || status=1; \
	rm -rf $(FLOW)/macro_pin_slew $(FLOW)/macro_pin_slew.txt; \
	$(MAKE) --no-print-directory macro-pin-slew MACRO_PIN_PARASITICS=$(abspath $(BUILD)/signoff/parasitics) || status=1; \
	$(MAKE) --no-print-directory macro-pin-slew-faults MACRO_PIN_PARASITICS=$(abspath $(BUILD)/signoff/parasitics) || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	$(MAKE) --no-print-directory power-groups || status=1; \
	$(MAKE) --no-print-directory power-groups POWER_SIGNOFF=$(BUILD)/signoff-90 POWER_GROUPS=$(BUILD)/power_groups-90 POWER_LIMITS=signoff/$(GRADE_FAST).limits.toml || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory spare-report-faults || status=1; \
	exit $$status

# power by group, from a sign-off run's per-instance power, its workload activity and its netlist
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_GROUPS ?= $(BUILD)/power_groups
POWER_LIMITS ?= signoff/$(TOP).limits.toml

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_GROUPS)
	$(PYTHON) scripts/power_groups.py $(POWER_SIGNOFF) $(POWER_LIMITS) $(POWER_GROUPS)/table.md $(POWER_GROUPS)/groups.tsv

# scan links of the final database: buffers on them, length and the longest jump
.PHONY: scan-report
scan-report: $(ECO)/6_final.odb
	DATABASE=$< $(PNR) scripts/scan_report.tcl 2>&1 | grep "^scan_report"

# global-route overflow at the bank blocks' channel mouths and corners, and its picture
CONGESTION_IMAGE ?= runs/congestion-1.6.png
CONGESTION_REPORT = $(FLOW)/reports/sky130hd/$(TOP)/base/congestion.rpt
.PHONY: congestion
congestion: $(RESULTS)/5_1_grt.odb $(FLOW)/5_1_grt.def
	DATABASE=$< REPORT=$(CONGESTION_REPORT) $(PNR) scripts/congestion_mouths.tcl > $(FLOW)/make/congestion_mouths.log 2>&1 \
	  || { tail -5 $(FLOW)/make/congestion_mouths.log; exit 1; }
	grep "^congestion_mouths" $(FLOW)/make/congestion_mouths.log
	$(PYTHON) scripts/congestion_map.py $(FLOW)/5_1_grt.def $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(CONGESTION_REPORT) $(CONGESTION_IMAGE)

# the final database's area by class over the L core, for the outline record
.PHONY: area-table
area-table: $(FINAL_DATABASE)
	DATABASE=$< $(PNR) scripts/area_table.tcl > $(FLOW)/make/area_table.log 2>&1 || { tail -5 $(FLOW)/make/area_table.log; exit 1; }
	grep "^area_table" $(FLOW)/make/area_table.log

# the placed layout as a picture
image: $(FLOW)/3_5_place_dp.def
	DEF=$< IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_image.tcl

# the routed layout as a picture, small enough for the README
image-routed: $(FLOW)/final.def
	DEF=$< IMAGE=runs/layout.png ROUTED=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_image.tcl

# the bench, its coverage and mutants, as the sign-off command judges them, and the bench at the fast grade's clock
bench: kit
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench
	signoff run signoff/$(GRADE_FAST).toml --only lock,design,bench --out $(BUILD)/signoff-bench-90

# everything that continuous integration runs
.PHONY: ci bench
ci: bench ci-flow equivalence early check-floorplan xprop formal
	@echo "7 passed, 0 failed"

include clock_report.mk

include macro_pin_slew.mk

include spare_image.mk

include formal.mk

# hand-off views for chip integration, read back by the tools that use them
include handoff.mk

# setup slack by unit and stage, and the endpoints near failing, from a sign-off folder judged at another clk_core period
SPEED_SIGNOFF ?= $(BUILD)/signoff
SPEED_PERIOD ?=
SPEED_AT ?=
SPEED_MARGIN ?= 0.1
SPEED_RUN ?=
SPEED_TABLE ?= $(BUILD)/speed/table.txt
SPEED_WATCH ?= $(BUILD)/speed/watch.txt

.PHONY: speed-table
speed-table:
	@mkdir -p $(dir $(SPEED_TABLE)) $(dir $(SPEED_WATCH))
	$(PYTHON) scripts/stage_slack.py $(SPEED_SIGNOFF) $(if $(SPEED_PERIOD),--period $(SPEED_PERIOD)) $(if $(SPEED_AT),--at $(SPEED_AT)) \
	  --margin $(SPEED_MARGIN) $(if $(SPEED_RUN),--run "$(SPEED_RUN)") --table $(SPEED_TABLE) --watch $(SPEED_WATCH)

# spare groups of a final database: cells and places, each logic cell's distance to a whole group, each spare
# pin's net; USED_SPARES names the list of spares that an ECO has taken
SPARE_DATABASE ?= $(FINAL_DATABASE)
SPARE_REPORT ?= $(FLOW)/spare_report
USED_SPARES ?=

.PHONY: spare-report spare-report-faults
spare-report: $(SPARE_DATABASE)
	@mkdir -p $(SPARE_REPORT)
	DATABASE=$< REPORT_DIR=$(SPARE_REPORT) USED_SPARES=$(USED_SPARES) $(PNR) scripts/spare_report.tcl > $(SPARE_REPORT)/report.log 2>&1; \
	grep "^spare_report" $(SPARE_REPORT)/report.log; grep -qx "spare_report: PASS" $(SPARE_REPORT)/report.log

# the report on two faulty copies: a group taken out, and a spare pin moved onto a logic net; each must fail,
# and the second must pass its pin check once the spare stands on a used-spare list
SPARE_FAULTS ?= $(FLOW)/spare_faults
spare-report-faults: $(SPARE_DATABASE)
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	for fault in group pin; do \
	  DATABASE=$< FAULT=$$fault OUTPUT=$(SPARE_FAULTS)/$$fault.odb USED_LIST=$(SPARE_FAULTS)/$$fault.used \
	    $(PNR) scripts/spare_faults.tcl > $(SPARE_FAULTS)/$$fault.log 2>&1 || { tail -5 $(SPARE_FAULTS)/$$fault.log; exit 1; }; \
	  grep "^spare_faults" $(SPARE_FAULTS)/$$fault.log; \
	done
	$(MAKE) --no-print-directory spare-report SPARE_DATABASE=$(SPARE_FAULTS)/group.odb SPARE_REPORT=$(SPARE_FAULTS)/group \
	  > /dev/null 2>&1 && { echo "spare-report-faults: FAIL, the copy without a group passes"; exit 1; } || true
	grep -q "logic cells lie beyond" $(SPARE_FAULTS)/group/report.log || { echo "spare-report-faults: FAIL, the copy without a group does not fail on distance"; exit 1; }
	$(MAKE) --no-print-directory spare-report SPARE_DATABASE=$(SPARE_FAULTS)/pin.odb SPARE_REPORT=$(SPARE_FAULTS)/pin \
	  > /dev/null 2>&1 && { echo "spare-report-faults: FAIL, the copy with a moved pin passes"; exit 1; } || true
	grep -q "neither its tie nor open" $(SPARE_FAULTS)/pin/report.log || { echo "spare-report-faults: FAIL, the copy with a moved pin does not fail on its net"; exit 1; }
	$(MAKE) --no-print-directory spare-report SPARE_DATABASE=$(SPARE_FAULTS)/pin.odb SPARE_REPORT=$(SPARE_FAULTS)/listed \
	  USED_SPARES=$(SPARE_FAULTS)/pin.used > /dev/null 2>&1 || { echo "spare-report-faults: FAIL, the listed spare is not taken as used"; exit 1; }
	grep -h "FAIL" $(SPARE_FAULTS)/group/report.log $(SPARE_FAULTS)/pin/report.log | head -4
	grep -h "used\|PASS" $(SPARE_FAULTS)/listed/report.log
	@echo "spare-report-faults: both faulty copies fail, and the listed spare passes"
