# hand-off views of the final layout, each read back by the tool that uses it
HANDOFF := $(BUILD)/handoff
HANDOFF_DATABASE ?= $(ECO)/6_final.odb
HANDOFF_GDS ?= $(FLOW)/final.gds
HANDOFF_THREADS ?= 4
HANDOFF_PNR = $(subst -threads 8,-threads $(HANDOFF_THREADS),$(PNR))
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_READBACK = scripts/handoff/readback.sh
HANDOFF_FIGURES := $(HANDOFF)/work/database.txt
HANDOFF_KIT := $(KIT)/design_lib.list
HANDOFF_SPEF := $(HANDOFF)/$(TOP)_ss_100C_1v60.spef
HANDOFF_PORTS := scripts/handoff/port_slacks.tcl scripts/handoff/ports.sdc
HANDOFF_LABELS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff
handoff: $(HANDOFF)/readback.txt

# GDS with cells and SRAMs merged and pin shapes drawn as metal
$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# abstract, netlists and the database's figures
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v $(HANDOFF_FIGURES) &: \
  $(HANDOFF_DATABASE) scripts/handoff/views.tcl
	@mkdir -p $(HANDOFF)/log
	HANDOFF=$(HANDOFF) DATABASE=$(HANDOFF_DATABASE) $(HANDOFF_PNR) scripts/handoff/views.tcl \
	  > $(HANDOFF)/log/views.log 2>&1 || (tail -20 $(HANDOFF)/log/views.log; exit 1)

# each corner in a session by itself for its timing model and parasitics, then the flat netlist and the model in
# a wrapper timed alike
# corner(kit list, label, extraction rules)
define handoff_corner
$(HANDOFF)/$(TOP)_$(2).lib $(HANDOFF)/$(TOP)_$(2).spef &: \
  $(HANDOFF_DATABASE) $(HANDOFF_KIT) $(SDC_FILES) flow/extract.tcl scripts/handoff/corner.tcl
	@mkdir -p $(HANDOFF)/log
	KIT=$(KIT) HANDOFF=$(HANDOFF) DATABASE=$(HANDOFF_DATABASE) CORNER=$(1) LABEL=$(2) RULES=$(3) \
	  $(HANDOFF_PNR) scripts/handoff/corner.tcl > $(HANDOFF)/log/corner_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF)/log/corner_$(2).log; exit 1)
	@tail -1 $(HANDOFF)/log/corner_$(2).log

$(HANDOFF)/readback/spef_$(2).txt $(HANDOFF)/readback/flat_$(2).txt &: \
  $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF_KIT) scripts/handoff/flat_timing.tcl $(HANDOFF_PORTS)
	@mkdir -p $(HANDOFF)/readback
	KIT=$(KIT) CORNER=$(1) DESIGN=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v SPEF=$(HANDOFF)/$(TOP)_$(2).spef \
	  FIGURES=$(HANDOFF)/readback/flat_$(2).txt \
	  $(HANDOFF_READBACK) $(HANDOFF)/readback/spef_$(2).txt $(HANDOFF_STA) scripts/handoff/flat_timing.tcl

$(HANDOFF)/readback/liberty_$(2).txt $(HANDOFF)/readback/model_$(2).txt &: \
  $(HANDOFF)/$(TOP)_$(2).lib $(HANDOFF)/$(TOP).v scripts/handoff/model_timing.tcl $(HANDOFF_PORTS)
	@mkdir -p $(HANDOFF)/readback
	DESIGN=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v MODEL=$(HANDOFF)/$(TOP)_$(2).lib \
	  WRAPPER=$(HANDOFF)/readback/wrapper_$(2).v FIGURES=$(HANDOFF)/readback/model_$(2).txt \
	  $(HANDOFF_READBACK) $(HANDOFF)/readback/liberty_$(2).txt $(HANDOFF_STA) scripts/handoff/model_timing.tcl

$(HANDOFF)/readback/timing_$(2).txt: \
  $(HANDOFF)/readback/flat_$(2).txt $(HANDOFF)/readback/model_$(2).txt scripts/handoff/compare.tcl
	$(HANDOFF_READBACK) $$@ tclsh scripts/handoff/compare.tcl \
	  $(HANDOFF)/readback/flat_$(2).txt $(HANDOFF)/readback/model_$(2).txt $(2)
endef
$(eval $(call handoff_corner,slow,ss_100C_1v60,max))
$(eval $(call handoff_corner,typical,tt_025C_1v80,nom))
$(eval $(call handoff_corner,fast,ff_n40C_1v95,min))

