# Setup slack of the changed registers, by channel

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Report the worst setup slack at each channel's 17 stage 2 operand registers
set worst_all ""
for {set lane 0} {$lane < 2} {incr lane} {
  for {set channel 0} {$channel < 4} {incr channel} {
    set prefix "g_lane\[$lane\].u_lane.gen_channel\[$channel\].u_channel.u_stage2"
    set names {}
    for {set bit 40} {$bit < 56} {incr bit} {
      lappend names "$prefix.g_gate\[0\].slice_q\[$bit\]\$_DFF_P_/D"
    }
    lappend names "$prefix.g_gate\[1\].slice_q\[55\]\$_DFF_P_/D"
    set worst ""
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "slacks: FAIL no pin $name"
        exit 1
      }
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    puts [format "slacks: lane %d channel %d %7.1f ps" $lane $channel $worst]
    if {[info exists ::env(SLACK_PATHS)]} {
      report_checks -to $worst_pin -path_delay max -digits 1 -fields {fanout cap slew}
    }
    if {$worst_all eq "" || $worst < $worst_all} {
      set worst_all $worst
    }
  }
}
puts [format "slacks: worst %.1f ps, design worst %.1f ps" $worst_all [expr {[sta::worst_slack -max] * 1.0}]]

# Report the design's worst setup path
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} {
  puts "slacks: FAIL no setup path"
  exit 1
}
puts [format "slacks: design worst at %s" [get_full_name [get_property $path endpoint]]]
if {[info exists ::env(SLACK_PATHS)]} {
  report_checks -to [get_property $path endpoint] -path_delay max -digits 1 -fields {fanout cap slew}
}
