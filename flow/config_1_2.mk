# rop release 1.2 on ASAP7

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# The pins stay where release 1.0 placed them, so that the chip sees the same abstract.
export PRE_IO_PLACEMENT_TCL = $(ROP_FLOW)/pin_places.tcl

# Clock tree
# The SDC already holds the 8 ps hold uncertainty, so the hold margin only covers what the flow's estimate at
# global route misses against the routed parasitics, up to 6.7 ps at an SRAM input whose clock the schedule
# moved (doc/spec.rst, hold repair). Hold repair keeps each path's setup slack at the 20 ps setup goal.
export POST_CTS_TCL = $(ROP_FLOW)/post_cts_1_2.tcl
export HOLD_SLACK_MARGIN = 8
export ROP_HOLD_SETUP_MARGIN = 20

# Routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ROP_FLOW)/post_grt_1_2.tcl
