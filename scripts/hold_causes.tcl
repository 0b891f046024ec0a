# Hold causes without the hold buffers

set start_time [clock milliseconds]
set margin 10

proc progress {text} {
  puts [format "hold causes: %s (%.0f s)" $text [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

# Check the inputs
foreach name {FLOW_HOME CORNER_LIBS STAGE_DB STAGE_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 941 "$name is not set"
  }
}
foreach path [list {*}$::env(CORNER_LIBS) $::env(STAGE_DB) $::env(STAGE_SDC)] {
  if {![file isfile $path]} {
    utl::error FLW 942 "No file $path"
  }
}

# Name the corner from the Liberty files, so that no table is printed under the wrong one
set corners [lsort -unique [lmap lib $::env(CORNER_LIBS) {
  expr {[regexp {_(FF|SS|TT)_} [file tail $lib] -> name] ? $name : [continue]}
}]]
if {[llength $corners] != 1} {
  utl::error FLW 943 "The Liberty files give the corners {$corners}, not one"
}
set corner [lindex $corners 0]

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
progress "read $::env(STAGE_DB) at $corner"

# Take out the hold buffers
# remove_buffers strips every buffer of the design when it is given none, so an empty list must stop the run.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {![llength $hold_buffers]} {
  utl::error FLW 944 "No hold buffers in $::env(STAGE_DB)"
}
remove_buffers [get_cells $hold_buffers]
set left 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 945 "$left of [llength $hold_buffers] hold buffers could not be removed"
}
progress "removed [llength $hold_buffers] hold buffers"

# Time from the placement, with port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max
progress "timed with placement parasitics"

# SRAM pin groups by clock pin, and the read data that each clock pin launches
set sram_groups {
  fakeram_256x128 {
    clk {reads rd_out groups {addr_in address ce_in "chip enable" we_in "write enable" wd_in "write data"}}
  }
  fakeram7_64x256 {
    clk {reads rd_out groups {addr_in address ce_in "chip enable" we_in "write enable" wd_in "write data"}}
  }
  fakeregfile_64x64 {
    wclk {reads "" groups {waddr_in "write address" wen_in "write enable" wdata_in "write data" wmask_in "write mask"}}
    rclk {reads rdata_out groups {raddr_in "read address" ren_in "read enable"}}
  }
}

# Return a time in ps, or an empty string where nothing is timed
proc timed {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : ""}
}

proc worst {values} {
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

proc clock_names {clocks} {
  lmap clock $clocks {get_name $clock}
}

proc bus_name {name} {
  regsub {\[\d+\]$} [string map {\\ ""} $name] ""
}

# Return whether an instance is one of the SRAMs, which the timer does not take for macros
proc is_sram {inst} {
  dict exists $::sram_groups [get_property $inst ref_name]
}

# Return the clock pin of a flop, or an empty string for SRAMs, clock gates and other cells
proc flop_clock_pin {inst} {
  if {[is_sram $inst]} {
    return ""
  }
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
      return ""
    }
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  return $clock_pin
}

# Return whether a tie cell drives a pin
proc tied {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

# Return the rising clock arrival at a clock pin, midway between early and late as the port budgets take it
proc clock_arrival {pin} {
  if {![info exists ::clock_arrivals($pin)]} {
    set early [timed [get_property $pin arrival_min_rise]]
    set late [timed [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq ""} {
      utl::error FLW 946 "No clock arrival at [get_full_name $pin]"
    }
    set ::clock_arrivals($pin) [expr {($early + $late) / 2.0}]
  }
  return $::clock_arrivals($pin)
}

# Return the module that a launch point sits in: two levels of its instance name, an SRAM or the ports
proc launch_module {pin} {
  if {[get_property $pin is_port]} {
    return "input ports"
  }
  set inst [get_property $pin instance]
  set name [string map {\\ ""} [get_full_name $inst]]
  if {[is_sram $inst]} {
    return "$name (SRAM)"
  }
  set levels [lrange [split $name .] 0 end-1]
  if {![llength $levels]} {
    return top
  }
  join [lrange $levels 0 1] .
}

# Return {clocked bounded}, the slacks of the worst path to each end that find_timing_paths options pick
# Bounded paths are those of set_max_delay -ignore_clock_latency, which a moved clock leaves as they are.
proc end_slacks {side args} {
  set clocked {}
  set bounded {}
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [timed [get_property $end slack]]
    if {$slack eq ""} {
      continue
    }
    if {[$end is_path_delay]} {
      lappend bounded $slack
    } else {
      lappend clocked $slack
    }
  }
  list $clocked $bounded
}

# Return {count worst under_zero under_margin pad_zero pad_margin} of some slacks
proc slack_summary {slacks} {
  set under_zero 0
  set under_margin 0
  set pad_zero 0.0
  set pad_margin 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      incr under_zero
      set pad_zero [expr {$pad_zero - $slack}]
    }
    if {$slack < $::margin} {
      incr under_margin
      set pad_margin [expr {$pad_margin + $::margin - $slack}]
    }
  }
  list [llength $slacks] [worst $slacks] $under_zero $under_margin $pad_zero $pad_margin
}

