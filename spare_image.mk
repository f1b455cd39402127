# the routed layout with every spare group marked, for the README and runs/
.PHONY: image-spares
image-spares: $(FLOW)/final.def
	$(PYTHON_EXE) scripts/spare_image.py $< runs/spares.png $(KIT)/tech_lef.list $(KIT)/cells_lef.list $(KIT)/design_lef.list

# the routed layout with each delay cell of the closure ECO's clock trim marked
.PHONY: image-trim
image-trim: $(FLOW)/final.def
	$(PYTHON_EXE) scripts/spare_image.py $< runs/clock_trim.png $(KIT)/tech_lef.list $(KIT)/cells_lef.list $(KIT)/design_lef.list \
	  --mark 'trim(\d+)$$' --margin 4
