# Hold buffers by class

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the first buffer of each string that hold repair inserted
set firsts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match hold* [$driver getName]]} {
    lappend firsts $inst
  }
}

# Return the number of buffers in the string that starts at a buffer
proc string_length {inst} {
  set count 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match hold* [$load getName]]} {
      incr count [string_length $load]
    }
  }
  return $count
}

# Class each string by the shortest path through it
set counts {scan 0 sram 0 input 0 output 0 functional 0}
set strings $counts
foreach inst $firsts {
  set path [find_timing_paths -path_delay min -through [get_pins "[$inst getName]/A"]]
  if {$path eq ""} {
    utl::error FLW 910 "No timed path through [$inst getName]"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slash [string last / $end]
  set end_cell [expr {$slash < 0 ? "NULL" : [$block findInst [string range $end 0 [expr {$slash - 1}]]]}]
  if {$slash < 0} {
    set class output
  } elseif {[string first / $start] < 0} {
    set class input
  } elseif {$end_cell ne "NULL" && [[$end_cell getMaster] isBlock]} {
    set class sram
  } elseif {[string range $end [expr {$slash + 1}] end] eq "SI"} {
    set class scan
  } else {
    set class functional
  }
  dict incr counts $class [string_length $inst]
  dict incr strings $class
}

# Print the counts
puts "hold buffers: $total in [llength $firsts] strings"
foreach {class label} {scan "scan links" sram "SRAM inputs" input "from input ports" output "to output ports" functional "between flops"} {
  puts [format "  %-20s %6d buffers %6d strings" $label [dict get $counts $class] [dict get $strings $class]]
}
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAP|PHY)} [$inst getName]]} {
    continue
  }
  incr cells
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cells less fill and taps: %d, %.1f um2" $cells $area]
