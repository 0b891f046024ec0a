# Minimum and maximum ECO from spare cells

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

foreach name {ECO_START_DB ECO_MAP ECO_OUT} {
  if {![info exists ::env($name)]} {
    eco_fail "$name is not set"
  }
}
if {[info exists ::env(CORNER_LIBS)]} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_OUT)

# Read the gate map
set handle [open $::env(ECO_MAP)]
set map_lines [split [read $handle] \n]
close $handle
set channels {}
foreach line $map_lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    channel {
      set channel [lrange $words 1 2]
      dict set channels $channel [dict create groups [list [lindex $words 3] [lindex $words 6]] \
        points [list [lrange $words 4 5] [lrange $words 7 8]] repin {} redrive {} gates {} reuse {}]
      if {[llength $words] == 3} {
        dict set channels $channel groups {}
        dict set channels $channel points {}
      }
    }
    repin {
      dict with channels $channel {lappend repin [lrange $words 1 end]}
    }
    redrive {
      dict with channels $channel {lappend redrive [lrange $words 1 end]}
    }
    gate {
      dict with channels $channel {lappend gates [lrange $words 1 end]}
    }
    reuse {
      dict with channels $channel {lappend reuse [lrange $words 1 end]}
    }
    default {
      eco_fail "cannot read map line: $line"
    }
  }
}
if {[dict size $channels] != 8} {
  eco_fail "the map names [dict size $channels] channels, not 8"
}

# Note the pins of every net and the cells, to find later what the ECO changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# Return the worst setup slack in ps at each channel's stage 2 operand registers
proc channel_slacks {channels} {
  set slacks {}
  dict for {channel entry} $channels {
    lassign $channel lane index
    set prefix "g_lane\[$lane\].u_lane.gen_channel\[$index\].u_channel.u_stage2"
    set names {}
    for {set bit 40} {$bit < 56} {incr bit} {
      lappend names "$prefix.g_gate\[0\].slice_q\[$bit\]\$_DFF_P_/D"
    }
    lappend names "$prefix.g_gate\[1\].slice_q\[55\]\$_DFF_P_/D"
    set worst ""
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        eco_fail "no pin $name"
      }
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set ::worst_pin($channel) $pin
      }
    }
    dict set slacks $channel $worst
  }
  return $slacks
}

# Time the channels before the change: with the routed parasitics, and with placement estimates, which
# time the change too
set timing [expr {[info exists ::env(CORNER_LIBS)] && [info exists ::env(ECO_SDC)]}]
if {$timing} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(ECO_SPEF)]} {
    read_spef $::env(ECO_SPEF)
    set routed_slacks [channel_slacks $channels]
  }
  estimate_parasitics -placement
  set estimated_before [channel_slacks $channels]
}

# Return a net by name, making it if asked
proc find_net {name {make 0}} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" && $make} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    puts "eco: new net $name"
  }
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

# Return the spare groups that are whole and unused: every input on the group's tie nets, every output open
proc free_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  set free {}
  dict for {group insts} $groups {
    set whole 1
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend xs $x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend ys [expr {$y + [[$inst getMaster] getHeight] / 2}]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni \
            [list spare_${group}_lo spare_${group}_hi])} {
          set whole 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set whole 0
        }
      }
    }
    if {$whole} {
      set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set center_y [expr {[tcl::mathfunc::max {*}$ys]}]
      dict set free $group [list $center_x [expr {([tcl::mathfunc::min {*}$ys] + $center_y) / 2.0}]]
    }
  }
  return $free
}

# Check that a spare gate is unused: every input on its own group's tie nets, its output open
proc spare_free {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list spare_${group}_lo spare_${group}_hi])} {
      eco_fail "[$inst getName] is not a free spare gate"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      eco_fail "[$inst getName] is not a free spare gate"
    }
  }
}

