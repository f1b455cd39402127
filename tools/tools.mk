GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

SYNTHESIZE = $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -no_splash -threads 8 -exit
export OPENROAD_EXE = $(LAYPNR)

# equivalence of the last netlist of ci-flow with the RTL: scan held off, scan outputs removed from both,
# run in the real folder with the inputs one folder below
EQUIVALENCE ?= $(FLOW)/eqcheck
EQUIVALENCE_DATABASE ?= $(RESULTS)/3_3_place_gp.odb
EQUIVALENCE_SYNTH ?= $(FLOW)/synth
EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_LIBS = $(shell cat $(KIT)/cells_slow.list $(KIT)/design_lib.list)

.PHONY: equivalence
equivalence: $(EQUIVALENCE_DATABASE) $(EQUIVALENCE_SYNTH)/$(TOP).v
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out -o $(EQUIVALENCE)/in/ref.v $(EQUIVALENCE_RTL) > $(EQUIVALENCE)/ref.log 2>&1
	DATABASE=$< NETLIST=$(EQUIVALENCE)/in/netlist.v REMOVE_PORTS='scan_out*' $(PNR) scripts/write_netlist.tcl > $(EQUIVALENCE)/netlist.log 2>&1
	cp -r $(EQUIVALENCE_SYNTH)/stages $(EQUIVALENCE)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)',)|; s|,\]|]|" tools/eqcheck.yaml > $(EQUIVALENCE)/job.yaml
	cd $$(realpath $(EQUIVALENCE)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# true where an equivalence run ended with a proof that the two designs differ
EQUIVALENCE_REFUTED = grep -q "Verdict: NOT-EQUIVALENT" $(1)/run.log

# synthesis summary lines
SYNTH_SUMMARY = grep -E "FLOW-040|^cells|^area|^worst"
