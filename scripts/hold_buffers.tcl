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

# Return the buffers of the string that starts at a buffer
proc string_members {inst} {
  set members [list $inst]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match hold* [$load getName]]} {
      lappend members {*}[string_members $load]
    }
  }
  return $members
}

# Class each string by the shortest path through it
set counts {scan 0 sram 0 input 0 output 0 functional 0}
set strings $counts
set masters {}
set lengths {}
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
  set members [string_members $inst]
  dict incr counts $class [llength $members]
  dict incr strings $class
  dict incr lengths [list $class [llength $members]]
  foreach member $members {
    dict incr masters [list $class [[$member getMaster] getName]]
  }
}

# Print the counts
set labels {scan "scan links" sram "SRAM inputs" input "from input ports" output "to output ports" functional "between flops"}
puts "hold buffers: $total in [llength $firsts] strings"
foreach {class label} $labels {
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

# Print the cell types of each class
# A string that branches counts every buffer below its first, so its length is its buffer count.
set master_names [lsort -unique [lmap key [dict keys $masters] {lindex $key 1}]]
puts "hold buffer cells by class:"
puts [format "  %-20s%s" class [join [lmap name $master_names {format " %20s" $name}] ""]]
foreach {class label} $labels {
  set row [lmap name $master_names {
    format " %20d" [expr {[dict exists $masters [list $class $name]] ? [dict get $masters [list $class $name]] : 0}]
  }]
  puts [format "  %-20s%s" $label [join $row ""]]
}

# Print how many strings have each length
set longest [tcl::mathfunc::max 0 {*}[lmap key [dict keys $lengths] {lindex $key 1}]]
puts "hold strings by length in buffers:"
set header ""
for {set length 1} {$length <= $longest} {incr length} {
  append header [format " %5d" $length]
}
puts [format "  %-20s%s" class $header]
foreach {class label} $labels {
  set row ""
  for {set length 1} {$length <= $longest} {incr length} {
    set key [list $class $length]
    append row [format " %5d" [expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0}]]
  }
  puts [format "  %-20s%s" $label $row]
}
