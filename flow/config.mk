# rop on ASAP7

export DESIGN_NAME = rop
export DESIGN_NICKNAME = rop
export PLATFORM = asap7

export ROP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export ROP_FLOW = $(ROP_HOME)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(ROP_HOME)/build/flow/synth/rop.v
export SDC_FILE = $(ROP_HOME)/constraints/rop_func.sdc
export ROP_SDC = $(SDC_FILE)

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ROP_MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(ROP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(ROP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Core area = (scan cell area + 8,964.2 um2 of SRAM) / 0.54, and height = 1.5 x width.
# Scan cell area = synthesized cell area + 0.0729 um2 for each flop (DFFHQN to SDFH).
# LANES = 2: 11,078.0 + 0.0729 x 17,497 = 12,353.6 um2, so the core is 39,477 um2,
# 162.22 x 243.33 um, snapped to 3,004 sites of 0.054 um and 901 rows of 0.27 um.
export DIE_AREA = 0 0 166.536 247.59
export CORE_AREA = 2.16 2.16 164.376 245.43
export POST_FLOORPLAN_TCL = $(ROP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(ROP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ROP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(ROP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ROP_FLOW)/scan_enable.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(ROP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ROP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(ROP_FLOW)/final.tcl

# Reports
export SKIP_REPORT_METRICS ?= 1
