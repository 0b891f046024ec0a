# Repair after global route

# Repair slew and load, then legalize
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup without lowering the Vt that the clock tree stage raised
estimate_parasitics -global_routing
repair_timing_helper -setup -skip_vt_swap

# Repair hold with the kit's hold buffers
# The dont-use list bars them from every other step, so they are offered here only, in RVT for leakage. The
# faster buffers are barred while hold is repaired, so that each string is built of the slower cells.
source $::env(PNR_HOOKS)
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
set fast_buffers [get_lib_cells -quiet */BUF* -filter "dont_use == false"]
unset_dont_use $hold_cells
set_dont_use $fast_buffers
repair_hold_only $::env(HOLD_SLACK_MARGIN) $::env(ROP_HOLD_SETUP_MARGIN)
unset_dont_use $fast_buffers
set_dont_use $hold_cells

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Write the guides again, because the stock stage wrote them before this hook
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