proc summary_columns {summary} {
  lassign $summary count worst under_zero under_margin pad_zero pad_margin
  format "%6d %8s %6d %6d %9.1f %9.1f" $count [ps $worst] $under_zero $under_margin $pad_zero $pad_margin
}
set summary_header [format "%6s %8s %6s %6s %9s %9s" ends worst "<0" "<$margin" "pad to 0" "pad to $margin"]

# Return the clock pin that launches a path: a register's own, or the port budgets' reference pin
proc launch_clock_pin {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    return [dict get $::references [get_name [$end target_clk]] pin]
  }
  if {[get_property $start is_register_clock]} {
    return $start
  }
  set pin [flop_clock_pin [get_property $start instance]]
  if {$pin eq ""} {
    utl::error FLW 947 "No launching clock pin for [get_full_name $start]"
  }
  return $pin
}

# Return the parts of the hold requirement of a path, in ps from the early launch clock:
# library hold, uncertainty, CRPR, capture less launch arrival, derates on both, requirement, data delay, slack
proc hold_parts {end capture_pin} {
  set launch_pin [launch_clock_pin $end]
  set launch_early [get_property $launch_pin arrival_min_rise]
  set hold [expr {[$end margin] * 1e12}]
  set crpr [expr {[$end crpr] * 1e12}]
  set capture_late [expr {[$end target_clk_arrival] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set capture [clock_arrival $capture_pin]
  set launch [clock_arrival $launch_pin]
  list $hold [expr {$required - $capture_late - $hold - $crpr}] $crpr [expr {$capture - $launch}] \
    [expr {$capture_late - $capture + $launch - $launch_early}] [expr {$required - $launch_early}] \
    [expr {$arrival - $launch_early}] [expr {$arrival - $required}]
}
set parts_header [format "%7s %7s %7s %9s %7s %8s %7s %7s" hold uncert crpr capt-lnch derates required "data" slack]

proc parts_columns {parts} {
  format "%7.1f %7.1f %7.1f %9.1f %7.1f %8.1f %7.1f %7.1f" {*}$parts
}

# Port budgets of each clock, from the register nearest the mean arrival
# The sign-off's clock check holds port registers to 5% of the period or 30 ps, whichever is more, on ASAP7.
set references {}
puts "Clocks at $corner (ps):"
puts [format "  %-9s %7s %8s %8s %7s  %s" clock period "mean" reference window "reference pin"]
foreach clock [lsort [clock_names [all_clocks]]] {
  set period [get_property [get_clocks $clock] period]
  set words [at_mean_arrival $clock]
  if {![dict exists $words -reference_pin]} {
    utl::error FLW 948 "The port budgets of $clock have no reference pin"
  }
  set pin [dict get $words -reference_pin]
  dict set references $clock [dict create mean [mean_clock_arrival $clock] pin $pin reference [clock_arrival $pin] \
    window [expr {max(0.05 * $period, 30.0)}]]
  puts [format "  %-9s %7.0f %8.1f %8.1f %7.1f  %s" $clock $period [dict get $references $clock mean] \
    [dict get $references $clock reference] [dict get $references $clock window] [get_full_name $pin]]
}

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_groups $master]} {
      utl::error FLW 949 "No pin groups for [$inst getName] ($master)"
    }
    lappend srams [list [$inst getName] $master]
  }
}
if {![llength $srams]} {
  utl::error FLW 950 "No SRAM in $::env(STAGE_DB)"
}
set srams [lsort -index 0 $srams]