# Check each channel's registers, then take its group: the nearest free one to the cells it joins
dict for {channel entry} $channels {
  lassign $channel lane index
  set prefix [string map {"\[" "\\\[" "\]" "\\\]"} "g_lane\[$lane\].u_lane.gen_channel\[$index\].u_channel.u_stage2"]
  set registers 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 && [string match {*slice_q*} [$inst getName]]} {
      incr registers
    }
  }
  if {$registers != 112} {
    eco_fail "lane $lane channel $index has $registers stage 2 registers, not 112"
  }
  set free [expr {[llength [dict get $entry groups]] ? [free_groups] : {}}]
  foreach group [dict get $entry groups] point [dict get $entry points] role [lrange {"the XOR gate" "the NaN test"} 0 \
      [expr {[llength [dict get $entry groups]] - 1}]] {
    if {![dict exists $free $group]} {
      eco_fail "lane $lane channel $index: group $group is not whole and free"
    }
    lassign [dict get $free $group] x y
    puts [format "eco: lane %d channel %d takes group %s, %.2f um from %s" $lane $index $group \
      [expr {abs($x / $dbu - [lindex $point 0]) + abs($y / $dbu - [lindex $point 1])}] $role]
  }

  # Move the select's XOR input, and any comparison input that the map gates, to the new gates
  foreach repin [dict get $entry repin] {
    lassign $repin inst_name pin_name old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      eco_fail "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
      eco_fail "$inst_name/$pin_name is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $new_name 1]
  }

  # Move the NaN test's root net to its new driver
  foreach redrive [dict get $entry redrive] {
    lassign $redrive net_name inst_name pin_name kept
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      eco_fail "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      eco_fail "$inst_name/$pin_name does not drive $net_name"
    }
    $iterm disconnect
    if {$kept ne "-"} {
      $iterm connect [find_net $kept 1]
    } else {
      puts "eco: $inst_name/$pin_name left open"
    }
  }

  # Wire the spare gates, each input from a net of the change or its own group's tie net
  foreach gate [dict get $entry gates] {
    set inst_name [lindex $gate 0]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $gate 1]} {
      eco_fail "no spare $inst_name of [lindex $gate 1]"
    }
    if {![regexp {^spare_(g\d+)_} $inst_name -> group]} {
      eco_fail "$inst_name is not a spare gate"
    }
    if {[llength [dict get $entry groups]] && $group ni [dict get $entry groups]} {
      eco_fail "$inst_name is not in the channel's groups"
    }
    if {![llength [dict get $entry groups]]} {
      spare_free $inst $group
    }
    $inst setDoNotTouch 0
    foreach connection [lrange $gate 2 end] {
      lassign [split $connection =] pin_name net_name
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        eco_fail "$inst_name has no pin $pin_name"
      }
      if {[regexp {^spare_(g\d+)_(lo|hi)$} $net_name -> tie_group] && $tie_group ne $group} {
        eco_fail "$inst_name/$pin_name on another group's tie net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
      set net [find_net $net_name [string match eco_minmax_* $net_name]]
      if {[string match spare_* $net_name]} {
        $net setDoNotTouch 0
      }
      $iterm connect $net
    }
  }

  # Rewire each cell that the change leaves without loads as a gate of its own: a released driver of the NaN
  # test's root, in place, with every pin on the net that the map names
  set released {}
  foreach redrive [dict get $entry redrive] {
    if {[lindex $redrive 3] eq "-"} {
      lappend released [lindex $redrive 1]
    }
  }
  foreach reuse [dict get $entry reuse] {
    set inst_name [lindex $reuse 0]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $reuse 1]} {
      eco_fail "no cell $inst_name of [lindex $reuse 1]"
    }
    if {$inst_name ni $released} {
      eco_fail "$inst_name is not a cell that the change releases"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        eco_fail "$inst_name still drives [[$iterm getNet] getName]"
      }
    }
    $inst setDoNotTouch 0
    foreach connection [lrange $reuse 2 end] {
      lassign [split $connection =] pin_name net_name
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        eco_fail "$inst_name has no pin $pin_name"
      }
      if {[string match spare_* $net_name]} {
        eco_fail "$inst_name/$pin_name on a spare group's tie net"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $net_name [string match eco_minmax_* $net_name]]
    }
    puts "eco: $inst_name reused in place"
  }
}

# List the nets whose pins changed, and the cells that changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne \
      [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
    incr moved
  }
}
if {$moved || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $start_cells]} {
  eco_fail "$moved cells added, moved or resized"
}

# Report the touched nets with the layers of their present wiring
set handle [open $::env(ECO_OUT)/touched_nets.txt w]
set layers {}
set routed_length 0
set span_length 0
foreach net $touched {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs]} {
    set span_length [expr {$span_length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  if {[$net getWire] ne "NULL"} {
    set routed_length [expr {$routed_length + [[$net getWire] getLength]}]
  }
  set net_layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict set net_layers [[$box getTechLayer] getName] 1
        }
      } else {
        dict set net_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  set names [lsort [dict keys $net_layers]]
  foreach name $names {
    dict incr layers $name
  }
  puts $handle "[$net getName] [expr {[dict exists $start_pins [$net getName]] ? "existing" : "new"}] [llength [$net getITerms]] pins {$names}"
}
close $handle
puts "eco: [llength $touched] nets touched, [llength [lsearch -all -inline -glob [lmap net $touched {$net getName}] eco_minmax_*]] of them new"
puts "eco: layers of the touched nets' present wiring: [lsort [dict keys $layers]]"
puts [format "eco: touched nets' routed wire before %.1f um, half-perimeter after %.1f um" \
  [expr {$routed_length / double($dbu)}] [expr {$span_length / double($dbu)}]]

# Time the changed paths again with placement estimates
if {$timing} {
  estimate_parasitics -placement
  set estimated_after [channel_slacks $channels]
  puts "eco: setup slack at the stage 2 operand registers in ps (routed, estimated before and after, planned)"
  dict for {channel after} $estimated_after {
    set before [dict get $estimated_before $channel]
    set routed [expr {[info exists routed_slacks] ? [dict get $routed_slacks $channel] : $before}]
    puts [format "eco:   lane %d channel %d  %7.1f  %7.1f  %7.1f  %7.1f" {*}$channel $routed $before $after \
      [expr {$routed + $after - $before}]]
  }
  foreach channel [dict keys $estimated_after] {
    report_checks -to $::worst_pin($channel) -path_delay max -digits 1 -fields {fanout cap slew}
  }
}
if {[info exists ::env(ECO_PLAN)]} {
  puts "eco: plan only, nothing written"
  exit 0
}

# Take the touched nets' wiring out, and write the edited database and its DEF
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(ECO_OUT)/eco_edit.odb
write_def $::env(ECO_OUT)/eco_edit.def
puts "eco: wrote $::env(ECO_OUT)/eco_edit.odb and eco_edit.def"
