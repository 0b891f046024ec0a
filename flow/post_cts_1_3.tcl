# Clock schedule, Vt and repair after the tree, for the 1.2 GHz speed grade

# Load the router's repair options
source $::env(PNR_HOOKS)

# Hang the SRAM clocks, time the ports against the tree and restitch the chains
source $::env(ROP_FLOW)/sram_clocks.tcl

# Repair setup
# At 833 ps some SRAM inputs miss setup until repair, and the schedule below would take that miss as its bound.
repair_timing_helper -setup

# Clock the SRAMs ahead of their inputs
source $::env(ROP_FLOW)/sram_schedule.tcl

# Raise Vt where setup slack allows
source $::env(ROP_FLOW)/vt_swap.tcl

# Repair hold with the kit's hold buffers
# The dont-use list bars them from every other step, so they are offered here only, in RVT for leakage. The
# faster buffers are barred while hold is repaired, so that each string is built of the slower cells.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
set fast_buffers [get_lib_cells -quiet */BUF* -filter "dont_use == false"]
unset_dont_use $hold_cells
set_dont_use $fast_buffers
repair_hold_only $::env(HOLD_SLACK_MARGIN) $::env(ROP_HOLD_SETUP_MARGIN)
unset_dont_use $fast_buffers
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement -verbose
