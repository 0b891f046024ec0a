# Setup endpoints by path class

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Take the final extraction where there is one, placement parasitics before the tree, else route again for
# global-route parasitics
set ideal [string match 3_* [file tail $::env(STAGE_DB)]]
if {[info exists ::env(STAGE_SPEF)] && [file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} elseif {$ideal} {
  estimate_parasitics -placement
} else {
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  global_route
  estimate_parasitics -global_routing
}

# Read the constraints after the parasitics, so that port budgets follow the built tree
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 10.0}]
puts "setup classes: [file tail $::env(STAGE_DB)], ends under $limit ps at the slow corner"

# Return a property's time in ps, or fail on an untimed value
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    utl::error FLW 960 "Untimed value '$value'"
  }
  return $value
}

# Return the instance name of a pin, or the port name
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $pin instance]]
}

# Return the stage of the lane datapath that a register belongs to: its module instances below the lane,
# without lane, channel and slice indices
proc lane_stage {name} {
  if {![regexp {^g_lane\[\d+\]\.u_lane\.(.*)$} $name -> rest]} {
    return ""
  }
  set parts {}
  foreach part [split $rest .] {
    if {[regexp {^u_} $part]} {
      lappend parts [regsub {\[\d+\]$} $part ""]
    }
  }
  if {![llength $parts]} {
    return "lane registers"
  }
  return [join $parts .]
}

# Return the class of a path from its start and end pins
proc path_class {start end} {
  set start_name [owner $start]
  set end_name [owner $end]
  set end_cell [expr {[get_property $end is_port] ? "NULL" : [$::block findInst $end_name]}]
  set start_cell [expr {[get_property $start is_port] ? "NULL" : [$::block findInst $start_name]}]
  if {[string match scan_* $start_name] || [string match scan_* $end_name] || \
      [get_full_name $end] ne $end_name && [string match */SI [get_full_name $end]] || \
      [string match u_ring_node* $end_name] || [string match ring_* $start_name] || [string match ring_* $end_name]} {
    return "scan and ring"
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return "port paths"
  }
  if {$end_cell ne "NULL" && [[$end_cell getMaster] isBlock]} {
    return "SRAM address, enable and write data"
  }
  if {$start_cell ne "NULL" && [[$start_cell getMaster] isBlock]} {
    return "SRAM read data into registers"
  }
  if {$end_cell ne "NULL" && [string match ICG* [[$end_cell getMaster] getName]]} {
    return "clock-gate enables"
  }
  if {[string match u_target_state* $start_name]} {
    return "blend state fan-out"
  }
  if {[string match u_scoreboard* $start_name] || [string match u_scoreboard* $end_name]} {
    return "scoreboard and issue control"
  }
  set stage [lane_stage $end_name]
  if {$stage ne ""} {
    return "lane datapath: $stage"
  }
  return "other: [lindex [split $end_name .] 0]"
}

# Split a path into cell delay, wire delay, logic depth and Vt mix
proc path_split {end} {
  set cell 0.0
  set wire 0.0
  set depth 0
  set vts [dict create SL 0 L 0 R 0]
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [ps [get_property $point arrival]]
    if {$previous ne ""} {
      set delay [expr {$arrival - [lindex $previous 1]}]
      set same [expr {![get_property $pin is_port] && ![get_property [lindex $previous 0] is_port] && \
        [owner $pin] eq [owner [lindex $previous 0]]}]
      if {$same} {
        set cell [expr {$cell + $delay}]
        incr depth
        set master [get_property [get_property $pin instance] ref_name]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
          dict incr vts $vt
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $cell $wire $depth $vts]
}

# Return the clock skew of a path, capture less launch clock latency, or "" for a path from a port
proc path_skew {end} {
  set start [get_property $end startpoint]
  if {$::ideal || [get_property $start is_port]} {
    return ""
  }
  set launch ""
  foreach pin [get_pins -of_objects [get_property $start instance]] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      set launch [ps [get_property $pin arrival_max_rise]]
    }
  }
  if {$launch eq ""} {
    return ""
  }
  set period [ps [get_property [get_property $end endpoint_clock] period]]
  set capture [expr {[$end target_clk_arrival] * 1e12 - $period}]
  return [expr {$capture - $launch}]
}

# Collect the worst path to each endpoint under the limit
set classes [dict create]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack] {
  set slack [ps [get_property $end slack]]
  set class [path_class [get_property $end startpoint] [get_property $end endpoint]]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create under_zero 0 under_limit 0 tns 0.0 worst $slack path $end]
  }
  dict with classes $class {
    incr under_limit
    if {$slack < 0} {
      incr under_zero
      set tns [expr {$tns + $slack}]
    }
  }
  incr count
}
puts "setup classes: $count ends under $limit ps"

# Report each class, worst first
puts [format "%-44s %6s %6s %8s %10s %7s %7s %7s %5s %s" class "<0" "<$limit" WNS TNS cell wire skew depth "Vt SL/L/R"]
foreach class [lsort -command {apply {{a b} {
    expr {[dict get $::classes $a worst] < [dict get $::classes $b worst] ? -1 : 1}}}} [dict keys $classes]] {
  dict with classes $class {
    lassign [path_split $path] cell wire depth vts
    set skew [path_skew $path]
    set skew_text [expr {$ideal ? "ideal" : $skew eq "" ? "port" : [format %.1f $skew]}]
    puts [format "%-44s %6d %6d %8.1f %10.1f %7.1f %7.1f %7s %5d %d/%d/%d" $class $under_zero $under_limit $worst $tns \
      $cell $wire $skew_text $depth [dict get $vts SL] [dict get $vts L] [dict get $vts R]]
  }
}

# Show the worst path of each class
foreach class [dict keys $classes] {
  set path [dict get $classes $class path]
  puts "setup classes: worst of '$class': [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
puts "setup classes: done"
