TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/basalt_ipf
TOP_BUILD ?= $(TOP_ROOT)/build/basalt_ipf

export DESIGN_NAME = basalt_ipf
export DESIGN_NICKNAME = basalt_ipf
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/basalt_ipf.v
export SDC_FILE = $(TOP_ROOT)/constraints/basalt_ipf.sdc
export LAYOUT_SDC = $(SDC_FILE)

# bank abstract and layout, from the bank's own flow
BANK_VIEWS ?= $(TOP_ROOT)/build/ipf_bank/abstract
BANK_GDS ?= $(TOP_ROOT)/build/ipf_bank/orfs/results/asap7/ipf_bank/base/6_final.gds

# libraries: LVT and SLVT at the slow and fast corners, the bank's view of each corner,
# and the hint SRAM's single view at both
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
HINT_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(BANK_VIEWS)/ipf_bank.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# the layout flow itself takes the bank's budget view at the slow corner (TOP_BANK_SLOW_VIEW)
TOP_BANK_SLOW_VIEW ?= $(BANK_VIEWS)/ipf_bank_slow.lib
export ADDITIONAL_LIBS = $(TOP_BANK_SLOW_VIEW) $(HINT_LIB)
export ADDITIONAL_GDS = $(BANK_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_SLOW_VIEW) $(HINT_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/ipf_bank_fast.lib $(HINT_LIB)

# the fakeram ships no layout
export GDS_ALLOW_EMPTY = fakeram.*

# the platform sets this list after the design does, hence the override
# flops without a scan twin are barred so that every flop can take one
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# floorplan: outline from the bank abstract, banks under the strip, hint SRAMs at its west end
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export CHANNEL_WIDTH = 10.0
# the strip's height is set by the horizontal tracks that cross its middle, as the middle-cut report counts them
export STRIP_HEIGHT = 150.0
export SOUTH_BAND = 5.4
export EDGE_MARGIN = 3.0
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(TOP_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# pins, in the written order, after the first placement without them
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PIN_ORDER_FILE = $(TOP_FLOW)/pin_order.txt

# placement, with the fetch ports' output registers fenced in a band under their pins
export DESIGN_PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_registers.tcl
export PORT_BAND_TOP = 4.0
export PORT_BAND_BOTTOM = 16.0
export PORT_SLICE = 30.0
# the strip's logic gathers in its middle 200 um, where the north side's routing is tightest,
# so the target is kept below the 60% that those bins reach at 0.62
export PLACE_DENSITY = 0.56
export SCAN_CHAINS = clk:0-3 cfg_clk:4
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# clock tree, then repair against the budgets that follow the tree, and the tree's cells fixed in place
export PRE_CTS_TCL = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export SKIP_REPORT_METRICS = 1
