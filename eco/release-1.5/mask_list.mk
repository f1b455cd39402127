# masks changed by the metal-only ECO, layer by layer, for the mask order
# it compares the flow's own 6_final.gds of release 1.4 ($(ECO)) and of release 1.5 ($(METAL)), never final.gds,
# because its pin shapes are copied onto drawn metal after the flow's merge
MASK_OLD ?= $(ECO)/6_final.gds
MASK_NEW ?= $(METAL)/6_final.gds
MASK_REPORT ?= $(FLOW)/mask_list.txt
MASK_FAULTS ?= $(FLOW)/mask_faults

.PHONY: mask-list mask-list-fault

# the GDS files are not prerequisites, so that a comparison never starts a flow run; a missing file fails it
mask-list:
	$(PYTHON_EXE) scripts/mask_list.py $(MASK_OLD) $(MASK_NEW) $(MASK_REPORT)

# a copy with one poly shape moved must fail on poly, and a copy with a met1 wire moved and a via cut added must pass
mask-list-fault:
	rm -rf $(MASK_FAULTS)
	mkdir -p $(MASK_FAULTS)
	$(PYTHON_EXE) scripts/mask_fault.py poly $(MASK_NEW) $(MASK_FAULTS)/poly.gds
	$(PYTHON_EXE) scripts/mask_list.py $(MASK_NEW) $(MASK_FAULTS)/poly.gds $(MASK_FAULTS)/poly.txt \
	  > $(MASK_FAULTS)/poly.log 2>&1 && { echo "mask-list-fault: FAIL, the copy with a poly shape moved passes"; exit 1; } || true
	grep -q "^mask_list: FAIL, .*poly\.drawing" $(MASK_FAULTS)/poly.log || { tail -3 $(MASK_FAULTS)/poly.log; echo "mask-list-fault: FAIL, the copy with a poly shape moved does not fail on poly"; exit 1; }
	grep "^mask_list" $(MASK_FAULTS)/poly.log
	$(PYTHON_EXE) scripts/mask_fault.py metal $(MASK_NEW) $(MASK_FAULTS)/metal.gds
	$(PYTHON_EXE) scripts/mask_list.py $(MASK_NEW) $(MASK_FAULTS)/metal.gds $(MASK_FAULTS)/metal.txt \
	  > $(MASK_FAULTS)/metal.log 2>&1 || { tail -3 $(MASK_FAULTS)/metal.log; echo "mask-list-fault: FAIL, the copy with metal edits fails"; exit 1; }
	grep -q "^met1.drawing .* changed$$" $(MASK_FAULTS)/metal.log && grep -q "^via.drawing .* changed$$" $(MASK_FAULTS)/metal.log \
	  || { echo "mask-list-fault: FAIL, the copy with metal edits does not list met1 and via"; exit 1; }
	grep "^mask_list" $(MASK_FAULTS)/metal.log
	@echo "mask-list-fault: the copy with a poly shape moved fails as it must, and the copy with metal edits passes"
