# Clock latency behind the port budgets

# Read one corner and the routed netlist
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design rop
read_spef $::env(VIEW_SPEF)

# Read the mode's own constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Return the worst slack of the paths that start or end at a port
proc port_slack {side delay} {
  set ports [expr {$side eq "inputs" ? [all_inputs] : [all_outputs]}]
  set endpoint [expr {$side eq "inputs" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $endpoint $ports -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path $endpoint the $side"
  }
  return $worst
}

# Write each clock's reference register and its early and late arrival
set out [open $::env(VIEW_LATENCY) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference register for $name: is the clock tree built?"
  }
  set pin [lindex $words $at+1]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin]: $text"
  }
  puts $out "clock $name $early $late [get_full_name $pin]"
  puts "latency: $name $early ps early, $late ps late at [get_full_name $pin]"
}

# Write the port slacks that the stand-alone constraints must reproduce
foreach side {inputs outputs} {
  foreach delay {max min} {
    set slack [port_slack $side $delay]
    puts $out "slack $side $delay $slack"
    puts "latency: worst $delay slack of the $side [format %.2f $slack] ps"
  }
}
close $out
