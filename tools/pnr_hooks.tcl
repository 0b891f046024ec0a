# Router repair options

# Repair hold alone, padding only the ends that miss the hold margin and keeping the setup margin
# The router keeps extra slack in hand at ends that already meet the margin unless told not to, which added
# about a thousand buffers at global route in release 1.0.
proc repair_hold_only {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only -verbose
}

# Swap cells to barred masters without a warning for each
# The Vt swap gives the scan flops their barred twins, and the router warns on every such swap.
proc quiet_barred_swaps {quiet} {
  if {$quiet} {
    suppress_message LPN 157
  } else {
    unsuppress_message LPN 157
  }
}
