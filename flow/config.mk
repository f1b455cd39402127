PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(PROJECT)/build
KIT := $(BUILD)/kit
kit_list = $(shell cat $(KIT)/$(1).list 2>/dev/null)

export DESIGN_NAME = cma_eq
export PLATFORM = sky130hd
export WORK_HOME = $(BUILD)/flow

# synthesis is run apart; the flow starts from its netlist
export SYNTH_NETLIST_FILES = $(BUILD)/flow/synth/cma_eq.v
export SDC_FILE = $(PROJECT)/constraints/cma_eq.sdc
# the flow unsets SDC_FILE before the clock tree, whose hook reads the constraints again
export CONSTRAINTS = $(PROJECT)/constraints/cma_eq.sdc
# scan_en stays free in the layout, so that shift paths get hold repair
export SDC_SCAN_EN_FREE = 1

# libraries and views, only through the kit lists
export ADDITIONAL_LEFS = $(call kit_list,design_lef)
export ADDITIONAL_LIBS = $(call kit_list,design_lib)
export ADDITIONAL_GDS = $(call kit_list,design_gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call kit_list,cells_slow) $(call kit_list,design_lib)
export FAST_LIB_FILES = $(call kit_list,cells_fast) $(call kit_list,design_lib)

export NUM_CORES = 8

# wire values measured against the kit's extraction, in place of the platform's
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/layer_rc.tcl

# floorplan: an L whose notch keeps its size and whose legs are thinned (release 1.6); flow/outline.tcl gives both
# polygons
export DIE_AREA = $(shell tclsh $(PROJECT)/flow/outline.tcl die)
export CORE_AREA = $(shell tclsh $(PROJECT)/flow/outline.tcl core)
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macro_place.tcl
# tap banks: ends (far ends of the legs) or elbow (beside the elbow, port 0 facing it)
export BANK_ARRANGEMENT ?= ends
# the macro script sets its own keep-outs
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/macro_straps.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/pins.tcl
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(PROJECT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_legalize.tcl
# spare groups: a square of the 170 um grid gets one when it holds this many logic cells
export SPARE_MIN_CELLS = 10

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# clock tree: gates moved to their registers first; timing repair runs in the hook, after the constraints
# are read against the tree
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
# inverters and clock buffers from 2x up: the builder keeps to one family unless given a list, which made
# every stage a buffer, and single 1x cells served only as delay
export CTS_BUF_LIST = $(foreach size,2 4 8 16,sky130_fd_sc_hd__clkinv_$(size) sky130_fd_sc_hd__clkbuf_$(size))
# leaf clusters at most 75 um across: with the builder's own span, the clusters behind the banks' capture gates
# spread over 160 um and took the latest sink to 3.2 ns at ss, past the chip's 3.0 ns insertion budget
export CTS_CLUSTER_DIAMETER = 75
export HOLD_SLACK_MARGIN = 0.1

# routing: tie cells padded for the repair after global routing; the stock antenna repair after global
# routing, then ours with margin; metal fill is left out
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/route_decap.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export USE_FILL = 0