# one mode of one grade as the router holds it with the clock tree built, read back onto the netlist
# mode(mode, view name, clk_core period)
define handoff_mode
$(HANDOFF)/$(2).sdc $(HANDOFF)/work/sdc_$(2).txt $(HANDOFF)/work/sdc_$(2).check &: \
  $(HANDOFF_DATABASE) $(HANDOFF_KIT) $(HANDOFF_SPEF) $(SDC_FILES) scripts/handoff/sdc.tcl
	@mkdir -p $(HANDOFF)/log
	KIT=$(KIT) HANDOFF=$(HANDOFF) DATABASE=$(HANDOFF_DATABASE) SDC_MODE=$(1) SDC_NAME=$(2) CORE_PERIOD=$(3) SPEF=$(HANDOFF_SPEF) \
	  $(HANDOFF_PNR) scripts/handoff/sdc.tcl > $(HANDOFF)/log/sdc_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF)/log/sdc_$(2).log; exit 1)

$(HANDOFF)/readback/sdc_$(2).txt: \
  $(HANDOFF)/$(2).sdc $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_KIT) scripts/handoff/sdc_readback.tcl
	@mkdir -p $(HANDOFF)/readback
	KIT=$(KIT) SDC_MODE=$(1) CORE_PERIOD=$(3) DESIGN=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v SPEF=$(HANDOFF_SPEF) SDC=$$< \
	  REFERENCE=$(HANDOFF)/work/sdc_$(2).txt FINDINGS=$(HANDOFF)/work/sdc_$(2).check \
	  $(HANDOFF_READBACK) $$@ $(HANDOFF_STA) scripts/handoff/sdc_readback.tcl
endef
$(eval $(call handoff_mode,func,$(TOP)_func,13.333))
$(eval $(call handoff_mode,func,$(GRADE_FAST)_func,11.111))
$(eval $(call handoff_mode,shift,$(TOP)_shift,11.111))
HANDOFF_SDCS := $(TOP)_func $(GRADE_FAST)_func $(TOP)_shift

# abstract, netlists and GDS against the database
$(HANDOFF)/readback/lef.txt: $(HANDOFF)/$(TOP).lef $(HANDOFF_FIGURES) $(HANDOFF_KIT) scripts/handoff/lef_readback.tcl
	@mkdir -p $(HANDOFF)/readback
	TECH_LEF="$(shell cat $(KIT)/tech_lef.list)" LEF=$< DATABASE_FIGURES=$(HANDOFF_FIGURES) \
	  $(HANDOFF_READBACK) $@ $(HANDOFF_PNR) scripts/handoff/lef_readback.tcl

$(HANDOFF)/readback/netlist.txt: \
  $(HANDOFF)/$(TOP).v $(HANDOFF_FIGURES) $(HANDOFF_KIT) scripts/handoff/netlist_readback.tcl
	@mkdir -p $(HANDOFF)/readback
	LEFS="$(shell cat $(KIT)/tech_lef.list $(KIT)/cells_lef.list $(KIT)/design_lef.list)" NETLIST=$< \
	  DATABASE_FIGURES=$(HANDOFF_FIGURES) SUPPLIES=0 \
	  $(HANDOFF_READBACK) $@ $(HANDOFF_PNR) scripts/handoff/netlist_readback.tcl

$(HANDOFF)/readback/netlist_supplies.txt: \
  $(HANDOFF)/$(TOP).pg.v $(HANDOFF_FIGURES) $(HANDOFF_KIT) scripts/handoff/netlist_readback.tcl
	@mkdir -p $(HANDOFF)/readback
	LEFS="$(shell cat $(KIT)/tech_lef.list $(KIT)/cells_lef.list $(KIT)/design_lef.list)" NETLIST=$< \
	  DATABASE_FIGURES=$(HANDOFF_FIGURES) SUPPLIES=1 \
	  $(HANDOFF_READBACK) $@ $(HANDOFF_PNR) scripts/handoff/netlist_readback.tcl

$(HANDOFF)/readback/gds.txt: $(HANDOFF)/$(TOP).gds $(HANDOFF_FIGURES) scripts/handoff/gds_readback.py
	@mkdir -p $(HANDOFF)/readback
	$(HANDOFF_READBACK) $@ $(PYTHON_EXE) scripts/handoff/gds_readback.py $< $(HANDOFF_FIGURES)

# read-backs, then the views and their sizes
HANDOFF_REPORTS := $(addprefix $(HANDOFF)/readback/,lef.txt netlist.txt netlist_supplies.txt gds.txt \
  $(foreach label,$(HANDOFF_LABELS),spef_$(label).txt liberty_$(label).txt timing_$(label).txt) \
  $(foreach name,$(HANDOFF_SDCS),sdc_$(name).txt))

$(HANDOFF)/readback.txt: $(HANDOFF_REPORTS)
	cat $^ > $@.part
	for view in $(HANDOFF)/$(TOP).* $(HANDOFF)/$(TOP)_*; do \
	  echo "view $$(basename $$view) $$(stat -c %s $$view) bytes"; \
	done >> $@.part
	mv $@.part $@
	@echo "$$(grep -c '^pass ' $@) passed, $$(grep -c '^FAIL ' $@) failed"
