# clock insertion delay, skew and clock-pin slew of the final layout, extracted with the kit's rules or
# read from sign-off's parasitics (SIGNOFF_PARASITICS), one session for each corner and mode
CLOCK_REPORT ?= $(FLOW)/clock_report
CLOCK_DATABASE ?= $(ECO)/6_final.odb
CLOCK_SUMMARY ?= $(FLOW)/clock_report.txt
CLOCK_CORNERS := ss tt ff
CLOCK_MODES := func shift
CLOCK_SESSIONS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)_$(mode)))

.PHONY: clock-report
clock-report: $(CLOCK_SUMMARY)

$(CLOCK_REPORT)/%.txt: $(CLOCK_DATABASE) scripts/clock_report.tcl flow/extract.tcl $(SDC_FILES)
	@mkdir -p $(CLOCK_REPORT)/$*
	KIT=$(KIT) DATABASE=$< CORNER=$(firstword $(subst _, ,$*)) SDC_MODE=$(lastword $(subst _, ,$*)) SPEF_DIR=$(CLOCK_REPORT)/$* REPORT=$@.part \
	  $(if $(SIGNOFF_PARASITICS),SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS)) \
	  $(PNR) scripts/clock_report.tcl > $(CLOCK_REPORT)/$*.log 2>&1 || (tail -5 $(CLOCK_REPORT)/$*.log; exit 1)
	@grep -q "^clock " $@.part || (echo "clock-report: no clock in $@.part"; exit 1)
	mv $@.part $@

# one row for each clock, corner and mode, grouped by clock
$(CLOCK_SUMMARY): $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_REPORT)/$(session).txt)
	grep -h "^clock " $^ | sort -s -k2,2 | awk 'NR == 1 { for (i = 1; i < NF; i += 2) printf "%s ", $$i; print "" } { for (i = 2; i <= NF; i += 2) printf "%s ", $$i; print "" }' | column -t > $@
	cat $@