# Measure each SRAM clock pin and its input groups
set clock_rows {}
set group_rows {}
set part_rows {}
set module_rows {}
foreach entry $srams {
  lassign $entry sram master
  set pins_of_sram [get_pins -of_objects [get_cells $sram]]
  dict for {clock_port spec} [dict get $sram_groups $master] {
    set clock_pin [get_pins $sram/$clock_port]
    set label "$sram/$clock_port"
    set arrival [clock_arrival $clock_pin]
    set sram_clocks [clock_names [get_property $clock_pin clocks]]
    set launching {}
    foreach {port name} [dict get $spec groups] {
      set pins [lmap pin $pins_of_sram {expr {[bus_name [get_property $pin name]] eq $port ? $pin : [continue]}}]
      if {![llength $pins]} {
        utl::error FLW 951 "No pin $port on $sram"
      }

      # Hold of each pin, and setup of the clocked and bounded paths
      set holds {}
      foreach pin $pins {
        set hold [timed [get_property $pin slack_min]]
        if {$hold ne ""} {
          lappend holds $hold
        }
      }
      if {![llength $holds]} {
        if {[llength [lmap pin $pins {expr {[tied $pin] ? [continue] : $pin}}]]} {
          utl::error FLW 952 "No timed pin in $label $name"
        }
        lappend group_rows [format "  %-27s %-14s %6d pins tied to constants" $label $name [llength $pins]]
        continue
      }
      lassign [end_slacks max -to $pins] setups bounds

      # Launch points by module, and the flops of the SRAM's own clock
      set modules {}
      set flops {}
      foreach point [get_fanin -to $pins -startpoints_only] {
        if {![get_property $point is_port] && ![get_property $point is_register_clock]} {
          continue
        }
        dict lappend modules [launch_module $point] $point
        if {![get_property $point is_port] && [flop_clock_pin [get_property $point instance]] ne ""
            && [llength [lmap launch_clock [clock_names [get_property $point clocks]] {
              expr {$launch_clock in $sram_clocks ? 1 : [continue]}}]]} {
          lappend flops $point
        }
      }
      if {![dict size $modules]} {
        utl::error FLW 953 "Nothing launches into $label $name"
      }
      lappend launching {*}$flops
      lappend group_rows [format "  %-27s %-14s %s %8s %8s %6d %8s" $label $name [summary_columns [slack_summary $holds]] \
        [ps [worst $setups]] [ps [worst $bounds]] [llength $flops] [ps [mean [lmap point $flops {clock_arrival $point}]]]]

      # Parts of the worst path's hold requirement
      set end [find_timing_paths -to $pins -path_delay min -group_path_count 1 -sort_by_slack]
      lappend part_rows [format "  %-27s %-14s %s  %s" $label $name [parts_columns [hold_parts [lindex $end 0] $clock_pin]] \
        [launch_module [get_property [lindex $end 0] startpoint]]]

      foreach module [lsort [dict keys $modules]] {
        set points [dict get $modules $module]
        set module_flops [lmap point $points {expr {$point in $flops ? $point : [continue]}}]
        lassign [end_slacks min -from $points -to $pins] module_holds
        lassign [end_slacks max -from $points -to $pins] module_setups module_bounds
        lassign [slack_summary $module_holds] reached hold_worst under_zero under_margin
        lappend module_rows [format "  %-27s %-14s %-32s %6d %8s %6d %8s %6d %6d %8s %8s" $label $name $module [llength $points] \
          [ps [mean [lmap point $module_flops {clock_arrival $point}]]] $reached [ps $hold_worst] $under_zero $under_margin \
          [ps [worst $module_setups]] [ps [worst $module_bounds]]]
      }
    }

    # Read data, from the clock pin
    set read_setup ""
    set read_hold ""
    if {[dict get $spec reads] ne ""} {
      set read_pins [lmap pin $pins_of_sram {expr {[bus_name [get_property $pin name]] eq [dict get $spec reads] ? $pin : [continue]}}]
      set read_setup [worst [lindex [end_slacks max -from $clock_pin -through $read_pins] 0]]
      set read_hold [worst [lindex [end_slacks min -from $clock_pin -through $read_pins] 0]]
      if {$read_setup eq ""} {
        utl::error FLW 954 "No read data path from $label"
      }
    }
    set launching [lsort -unique $launching]
    set launch_arrivals [lmap point $launching {clock_arrival $point}]
    set launch_mean [mean $launch_arrivals]
    lappend clock_rows [format "  %-27s %8.1f %6d %8.1f %8.1f %8.1f %8.1f %10s %10s" $label $arrival [llength $launching] $launch_mean \
      [worst $launch_arrivals] [tcl::mathfunc::max {*}$launch_arrivals] [expr {$arrival - $launch_mean}] [ps $read_setup] [ps $read_hold]]
    progress "measured $label"
  }
}

