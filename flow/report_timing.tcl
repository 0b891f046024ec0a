# Timing of a saved stage at one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Take the final extraction where there is one, else route again for global-route parasitics
if {[info exists ::env(STAGE_SPEF)] && [file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} elseif {$::env(STAGE_ROUTED)} {
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the mode's constraints after the parasitics, so that port budgets follow the built tree
if {$::env(STAGE_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Summary
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Count the failing setup ends of each unit
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin ./] 0]
  dict incr ends $unit
}
puts "Failing setup ends by unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
  puts [format "  %-24s %6d" $unit $count]
}

# Worst paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
