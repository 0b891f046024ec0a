# Router repair options

# Repair hold alone, padding only the ends that miss the margin
# The router keeps extra slack in hand at ends that already meet the margin unless told not to, which added
# about a thousand buffers at global route in release 1.0.
proc repair_hold_only {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}