puts "SRAM clock pins at $corner, against the flops of their own clock that launch into them (ps):"
puts [format "  %-27s %8s %6s %8s %8s %8s %8s %10s %10s" "clock pin" arrival flops "mean" min max "pin-mean" "read setup" "read hold"]
puts [join $clock_rows \n]
puts "SRAM input groups at $corner, hold by pin, worst setup of clocked and bounded paths (ps):"
puts [format "  %-27s %-14s %s %8s %8s %6s %8s" "clock pin" group $summary_header setup bounded flops "mean"]
puts [join $group_rows \n]
puts "SRAM input groups at $corner, hold requirement of the worst path (ps):"
puts [format "  %-27s %-14s %s  %s" "clock pin" group $parts_header "launched from"]
puts [join $part_rows \n]
puts "SRAM input groups at $corner by launching module, the paths from it (ps):"
puts [format "  %-27s %-14s %-32s %6s %8s %6s %8s %6s %6s %8s %8s" "clock pin" group module starts "mean" ends hold "<0" "<$margin" setup bounded]
puts [join $module_rows \n]

# Registers fed by each input group and feeding each output group
set port_registers {}
foreach side {inputs outputs} {
  set ports [expr {$side eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
  set buses {}
  foreach port $ports {
    dict lappend buses [bus_name [get_full_name $port]] $port
  }
  foreach bus [lsort [dict keys $buses]] {
    set points [expr {$side eq "inputs" ? [get_fanout -from [dict get $buses $bus] -endpoints_only] \
      : [get_fanin -to [dict get $buses $bus] -startpoints_only]}]
    set clock_pins {}
    foreach point $points {
      if {![get_property $point is_port]} {
        set clock_pin [flop_clock_pin [get_property $point instance]]
        if {$clock_pin ne ""} {
          lappend clock_pins $clock_pin
        }
      }
    }
    dict set port_registers $side $bus [lsort -unique $clock_pins]
  }
}
if {![llength [concat {*}[dict values [dict get $port_registers inputs]]]]} {
  utl::error FLW 955 "No register behind an input port"
}

# Clock arrival at the port registers against the reference and the mean
puts "Port registers at $corner, clock arrival and its offsets from the port reference and the mean (ps):"
puts [format "  %-9s %-22s %6s %8s %8s %8s %8s %8s %8s %8s %7s" clock ports flops min "mean" max "min-ref" "mean-ref" "max-ref" "max|-mean|" outside]
dict for {clock reference} $references {
  foreach side {inputs outputs} {
    set rows {}
    set all_pins {}
    dict for {bus clock_pins} [dict get $port_registers $side] {
      set clock_pins [lmap pin $clock_pins {expr {$clock in [clock_names [get_property $pin clocks]] ? $pin : [continue]}}]
      if {[llength $clock_pins]} {
        lappend rows [list $bus $clock_pins]
        lappend all_pins {*}$clock_pins
      }
    }
    if {![llength $all_pins]} {
      continue
    }
    foreach row [list [list "all $side" [lsort -unique $all_pins]] {*}$rows] {
      lassign $row bus clock_pins
      set times [lmap pin $clock_pins {clock_arrival $pin}]
      set offsets [lmap time $times {expr {$time - [dict get $reference reference]}}]
      set apart [lmap time $times {expr {abs($time - [dict get $reference mean])}}]
      puts [format "  %-9s %-22s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7d" $clock $bus [llength $clock_pins] \
        [worst $times] [mean $times] [tcl::mathfunc::max {*}$times] [worst $offsets] [mean $offsets] \
        [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::max {*}$apart] \
        [llength [lmap gap $apart {expr {$gap > [dict get $reference window] ? 1 : [continue]}}]]]
    }
  }
}
progress "measured the port registers"

# Hold of the input port paths, the worst path to each end
set port_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set by_bus {}
set by_clock {}
foreach end $port_ends {
  set slack [timed [get_property $end slack]]
  if {$slack eq ""} {
    continue
  }
  dict lappend by_bus [bus_name [get_full_name [get_property $end startpoint]]] $slack
  if {[flop_clock_pin [get_property [get_property $end endpoint] instance]] ne ""} {
    dict lappend by_clock [get_name [$end target_clk]] [list $slack $end]
  }
}
if {![dict size $by_bus]} {
  utl::error FLW 956 "No timed path from an input port"
}
puts "Input port paths at $corner by port, hold of the worst path to each end (ps):"
puts [format "  %-22s %s" port $summary_header]
puts [format "  %-22s %s" "all inputs" [summary_columns [slack_summary [concat {*}[dict values $by_bus]]]]]
foreach bus [lsort [dict keys $by_bus]] {
  puts [format "  %-22s %s" $bus [summary_columns [slack_summary [dict get $by_bus $bus]]]]
}

# Parts of the hold requirement of the port path to a flop of median slack and of the worst
# Every input has a -min delay of 0, so its data leaves at the reference pin's early clock arrival.
puts "Input port hold requirement at $corner (ps):"
puts [format "  %-9s %-7s %s  %s" clock path $parts_header "start and end"]
foreach clock [lsort [dict keys $by_clock]] {
  set ranked [lsort -real -index 0 [dict get $by_clock $clock]]
  foreach {kind end} [list median [lindex $ranked [expr {[llength $ranked] / 2}] 1] worst [lindex $ranked 0 1]] {
    set end_pin [get_property $end endpoint]
    puts [format "  %-9s %-7s %s  %s to %s" $clock $kind [parts_columns [hold_parts $end [flop_clock_pin [get_property $end_pin instance]]]] \
      [get_full_name [get_property $end startpoint]] [get_full_name $end_pin]]
  }
}
progress "measured the port paths"

# Every end under the margin, by the worst path to it
set classes {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  set slack [timed [get_property $end slack]]
  if {$slack eq ""} {
    continue
  }
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  if {[get_property $end_pin is_port]} {
    set class "to output ports"
  } elseif {[is_sram [get_property $end_pin instance]]} {
    set class "SRAM inputs"
  } elseif {[get_property $start_pin is_port]} {
    set class "from input ports"
  } elseif {[get_property [get_property $end_pin liberty_port] name] eq "SI"} {
    set class "scan links"
  } elseif {[flop_clock_pin [get_property $end_pin instance]] eq ""} {
    set class "clock gate enables"
  } elseif {[is_sram [get_property $start_pin instance]]} {
    set class "SRAM read data"
  } else {
    set class "between flops"
  }
  dict lappend classes $class $slack
}
if {![dict size $classes]} {
  utl::error FLW 957 "No end under $margin ps of hold slack"
}
puts "Ends under $margin ps of hold slack at $corner by the worst path to each (ps):"
puts [format "  %-20s %s" class $summary_header]
foreach class {"between flops" "scan links" "clock gate enables" "SRAM read data" "SRAM inputs" "from input ports" "to output ports"} {
  set slacks [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  puts [format "  %-20s %s" $class [summary_columns [slack_summary $slacks]]]
}
puts [format "  %-20s %s" all [summary_columns [slack_summary [concat {*}[dict values $classes]]]]]
progress done
