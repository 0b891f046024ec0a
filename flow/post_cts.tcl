# SRAM clocks and repair after the tree

# Hang the SRAM clocks, time the ports against the tree and restitch the chains
source $::env(ROP_FLOW)/sram_clocks.tcl

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
