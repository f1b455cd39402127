# property proofs of the telemetry counters on the context control and of the clock of an SRAM bank's macro,
# and of copies with a known fault
FORMAL := $(BUILD)/formal
FORMAL_RTL ?= rtl
FORMAL_FILES := formal/telemetry.sby formal/telemetry_check.sv formal/clock_toggle.v formal/sky130_fd_sc_hd__sdlclkp_2.sv
FORMAL_FAULTS := reversed_full_scale reversed_short unsaturated_short
FORMAL_COVERS = $(shell grep -c ': cover' formal/telemetry_check.sv)
FORMAL_PROOF = sby -f -j 2 telemetry.sby
MACRO_CLOCK_FILES := formal/macro_clock.sby formal/macro_clock_check.sv formal/clock_toggle.v \
  formal/sky130_fd_sc_hd__sdlclkp_2.sv formal/sky130_sram_1kbyte_1rw1r_32x256_8.v
MACRO_CLOCK_FAULTS := gated_select
MACRO_CLOCK_COVERS = $(shell grep -c ': cover' formal/macro_clock_check.sv)
MACRO_CLOCK_PROOF = sby -f -j 2 macro_clock.sby

# event added before the subtraction, saturated as before
formal_reversed = -e "s/17'($(1)_left) + /17'($(1)_count) + /" \
  -e "s/$(1)_difference = 17'($(1)_count)/$(1)_difference = 17'($(1)_sum[16] ? 16'hFFFF : $(1)_sum[15:0])/" \
  -e "s/$(1)_left = $(1)_count;/$(1)_left = $(1)_sum[16] ? 16'hFFFF : $(1)_sum[15:0];/" \
  -e "s/$(1)_count <= $(1)_sum.*/$(1)_count <= $(1)_left;/"

# sed expressions, lines they change and the assertion that must fail
FORMAL_EDIT_reversed_full_scale := $(call formal_reversed,full_scale)
FORMAL_LINES_reversed_full_scale := 4
FORMAL_FAILS_reversed_full_scale := full_scale_next
FORMAL_EDIT_reversed_short := $(call formal_reversed,short)
FORMAL_LINES_reversed_short := 4
FORMAL_FAILS_reversed_short := short_next
FORMAL_EDIT_unsaturated_short := -e "s/short_count <= short_sum.*/short_count <= short_sum[15:0];/"
FORMAL_LINES_unsaturated_short := 1
FORMAL_FAILS_unsaturated_short := short_next

# select register loaded only on a request
FORMAL_EDIT_gated_select := -e "s/select_n <= !request;/if (request) select_n <= !request;/"
FORMAL_LINES_gated_select := 1
FORMAL_FAILS_gated_select := macro_pulse

define formal_fault
	@mkdir -p $(FORMAL)/$(1)
	@cp $(2) $(FORMAL_RTL)/clock_gate.sv $(FORMAL)/$(1)/
	sed $(FORMAL_EDIT_$(1)) $(FORMAL_RTL)/$(3).sv > $(FORMAL)/$(1)/$(3).sv
	@test "$$(diff $(FORMAL_RTL)/$(3).sv $(FORMAL)/$(1)/$(3).sv | grep -c '^>')" = $(FORMAL_LINES_$(1)) \
	  || { echo "formal: $(1) changes other than $(FORMAL_LINES_$(1)) lines"; exit 1; }

endef

.PHONY: formal

