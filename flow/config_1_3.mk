# rop release 1.3, the 1.2 GHz speed grade, on ASAP7

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# Netlist and constraints
export SDC_FILE = $(ROP_HOME)/constraints/rop_func_1200.sdc

# Floorplan
# M5 straps over the header buffer at half the other SRAMs' pitch and 2.6 times their width, which took the
# drop of its own current alone from 17.9 to 11.1 mV in a grid-only analysis (runs/speed_grade_layout.rst)
export HEADER_STRAP_PITCH = 1.35
export HEADER_STRAP_WIDTH = 0.312

# Clock tree
# The schedule runs after setup repair (post_cts_1_3.tcl). The setup floors of the schedule and the Vt swap, and
# the setup slack that hold repair keeps, are the 10 ps setup goal plus the 3.3 ps that release 1.2 lost from its
# 25 ps floor to the routed sign-off, rounded up. The hold margin is the 5 ps hold goal plus the 5.0 ps that the
# first 833 ps layout lost from the 8 ps margin to the sign-off's +3.0 ps at FF, and 1 ps for the spread of that
# loss, which was 3.9 ps in release 1.2 (runs/speed_grade_paths.rst).
export POST_CTS_TCL = $(ROP_FLOW)/post_cts_1_3.tcl
export SRAM_SCHEDULE_SETUP_FLOOR = 14
export VT_SWAP_FLOOR = 14
export HOLD_SLACK_MARGIN = 11
export ROP_HOLD_SETUP_MARGIN = 14
