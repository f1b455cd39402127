# slew at every SRAM address and mask pin of the final netlist, read with the parasitics of one sign-off run
# (MACRO_PIN_PARASITICS), one sta session for each corner and mode
MACRO_PIN_SLEW ?= $(FLOW)/macro_pin_slew
MACRO_PIN_NETLIST ?= $(FLOW)/6_final.v
MACRO_PIN_PARASITICS ?= $(BUILD)/signoff/parasitics
MACRO_PIN_KIT ?= $(KIT)
MACRO_PIN_MASTERS := $(shell tclsh scripts/design.tcl design.json macros)
MACRO_PIN_REPORT ?= $(FLOW)/macro_pin_slew.txt
MACRO_PIN_CORNERS ?= ss tt ff
MACRO_PIN_MODES ?= func shift
MACRO_PIN_SESSIONS = $(foreach corner,$(MACRO_PIN_CORNERS),$(foreach mode,$(MACRO_PIN_MODES),$(corner)_$(mode)))

# sign-off holds these pins only to the SDC's 1.5 ns, because no cell meets the macro's own 0.04 ns at ss. The flow
# repairs them to 0.15 ns from its Liberty copy, and the later ECO and routing are held to the same figure here.
MACRO_PIN_LIMIT := 0.15
MACRO_PIN_COUNT := 180

# cell Liberty list and sign-off's parasitics by corner
MACRO_PIN_VIEW_ss := slow ss_100C_1v60
MACRO_PIN_VIEW_tt := typical tt_025C_1v80
MACRO_PIN_VIEW_ff := fast ff_n40C_1v95
macro_pin_view = $(or $(MACRO_PIN_VIEW_$(firstword $(subst _, ,$(1)))),$(error macro-pin-slew: unknown corner in $(1)))

.PHONY: macro-pin-slew macro-pin-slew-faults
macro-pin-slew: $(foreach session,$(MACRO_PIN_SESSIONS),$(MACRO_PIN_SLEW)/$(session).txt)
	@mkdir -p $(dir $(MACRO_PIN_REPORT))
	@awk -v limit=$(MACRO_PIN_LIMIT) -v count=$(MACRO_PIN_COUNT) -v sessions=$(words $(MACRO_PIN_SESSIONS)) -v verdict=$(MACRO_PIN_REPORT).verdict ' \
	  FNR == 1 { \
	    delete field; \
	    for (i = 2; i < NF; i += 2) field[$$i] = $$(i + 1); \
	    if ($$1 != "macro_pin_slew" || field["pins"] != count || field["timed"] != count || field["tied"] !~ /^[0-9]+$$/ || field["worst"] !~ /^[0-9.]+$$/ || field["over"] !~ /^[0-9]+$$/) { \
	      print "macro-pin-slew: FAIL, " FILENAME " has no summary line" > verdict; bad = 1; nextfile \
	    } \
	    if (!rows++) print "corner mode pins worst_ns edge over worst_pin tied"; \
	    print field["corner"], field["mode"], field["pins"], field["worst"], field["edge"], field["over"], field["pin"], field["tied"]; \
	    over += field["over"]; timed = field["timed"]; tied = field["tied"] \
	  } \
	  END { \
	    if (bad || rows != sessions) { print "macro-pin-slew: FAIL, " rows + 0 " of " sessions " sessions read" > verdict; exit 1 } \
	    if (over) { print "macro-pin-slew: FAIL, " over " pin slews over " limit " ns, counted at each corner and mode" > verdict; exit 1 } \
	    print "macro-pin-slew: PASS, " timed " pins within " limit " ns at every corner and mode, " tied " of them driven by tie cells" > verdict \
	  }' $^ > $(MACRO_PIN_REPORT).part; \
	status=$$?; \
	column -t $(MACRO_PIN_REPORT).part > $(MACRO_PIN_REPORT); \
	cat $(MACRO_PIN_REPORT).verdict >> $(MACRO_PIN_REPORT); \
	rm -f $(MACRO_PIN_REPORT).part $(MACRO_PIN_REPORT).verdict; \
	cat $(MACRO_PIN_REPORT); \
	exit $$status

$(MACRO_PIN_SLEW)/%.txt: $(MACRO_PIN_NETLIST) $(wildcard $(MACRO_PIN_PARASITICS)/*.spef) scripts/macro_pin_slew.tcl $(SDC_FILES)
	@mkdir -p $(MACRO_PIN_SLEW)
	TOP=$(TOP) MACROS="$(MACRO_PIN_MASTERS)" NETLIST=$(MACRO_PIN_NETLIST) CORNER=$(firstword $(subst _, ,$*)) SDC_MODE=$(lastword $(subst _, ,$*)) \
	  LIBERTY="$$(cat $(MACRO_PIN_KIT)/cells_$(word 1,$(call macro_pin_view,$*)).list $(MACRO_PIN_KIT)/design_lib.list)" \
	  SPEF=$(MACRO_PIN_PARASITICS)/$(word 2,$(call macro_pin_view,$*)).spef \
	  LIMIT=$(MACRO_PIN_LIMIT) PIN_COUNT=$(MACRO_PIN_COUNT) REPORT=$@.part \
	  sta -no_init -no_splash -exit scripts/macro_pin_slew.tcl > $(MACRO_PIN_SLEW)/$*.log 2>&1 || (tail -5 $(MACRO_PIN_SLEW)/$*.log; exit 1)
	mv $@.part $@

# the check on a copy of the fast corner's parasitics with 1 pF added on the first net that reaches an addr0 pin;
# it must fail in func mode, and name that pin
MACRO_PIN_FAULTS ?= $(FLOW)/macro_pin_slew_faults
macro-pin-slew-faults: $(MACRO_PIN_NETLIST)
	rm -rf $(MACRO_PIN_FAULTS)
	mkdir -p $(MACRO_PIN_FAULTS)/parasitics
	tclsh scripts/macro_pin_fault.tcl $(MACRO_PIN_PARASITICS)/ff_n40C_1v95.spef $(MACRO_PIN_FAULTS)/parasitics/ff_n40C_1v95.spef 1.0 \
	  > $(MACRO_PIN_FAULTS)/fault.txt
	cat $(MACRO_PIN_FAULTS)/fault.txt
	$(MAKE) --no-print-directory macro-pin-slew MACRO_PIN_PARASITICS=$(MACRO_PIN_FAULTS)/parasitics MACRO_PIN_SLEW=$(MACRO_PIN_FAULTS) \
	  MACRO_PIN_REPORT=$(MACRO_PIN_FAULTS)/report.txt MACRO_PIN_CORNERS=ff MACRO_PIN_MODES=func > $(MACRO_PIN_FAULTS)/check.log 2>&1 \
	  && { echo "macro-pin-slew-faults: FAIL, the copy with the added load passes"; exit 1; } || true
	pin=$$(awk '$$1 == "pin" { print $$2 }' $(MACRO_PIN_FAULTS)/fault.txt); \
	test -n "$$pin" || { echo "macro-pin-slew-faults: FAIL, the fault names no pin"; exit 1; }; \
	grep -F "over $$pin " $(MACRO_PIN_FAULTS)/ff_func.txt || { echo "macro-pin-slew-faults: FAIL, the copy does not fail on $$pin"; exit 1; }
	grep "FAIL" $(MACRO_PIN_FAULTS)/report.txt
	@echo "macro-pin-slew-faults: the copy with the added load fails on its pin"
