# rop release 1.6, the deep-queue derivative, on ASAP7

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# Netlist and constraints
# The derivative's constraints are release 1.5's with the SRAM derates on its own masters.
export SDC_FILE = $(ROP_HOME)/constraints/rop_deep_func.sdc

# Libraries
# Each source buffer holds 256 quads in a fakeram7_256x256, and the header buffer is a single-port fakeram_256x64
# that the read-ahead shares between writes and reads. The banks are unchanged.
export ROP_MACROS = fakeram_256x128 fakeram7_256x256 fakeram_256x64

# Floorplan
# Core area = (12,403.1 um2 of scan cells + 11,906.2 um2 of SRAM) / 0.54 = 45,017 um2, 1.5 times as tall as wide,
# which is 3,208 sites by 962 rows (173.232 x 259.74 um). With the core inset 2.16 um on every side the die is
# 177.552 x 264.06 um (46,884 um2, inside the locked 46,650 to 47,330 um2), and the netlist starts at 0.540.
export DIE_AREA = 0 0 177.552 264.06
export CORE_AREA = 2.16 2.16 175.392 261.9
# The source buffers are 84 um tall, so their write pins stand 40 um above or below the read pins, and the header
# buffer is twice the register file's width. macros_deep.tcl places them from the masters' own sizes.
export MACRO_PLACEMENT_TCL = $(ROP_FLOW)/macros_deep.tcl
# No pin is placed at the floorplan, since pins_deep.tcl places them all before the I/O placement step.
export IO_CONSTRAINTS =
# The grid is release 1.2's, without the header buffer's own M5 straps of releases 1.3 and 1.4, which served a
# two-clock register file 8.36 um wide. The single-port header buffer has one clock pin across a bank's 16.72 um,
# so it draws a bank's current through as many supply pins, and the banks' straps serve it.
export PDN_TCL = $(ROP_FLOW)/pdn.tcl

# Placement
# The color pins stand at the heights of the source buffers' write pins, which pins_deep.tcl reads off the placed
# buffers, so release 1.0's pin places are not read. With every pin placed at the floorplan the stock flow skips
# the first global placement, and the chains would be stitched before any cell has a place.
export PRE_IO_PLACEMENT_TCL = $(ROP_FLOW)/pins_deep.tcl
# Spare cells are added once the chains are stitched and global placement has run, as in release 1.4.
export POST_GLOBAL_PLACE_TCL = $(ROP_FLOW)/place_wide.tcl

# Clock tree
# The spare flops are held once the tree is built, and the schedule runs after setup repair as in release 1.3.
export POST_CTS_TCL = $(ROP_FLOW)/post_cts_wide.tcl
# The setup floors of the schedule and the Vt swap, and the setup slack that hold repair keeps, are release 1.2's
# 20, 25 and 20 ps. Floors of 14 ps (the 10 ps goal plus release 1.2's 3.3 ps routing loss) left the wide layout's
# global-route repair 24 setup misses and 2.4% more cell area, where these left 10 misses, 0.6% and a routed
# +22.7 ps (runs/wide_layout.rst).
export SRAM_SCHEDULE_SETUP_FLOOR = 20
export VT_SWAP_FLOOR = 25
export ROP_HOLD_SETUP_MARGIN = 20
# The hold margin is the 5 ps hold goal plus 6.7 ps, the largest loss from the flow's estimate to the routed sign-off
# at FF measured so far (a bank chip enable in the first release 1.2 layout, doc/spec.rst), rounded up. Release
# 1.3's second layout lost 6.1 ps from its 11 ps margin (runs/speed_grade_layout.rst), so 11 ps leaves no spread.
export HOLD_SLACK_MARGIN = 12

# Final report
# The final stage extracts the routed layout again with OpenRCX on the final DEF, as the sign-off does, and that
# SPEF replaces the router's own. The router's extractor also counts via pads, wire-end extensions and the cells'
# own metal, and read net capacitance 10.4% above the sign-off's on the routed release 1.4 layout
# (runs/deep_extraction.rst).
export POST_FINAL_REPORT_TCL = $(ROP_FLOW)/final_rcx.tcl
export FINAL_RCX_EXE = openroad
