# release 1.5: addresses outside the register map answer ERROR, as a metal-only eco on the routed 1.4 database;
# the RTL, model and bench changes are patches in eco/, applied to a copy under build/
ECO_SOURCE := $(BUILD)/eco/source
ECO_DESIGN := $(BUILD)/eco/design.json
ECO_DESIGN_FAST := $(BUILD)/eco/design_90.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_SYNTH := $(BUILD)/eco/synth
ECO_REFERENCE := $(BUILD)/eco/reference
METAL := $(FLOW)/results/sky130hd/$(TOP)/metal
METAL_VIEWS := $(FLOW)/metal
METAL_WORK := $(FLOW)/metal_work

$(STAMPS)/eco_source: FORCE
	@mkdir -p $(STAMPS)
	@scripts/stamp.sh $@ $(ECO_PATCHES) design.json designs/$(GRADE_FAST).json scripts/eco_design.py $(RTL_FILES) \
	  $(wildcard tb/*.sv tb/models/*.v tests/*.sv tests/cases/*)

# a patch that does not apply exactly, without fuzz, stops the build
$(ECO_DESIGN): $(STAMPS)/eco_source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests design.json $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) \
	  $$(python3 -c 'import json; print([c["period_ns"] for c in json.load(open("designs/$(GRADE_FAST).json"))["clocks"] if c["port"] == "clk_core"][0])') \
	  > $(ECO_DESIGN_FAST)

eco-source: $(ECO_DESIGN)

# the patched bench's register and reset runs at both grades' core clocks, in the patched copy
ECO_BENCH_RUNS := +test=registers +test=reset_core +test=reset_ahb +test=reset_both
ECO_PERIODS = $$(python3 -c 'import json; print(*[c["period_ns"] for f in ("$(ECO_DESIGN)", "$(ECO_DESIGN_FAST)") \
  for c in json.load(open(f))["clocks"] if c["port"] == "clk_core"])')

.PHONY: bench-1.5
bench-1.5: $(ECO_DESIGN)
	status=0; for period in $(ECO_PERIODS); do \
	  echo "bench-1.5: clk_core $$period ns"; \
	  $(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(CURDIR)/tools/sim.mk sim SIM_RUNS="$(ECO_BENCH_RUNS)" \
	    SIM_PERIOD=$$period SIM_DIR=$(CURDIR)/$(BUILD)/sim-1.5/$$period || status=1; \
	done; exit $$status

# the patched RTL synthesized alike, for the equivalence check's hints
$(STAMPS)/eco_synth: $(ECO_DESIGN) $(KIT)/design_lib.list FORCE
	@scripts/stamp.sh $@ $(ECO_DESIGN) $(ECO_PATCHES) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(KIT)/design_lib.list

$(ECO_SYNTH)/$(TOP).v: $(STAMPS)/eco_synth
	@mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(KIT) $(ECO_SYNTH) $(TOP) $$(tclsh scripts/design.tcl $(ECO_DESIGN) files) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_SYNTH)/synth.log

eco-synth: $(ECO_SYNTH)/$(TOP).v

# the layout edit: spares joined to the logic, wires of the touched nets cut, the used spares and nets listed
$(STAMPS)/metal_edit: $(ECO)/6_final.odb FORCE
	@mkdir -p $(STAMPS)
	@scripts/stamp.sh $@ $(ECO)/6_final.odb flow/eco_decode.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/spare_cells.tcl \
	  scripts/eco_splice.py scripts/def_database.tcl $(KIT)/tech_lef.list $(KIT)/cells_lef.list $(KIT)/design_lef.list

$(METAL_WORK)/patched.def: $(STAMPS)/metal_edit
	@mkdir -p $(METAL_WORK)
	DATABASE=$(ECO)/6_final.odb DEF=$@ USED_SPARES=$(METAL_WORK)/used_spares.txt ECO_NETS=$(METAL_WORK)/nets.txt \
	  ECO_GROUPS=$(METAL_WORK)/groups.txt $(PNR) flow/eco_edit.tcl > $(METAL_WORK)/edit.log 2>&1 \
	  || (tail -20 $(METAL_WORK)/edit.log; exit 1)
	@grep "FLW-0985" $(METAL_WORK)/edit.log

# the touched and new nets routed in a scratch session in which every other net is a special net, then
# spliced into the patched DEF, so that no other net's wiring changes
$(METAL_WORK)/routed.def: $(METAL_WORK)/patched.def
	KIT=$(KIT) DEF=$< ECO_NETS=$(METAL_WORK)/nets.txt ROUTED_DEF=$@ REPORTS=$(METAL_WORK) \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	  $(PNR) flow/eco_route.tcl > $(METAL_WORK)/route.log 2>&1 || (tail -30 $(METAL_WORK)/route.log; exit 1)
	@grep -E "FLW-0986|ANT" $(METAL_WORK)/route.log | tail -3

$(METAL_WORK)/spliced.def: $(METAL_WORK)/routed.def
	$(PYTHON) scripts/eco_splice.py $(METAL_WORK)/patched.def $< $(METAL_WORK)/nets.txt $@

$(METAL)/6_1_fill.odb: $(METAL_WORK)/spliced.def
	@mkdir -p $(METAL)
	KIT=$(KIT) DEF=$< DATABASE=$@ $(PNR) scripts/def_database.tcl > $(METAL_WORK)/database.log 2>&1 \
	  || (tail -20 $(METAL_WORK)/database.log; exit 1)
	cp $(ECO)/6_1_fill.sdc $(METAL)/6_1_fill.sdc
	@$(call SPARE_COUNT,$@) || { rm -f $@; exit 1; }

$(METAL)/6_final.odb: $(METAL)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=metal do-6_report > $(FLOW)/make/metal_final.log 2>&1 || (tail -30 $(FLOW)/make/metal_final.log; exit 1)
	@$(call SPARE_COUNT,$@) || { rm -f $@; exit 1; }

$(METAL)/6_final.gds: $(METAL)/6_final.odb
	$(ORFS) FLOW_VARIANT=metal do-gds > $(FLOW)/make/metal_gds.log 2>&1 || (tail -30 $(FLOW)/make/metal_gds.log; exit 1)

$(METAL_VIEWS)/final.gds: $(METAL)/6_final.gds scripts/gds_pins.py
	@mkdir -p $(METAL_VIEWS)
	$(PYTHON_EXE) scripts/gds_pins.py $< $@

$(METAL_VIEWS)/final.def: $(METAL)/6_final.odb
	@mkdir -p $(METAL_VIEWS)
	DATABASE=$< DEF=$@ $(PNR) scripts/write_def.tcl > $(FLOW)/make/metal.def.log 2>&1

$(METAL_VIEWS)/6_final.v: $(METAL)/6_final.odb
	@mkdir -p $(METAL_VIEWS)
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(FLOW)/make/metal.netlist.log 2>&1

.PHONY: metal eco-source eco-synth eco-reference
metal: $(METAL_VIEWS)/final.def $(METAL_VIEWS)/final.gds $(METAL_VIEWS)/6_final.v

# the logical eco netlist: the 1.4 synthesized netlist with the spares that the layout edit chose
$(STAMPS)/eco_reference: $(FLOW)/synth/$(TOP).v $(METAL_WORK)/patched.def FORCE
	@scripts/stamp.sh $@ $(FLOW)/synth/$(TOP).v $(METAL_WORK)/groups.txt scripts/eco_reference.tcl flow/eco_decode.tcl \
	  flow/spare_cells.tcl $(KIT)/design_lib.list

$(ECO_REFERENCE)/$(TOP).v: $(STAMPS)/eco_reference
	@mkdir -p $(ECO_REFERENCE)
	KIT=$(KIT) TOP=$(TOP) SYNTH_NETLIST=$(FLOW)/synth/$(TOP).v SPARE_GROUPS=$(METAL_WORK)/groups.txt \
	  OUTPUT=$@ OUTPUT_DB=$(ECO_REFERENCE)/$(TOP).odb USED_SPARES=$(ECO_REFERENCE)/used_spares.txt \
	  $(PNR) scripts/eco_reference.tcl > $(ECO_REFERENCE)/reference.log 2>&1 || (tail -20 $(ECO_REFERENCE)/reference.log; exit 1)
	cmp $(ECO_REFERENCE)/used_spares.txt $(METAL_WORK)/used_spares.txt

eco-reference: $(ECO_REFERENCE)/$(TOP).v

# the logical eco netlist against the patched RTL, and a copy with the page select's inputs swapped, which
# must fail
ECO_RTL = $$(tclsh scripts/design.tcl $(ECO_DESIGN) files)

.PHONY: equivalence-eco
equivalence-eco: $(ECO_REFERENCE)/$(TOP).v $(ECO_SYNTH)/$(TOP).v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE=$(BUILD)/eco/equivalence EQUIVALENCE_DATABASE=$(ECO_REFERENCE)/$(TOP).odb \
	  EQUIVALENCE_SYNTH=$(ECO_SYNTH) EQUIVALENCE_RTL="$(ECO_RTL)"
	@mkdir -p $(BUILD)/eco/fault
	FAULT=1 KIT=$(KIT) TOP=$(TOP) SYNTH_NETLIST=$(FLOW)/synth/$(TOP).v SPARE_GROUPS=$(METAL_WORK)/groups.txt \
	  OUTPUT=$(BUILD)/eco/fault/$(TOP).v OUTPUT_DB=$(BUILD)/eco/fault/$(TOP).odb USED_SPARES=$(BUILD)/eco/fault/used_spares.txt \
	  $(PNR) scripts/eco_reference.tcl > $(BUILD)/eco/fault/reference.log 2>&1 || (tail -20 $(BUILD)/eco/fault/reference.log; exit 1)
	@grep "eco_reference: fault" $(BUILD)/eco/fault/reference.log
	$(MAKE) --no-print-directory equivalence EQUIVALENCE=$(BUILD)/eco/equivalence-fault EQUIVALENCE_DATABASE=$(BUILD)/eco/fault/$(TOP).odb \
	  EQUIVALENCE_SYNTH=$(ECO_SYNTH) EQUIVALENCE_RTL="$(ECO_RTL)" > /dev/null 2>&1 \
	  && { echo "equivalence-eco: FAIL, the copy with the page select's inputs swapped is proved equal"; exit 1; } || true
	@$(call EQUIVALENCE_REFUTED,$(BUILD)/eco/equivalence-fault) \
	  || { echo "equivalence-eco: FAIL, the faulty copy ends without a verdict of difference"; exit 1; }
	@echo "equivalence-eco: the faulty copy is not equivalent (required)"

# the rerouted nets by class from the 1.4 and 1.5 DEF, and a copy of the 1.5 DEF with one untouched net's
# wire moved, which must fail
ECO_NETS_REPORT := $(METAL_WORK)/nets_by_class.md

.PHONY: eco-nets
eco-nets: $(FLOW)/final.def $(METAL_VIEWS)/final.def
	$(PYTHON) scripts/eco_nets.py $(FLOW)/final.def $(METAL_VIEWS)/final.def $(METAL_WORK)/nets.txt $(ECO_NETS_REPORT)
	awk 'FNR == NR {listed[$$2] = 1; next} /^NETS /{inside=1} /^    - /{net=$$2} inside && !done && /^      \+ ROUTED met1 \( / && !(net in listed) \
	  {sub(/ROUTED met1 \( /, "ROUTED met1 ( 1"); done=1; print "eco-nets: faulty copy, a wire of " net " moved" > "/dev/stderr"} {print}' \
	  $(METAL_WORK)/nets.txt $(METAL_VIEWS)/final.def > $(METAL_WORK)/moved_wire.def
	! cmp -s $(METAL_VIEWS)/final.def $(METAL_WORK)/moved_wire.def || { echo "eco-nets: the faulty copy was not made"; exit 1; }
	$(PYTHON) scripts/eco_nets.py $(FLOW)/final.def $(METAL_WORK)/moved_wire.def $(METAL_WORK)/nets.txt $(METAL_WORK)/moved_wire.md \
	  && { echo "eco-nets: FAIL, the copy with an untouched net's wire moved passes"; exit 1; } || true

# each used spare's place and the logic cells that it joins, for the eco record
.PHONY: eco-spares
eco-spares: $(METAL)/6_final.odb
	DATABASE=$< USED_SPARES=$(METAL_WORK)/used_spares.txt REPORT=$(METAL_WORK)/spares.md $(PNR) scripts/eco_spare_table.tcl \
	  > $(METAL_WORK)/spares.log 2>&1 || (tail -5 $(METAL_WORK)/spares.log; exit 1)
	cat $(METAL_WORK)/spares.md

# the spare report on the eco layout with the used-spare list, and again with the list emptied, which must fail
.PHONY: spare-report-1.5
spare-report-1.5: $(METAL)/6_final.odb
	$(MAKE) --no-print-directory spare-report SPARE_DATABASE=$(METAL)/6_final.odb SPARE_REPORT=$(FLOW)/spare_report_1_5 \
	  USED_SPARES=$(METAL_WORK)/used_spares.txt
	grep "^# " $(METAL_WORK)/used_spares.txt > $(METAL_WORK)/no_spares.txt
	$(MAKE) --no-print-directory spare-report SPARE_DATABASE=$(METAL)/6_final.odb SPARE_REPORT=$(FLOW)/spare_report_1_5_empty \
	  USED_SPARES=$(METAL_WORK)/no_spares.txt > /dev/null 2>&1 \
	  && { echo "spare-report-1.5: FAIL, the eco layout passes with the list emptied"; exit 1; } || true
	grep -q "neither its tie nor open" $(FLOW)/spare_report_1_5_empty/report.log \
	  || { echo "spare-report-1.5: FAIL, the emptied list does not fail on the spares' nets"; exit 1; }
	@echo "spare-report-1.5: the eco layout fails with the used-spare list emptied (required)"

# sign-off of the eco layout at both grades and the project's checks on it; SIGNOFF_FLAGS as for the base
.PHONY: signoff-1.5
signoff-1.5: $(METAL_VIEWS)/final.def $(METAL_VIEWS)/final.gds $(METAL_VIEWS)/6_final.v $(ECO_REFERENCE)/$(TOP).v \
  $(ECO_SYNTH)/$(TOP).v $(ECO_DESIGN) $(FLOW)/final.def
	status=0; \
	signoff run signoff/$(TOP)_1_5.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-1.5 > $(BUILD)/signoff-1.5.log 2>&1 & grade=$$!; \
	signoff run signoff/$(GRADE_FAST)_1_5.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-1.5-90 > $(BUILD)/signoff-1.5-90.log 2>&1 & fast=$$!; \
	wait $$grade || status=1; \
	wait $$fast || status=1; \
	cat $(BUILD)/signoff-1.5.log $(BUILD)/signoff-1.5-90.log; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(METAL_VIEWS)/6_final.v SCAN_DIR=$(BUILD)/scan-1.5 || status=1; \
	$(MAKE) --no-print-directory xprop DESIGN_JSON=$(ECO_DESIGN) SIM_DIR=$(BUILD)/sim-1.5 || status=1; \
	$(MAKE) --no-print-directory check-final FINAL_DATABASE=$(METAL)/6_final.odb || status=1; \
	$(WITHDRAWN_CHECK) $(METAL_VIEWS)/6_final.v $(METAL_VIEWS)/final.def || status=1; \
	rm -rf $(FLOW)/clock_report_1_5 $(FLOW)/clock_report_1_5.txt; \
	$(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(METAL)/6_final.odb CLOCK_REPORT=$(FLOW)/clock_report_1_5 \
	  CLOCK_SUMMARY=$(FLOW)/clock_report_1_5.txt SIGNOFF_PARASITICS=$(abspath $(BUILD)/signoff-1.5/parasitics) || status=1; \
	rm -rf $(FLOW)/bank_clocks_1_5 $(FLOW)/bank_clocks_1_5.txt; \
	$(MAKE) --no-print-directory bank-clocks BANK_DATABASE=$(METAL)/6_final.odb BANK_CLOCKS=$(FLOW)/bank_clocks_1_5 \
	  BANK_SUMMARY=$(FLOW)/bank_clocks_1_5.txt SIGNOFF_PARASITICS=$(abspath $(BUILD)/signoff-1.5/parasitics) || status=1; \
	$(MAKE) --no-print-directory equivalence-eco || status=1; \
	$(MAKE) --no-print-directory formal FORMAL=$(BUILD)/formal-1.5 ARITHMETIC=$(BUILD)/formal_arithmetic-1.5 \
	  FORMAL_RTL=$(ECO_SOURCE)/rtl || status=1; \
	$(MAKE) --no-print-directory power-groups POWER_SIGNOFF=$(BUILD)/signoff-1.5 POWER_GROUPS=$(BUILD)/power_groups-1.5 || status=1; \
	$(MAKE) --no-print-directory power-groups POWER_SIGNOFF=$(BUILD)/signoff-1.5-90 POWER_GROUPS=$(BUILD)/power_groups-1.5-90 \
	  POWER_LIMITS=signoff/$(GRADE_FAST).limits.toml || status=1; \
	$(MAKE) --no-print-directory spare-report-1.5 || status=1; \
	$(MAKE) --no-print-directory eco-nets || status=1; \
	$(MAKE) --no-print-directory eco-spares || status=1; \
	$(MAKE) --no-print-directory mask-list || status=1; \
	$(MAKE) --no-print-directory mask-list-fault || status=1; \
	exit $$status

# the eco region on the 1.5 layout: used spares and rerouted nets
.PHONY: image-eco
image-eco: $(METAL_VIEWS)/final.def
	$(PYTHON_EXE) scripts/eco_image.py $< $(METAL_WORK)/used_spares.txt $(METAL_WORK)/nets.txt runs/eco-1.5.png \
	  $(KIT)/tech_lef.list $(KIT)/cells_lef.list $(KIT)/design_lef.list