# the RTL must prove and reach every cover, and each faulty copy must fail its own assertion
formal:
	@rm -rf $(FORMAL)
	@mkdir -p $(FORMAL)/rtl
	@cp $(FORMAL_FILES) $(FORMAL_RTL)/clock_gate.sv $(FORMAL_RTL)/context_control.sv $(FORMAL)/rtl/
	@cp $(MACRO_CLOCK_FILES) $(FORMAL_RTL)/sram_bank.sv $(FORMAL)/rtl/
	$(foreach fault,$(FORMAL_FAULTS),$(call formal_fault,$(fault),$(FORMAL_FILES),context_control))
	$(foreach fault,$(MACRO_CLOCK_FAULTS),$(call formal_fault,$(fault),$(MACRO_CLOCK_FILES),sram_bank))
	@status=0; \
	(cd $(FORMAL)/rtl && $(FORMAL_PROOF) prove > prove.log 2>&1); \
	result=$$(cut -d' ' -f1 $(FORMAL)/rtl/telemetry_prove/status 2>/dev/null); \
	if [ "$$result" = PASS ] && grep -q "successful proof by k-induction" $(FORMAL)/rtl/telemetry_prove/logfile.txt; then \
	  echo "formal: rtl prove $$result, successful proof by k-induction"; \
	else echo "formal: rtl prove $${result:-ERROR}, see $(FORMAL)/rtl/prove.log"; status=1; fi; \
	(cd $(FORMAL)/rtl && $(FORMAL_PROOF) cover > cover.log 2>&1); \
	result=$$(cut -d' ' -f1 $(FORMAL)/rtl/telemetry_cover/status 2>/dev/null); \
	reached=$$(cat $(FORMAL)/rtl/telemetry_cover/logfile.txt 2>/dev/null | grep -c "Reached cover statement"); \
	if [ "$$result" = PASS ] && [ "$$reached" = $(FORMAL_COVERS) ]; then \
	  echo "formal: rtl cover $$result, $$reached of $(FORMAL_COVERS) covers reached"; \
	else echo "formal: rtl cover $${result:-ERROR}, $$reached of $(FORMAL_COVERS) covers reached, see $(FORMAL)/rtl/cover.log"; status=1; fi; \
	for run in $(foreach fault,$(FORMAL_FAULTS),$(fault):$(FORMAL_FAILS_$(fault))); do \
	  fault=$${run%%:*}; expected=$${run##*:}; \
	  (cd $(FORMAL)/$$fault && $(FORMAL_PROOF) prove > prove.log 2>&1); \
	  result=$$(cut -d' ' -f1 $(FORMAL)/$$fault/telemetry_prove/status 2>/dev/null); \
	  failed=$$(grep -o "Assert failed in context_control: u_telemetry_check\.[a-z_]*" $(FORMAL)/$$fault/telemetry_prove/logfile.txt \
	    | sed 's/.*\.//' | sort -u | xargs); \
	  if [ "$$result" = FAIL ] && echo " $$failed " | grep -q " $$expected "; then \
	    echo "formal: $$fault prove $$result on $$failed (required)"; \
	  else echo "formal: $$fault prove $${result:-ERROR} on $${failed:-no assertion}, where $$expected must fail, see $(FORMAL)/$$fault/prove.log"; status=1; fi; \
	done; \
	(cd $(FORMAL)/rtl && $(MACRO_CLOCK_PROOF) prove > macro_clock_prove.log 2>&1); \
	result=$$(cut -d' ' -f1 $(FORMAL)/rtl/macro_clock_prove/status 2>/dev/null); \
	if [ "$$result" = PASS ] && grep -q "successful proof by k-induction" $(FORMAL)/rtl/macro_clock_prove/logfile.txt; then \
	  echo "formal: rtl macro clock prove $$result, successful proof by k-induction"; \
	else echo "formal: rtl macro clock prove $${result:-ERROR}, see $(FORMAL)/rtl/macro_clock_prove.log"; status=1; fi; \
	(cd $(FORMAL)/rtl && $(MACRO_CLOCK_PROOF) cover > macro_clock_cover.log 2>&1); \
	result=$$(cut -d' ' -f1 $(FORMAL)/rtl/macro_clock_cover/status 2>/dev/null); \
	reached=$$(cat $(FORMAL)/rtl/macro_clock_cover/logfile.txt 2>/dev/null | grep -c "Reached cover statement"); \
	if [ "$$result" = PASS ] && [ "$$reached" = $(MACRO_CLOCK_COVERS) ]; then \
	  echo "formal: rtl macro clock cover $$result, $$reached of $(MACRO_CLOCK_COVERS) covers reached"; \
	else echo "formal: rtl macro clock cover $${result:-ERROR}, $$reached of $(MACRO_CLOCK_COVERS) covers reached, see $(FORMAL)/rtl/macro_clock_cover.log"; status=1; fi; \
	for run in $(foreach fault,$(MACRO_CLOCK_FAULTS),$(fault):$(FORMAL_FAILS_$(fault))); do \
	  fault=$${run%%:*}; expected=$${run##*:}; \
	  (cd $(FORMAL)/$$fault && $(MACRO_CLOCK_PROOF) prove > prove.log 2>&1); \
	  result=$$(cut -d' ' -f1 $(FORMAL)/$$fault/macro_clock_prove/status 2>/dev/null); \
	  failed=$$(grep -o "basecase: .*Assert failed in sram_bank: u_macro_clock_check\.[a-z_]*" $(FORMAL)/$$fault/macro_clock_prove/logfile.txt \
	    | sed 's/.*\.//' | sort -u | xargs); \
	  if [ "$$result" = FAIL ] && echo " $$failed " | grep -q " $$expected "; then \
	    echo "formal: $$fault prove $$result on $$failed (required)"; \
	  else echo "formal: $$fault prove $${result:-ERROR} on $${failed:-no assertion}, where $$expected must fail, see $(FORMAL)/$$fault/prove.log"; status=1; fi; \
	done; \
	exit $$status

# the context control's property proofs read its sum modules too
FORMAL_FILES += $(FORMAL_RTL)/prefix_adder.sv $(FORMAL_RTL)/context_sum.sv $(FORMAL_RTL)/context_power.sv

# module proofs of the rewritten sums against their release 1.2 expressions, by a miter in Yosys and
# ABC's combinational equivalence check; each is run again on a copy of the new module with one bit
# changed, which must fail
ARITHMETIC := $(BUILD)/formal_arithmetic
ARITHMETIC_PROOFS := context_power context_sum error_magnitude

# reference and new top, parameters, sources, the module that the faulty copy replaces and its change
ARITHMETIC_TOPS_context_power := reference_context_power context_power
ARITHMETIC_PARAMETERS_context_power :=
ARITHMETIC_FILES_context_power := formal/reference_context_power.sv $(FORMAL_RTL)/prefix_adder.sv
ARITHMETIC_MODULE_context_power := context_power
ARITHMETIC_EDIT_context_power := -e "s/.carry_in (1'b1)/.carry_in (1'b0)/"

ARITHMETIC_TOPS_context_sum := reference_context_sum context_sum
ARITHMETIC_PARAMETERS_context_sum :=
ARITHMETIC_FILES_context_sum := formal/reference_context_sum.sv $(FORMAL_RTL)/prefix_adder.sv
ARITHMETIC_MODULE_context_sum := context_sum
ARITHMETIC_EDIT_context_sum := -e "s/.carry_in (1'b0)/.carry_in (1'b1)/"

ARITHMETIC_TOPS_error_magnitude := reference_error_magnitude zero_flag_magnitude
ARITHMETIC_PARAMETERS_error_magnitude :=
ARITHMETIC_FILES_error_magnitude := formal/reference_error_magnitude.sv formal/zero_flag_magnitude.sv $(FORMAL_RTL)/prefix_adder.sv
ARITHMETIC_MODULE_error_magnitude := error_magnitude
ARITHMETIC_EDIT_error_magnitude := -e "s/dispersion\[24\] \&\& low_zero/dispersion[16] \&\& low_zero/"

# arithmetic_run(proof, folder, module file): miter of the two tops, then the check, in the folder
define arithmetic_run
	@mkdir -p $(2)
	TMPDIR=/tmp yosys -q -l $(2)/miter.log -p "read_slang $(ARITHMETIC_PARAMETERS_$(1)) \
	  $(addprefix --top ,$(ARITHMETIC_TOPS_$(1))) $(ARITHMETIC_FILES_$(1)) $(3); proc; opt_expr -mux_undef; \
	  miter -equiv -flatten $(ARITHMETIC_TOPS_$(1)) miter; hierarchy -top miter; flatten; opt -fast; techmap; \
	  opt -fast; aigmap; write_aiger $(2)/miter.aig" > /dev/null
	TMPDIR=/tmp timeout 600 yosys-abc -c "&r $(2)/miter.aig; &ps; &cec -m" > $(2)/cec.log 2>&1 || true

endef

# arithmetic_fault(proof): the copy of the new module with one bit changed
define arithmetic_fault
	@mkdir -p $(ARITHMETIC)/$(1)/fault
	sed $(ARITHMETIC_EDIT_$(1)) $(FORMAL_RTL)/$(ARITHMETIC_MODULE_$(1)).sv > $(ARITHMETIC)/$(1)/fault/$(ARITHMETIC_MODULE_$(1)).sv
	@test "$$(diff $(FORMAL_RTL)/$(ARITHMETIC_MODULE_$(1)).sv $(ARITHMETIC)/$(1)/fault/$(ARITHMETIC_MODULE_$(1)).sv | grep -c '^>')" = 1 \
	  || { echo "formal-arithmetic: the $(1) fault changes other than one line"; exit 1; }

endef

.PHONY: formal-arithmetic
formal: formal-arithmetic

formal-arithmetic:
	@rm -rf $(ARITHMETIC)
	$(foreach proof,$(ARITHMETIC_PROOFS),$(call arithmetic_fault,$(proof)))
	$(foreach proof,$(ARITHMETIC_PROOFS),$(call arithmetic_run,$(proof),$(ARITHMETIC)/$(proof)/rtl,$(FORMAL_RTL)/$(ARITHMETIC_MODULE_$(proof)).sv))
	$(foreach proof,$(ARITHMETIC_PROOFS),$(call arithmetic_run,$(proof),$(ARITHMETIC)/$(proof)/fault,$(ARITHMETIC)/$(proof)/fault/$(ARITHMETIC_MODULE_$(proof)).sv))
	@status=0; \
	for proof in $(ARITHMETIC_PROOFS); do \
	  if grep -q "Networks are equivalent" $(ARITHMETIC)/$$proof/rtl/cec.log; then \
	    echo "formal-arithmetic: $$proof equivalent to its 1.2 expression"; \
	  else echo "formal-arithmetic: $$proof not proved, see $(ARITHMETIC)/$$proof/rtl/cec.log"; status=1; fi; \
	  if grep -q "Networks are NOT EQUIVALENT" $(ARITHMETIC)/$$proof/fault/cec.log; then \
	    echo "formal-arithmetic: $$proof with one bit changed not equivalent (required)"; \
	  else echo "formal-arithmetic: $$proof with one bit changed not refuted, see $(ARITHMETIC)/$$proof/fault/cec.log"; status=1; fi; \
	done; \
	exit $$status
