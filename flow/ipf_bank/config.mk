BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_BUILD ?= $(BANK_ROOT)/build/ipf_bank

export DESIGN_NAME = ipf_bank
export DESIGN_NICKNAME = ipf_bank
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BANK_BUILD)/synth/ipf_bank.v
export SDC_FILE = $(BANK_ROOT)/constraints/ipf_bank.sdc
export LAYOUT_SDC = $(SDC_FILE)

# libraries: LVT and SLVT at the slow and fast corners, the macros' single views at both
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform sets this list after the design does, hence the override
# flops without a scan twin are barred so that every flop can take one
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# floorplan
export PRE_FLOORPLAN_TCL = $(BANK_ROOT)/flow/ipf_bank/outline.tcl
export POST_FLOORPLAN_TCL = $(BANK_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_ROOT)/flow/ipf_bank/macros.tcl
export POST_MACRO_PLACE_TCL = $(BANK_ROOT)/flow/ipf_bank/port_registers.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(BANK_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(BANK_ROOT)/flow/ipf_bank/pdn.tcl
export POST_PDN_TCL = $(BANK_ROOT)/flow/ipf_bank/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk:0-3
export POST_GLOBAL_PLACE_TCL = $(BANK_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_ROOT)/flow/common/place_repair.tcl

# clock tree, then repair against the budgets that follow the tree
# SLVT buffers and gates keep the insertion delay down, since every port path pays the derates on it twice
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(BANK_ROOT)/flow/ipf_bank/cts_prepare.tcl
export POST_CTS_TCL = $(BANK_ROOT)/flow/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# reports
export SKIP_REPORT_METRICS = 1
