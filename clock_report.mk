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

# the README's bounds on clk_core at ss, in both modes: its skew against the project's target, and its latest
# sink against the chip's insertion budget; where either is passed or a row is missing the target fails and
# leaves the summary in its .part file
CLOCK_SKEW_LIMIT := 0.3
CLOCK_LATEST_LIMIT := 3.0

# one row for each clock, corner and mode, grouped by clock
$(CLOCK_SUMMARY): $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_REPORT)/$(session).txt)
	grep -h "^clock " $^ | sort -s -k2,2 | awk 'NR == 1 { for (i = 1; i < NF; i += 2) printf "%s ", $$i; print "" } { for (i = 2; i <= NF; i += 2) printf "%s ", $$i; print "" }' | column -t > $@.part
	cat $@.part
	awk -v skew_limit=$(CLOCK_SKEW_LIMIT) -v latest_limit=$(CLOCK_LATEST_LIMIT) ' \
	  NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	  $$column["clock"] == "clk_core" && $$column["corner"] == "ss" { \
	    rows++; \
	    if ($$column["skew"] > skew_limit) { print "clock-report: FAIL, clk_core skew at ss in " $$column["mode"] " mode " $$column["skew"] " ns, over " skew_limit; failed = 1 } \
	    if ($$column["insertion_max"] > latest_limit) { print "clock-report: FAIL, clk_core latest sink at ss in " $$column["mode"] " mode " $$column["insertion_max"] " ns, over " latest_limit; failed = 1 } \
	  } \
	  END { if (rows != 2) { print "clock-report: FAIL, " rows + 0 " clk_core rows at ss where func and shift are due"; exit 1 } \
	        if (failed) exit 1; print "clock-report: clk_core at ss within " skew_limit " ns of skew and " latest_limit " ns of insertion in both modes" }' $@.part
	mv $@.part $@

# the clk_core tree level by level at one corner: cells, gates, where gated branches part, the latest sinks
# and single-fanout chains; on any database, with sign-off's parasitics where SIGNOFF_PARASITICS is given,
# and with the placement estimate for an unrouted one (TREE_PLACED=1)
TREE_DATABASE ?= $(ECO)/6_final.odb
TREE_CORNER ?= ss
TREE_REPORT ?= $(FLOW)/clock_tree/$(TREE_CORNER).txt

.PHONY: clock-tree
clock-tree: $(TREE_DATABASE) scripts/clock_tree.tcl flow/extract.tcl $(SDC_FILES)
	@mkdir -p $(dir $(TREE_REPORT)) $(FLOW)/clock_tree/spef
	KIT=$(KIT) DATABASE=$< CORNER=$(TREE_CORNER) SDC_MODE=func SPEF_DIR=$(FLOW)/clock_tree/spef REPORT=$(TREE_REPORT).part \
	  $(if $(SIGNOFF_PARASITICS),SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS)) $(if $(TREE_PLACED),PLACED=1) \
	  $(PNR) scripts/clock_tree.tcl > $(TREE_REPORT).log 2>&1 || (tail -5 $(TREE_REPORT).log; exit 1)
	@grep -q "^clock_tree " $(TREE_REPORT).part || (echo "clock-tree: no summary in $(TREE_REPORT).part"; exit 1)
	mv $(TREE_REPORT).part $(TREE_REPORT)
	head -4 $(TREE_REPORT)

# clock arrival at each SRAM bank's macro clock pin and at its wrapper's select, capture-enable, launch and
# capture registers, at ss and ff, on the final database; a missing bank or pin fails
BANK_CLOCKS ?= $(FLOW)/bank_clocks
BANK_DATABASE ?= $(ECO)/6_final.odb
BANK_SUMMARY ?= $(FLOW)/bank_clocks.txt
BANK_CORNERS := ss ff

.PHONY: bank-clocks
bank-clocks: $(BANK_SUMMARY)

$(BANK_CLOCKS)/%.txt: $(BANK_DATABASE) scripts/bank_clocks.tcl flow/extract.tcl $(SDC_FILES)
	@mkdir -p $(BANK_CLOCKS)/$*
	KIT=$(KIT) DATABASE=$< CORNER=$* SDC_MODE=func SPEF_DIR=$(BANK_CLOCKS)/$* REPORT=$@.part \
	  $(if $(SIGNOFF_PARASITICS),SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS)) \
	  $(PNR) scripts/bank_clocks.tcl > $(BANK_CLOCKS)/$*.log 2>&1 || (tail -5 $(BANK_CLOCKS)/$*.log; exit 1)
	@test "$$(grep -c '^bank ' $@.part)" = 9 || (echo "bank-clocks: $@.part does not hold 9 banks"; exit 1)
	mv $@.part $@

# one row for each bank and corner
$(BANK_SUMMARY): $(foreach corner,$(BANK_CORNERS),$(BANK_CLOCKS)/$(corner).txt)
	cat $^ | awk 'NR == 1 { for (i = 1; i < NF; i += 2) printf "%s ", $$i; print "" } { for (i = 2; i <= NF; i += 2) printf "%s ", $$i; print "" }' | column -t > $@
	cat $@
