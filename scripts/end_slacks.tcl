# Slack at the worst ends of one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Take the ends from a list, or find the worst ones: ten setup ends, or the worst hold end
set side $::env(END_SIDE)
set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
set pins {}
if {[info exists ::env(END_LIST)] && [file exists $::env(END_LIST)]} {
  set in [open $::env(END_LIST)]
  foreach line [split [string trim [read $in]] "\n"] {
    lappend pins [lindex $line 0]
  }
  close $in
} else {
  set count [expr {$side eq "max" ? 10 : 1}]
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }

  # Keep the worst over every path group
  foreach pair [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {
    lappend pins [lindex $pair 0]
  }
}
if {[llength $pins] == 0} {
  puts "ends: FAIL no end to time"
  exit 1
}

# Report each end's slack in ps
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "ends: FAIL no pin $name"
    exit 1
  }
  puts [format "ends: %s %s %.2f" $side $name [get_property $pin $property]]
}
