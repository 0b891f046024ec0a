# Source clamp ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CELLS)

# Note the start cells and the pins of every net, to find later what the ECO changed
set start_status [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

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

# Take out the fillers and open the incremental global route
remove_fillers
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc find_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Sort the loads behind an input pin: whether a scan input and a functional pin lie behind it
# through buffers and inverters
proc load_kinds {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return {1 0}
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return {0 1}
  }
  set scan 0
  set functional 0
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lassign [load_kinds $load] load_scan load_functional
        set scan [expr {$scan || $load_scan}]
        set functional [expr {$functional || $load_functional}]
      }
    }
  }
  return [list $scan $functional]
}

# Put the functional loads of a net on the new net, and leave the scan link where it is. A
# buffer or inverter that drives both is kept for the scan link, and a copy of it driven from
# the new net takes its functional loads.
proc split_functional_loads {net new name} {
  global new_insts
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [load_kinds $iterm] scan functional
    if {!$functional} {
      continue
    }
    if {!$scan} {
      $iterm disconnect
      $iterm connect $new
      incr moved
      continue
    }
    set inst [$iterm getInst]
    regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ copy_name
    set copy_name "${name}_$copy_name"
    set copy_net [odb::dbNet_create [ord::get_db_block] "${copy_name}_net"]
    set copy [add_cell [[$inst getMaster] getName] $copy_name $new $copy_net]
    place_near [list $copy] [list $inst]
    incr moved [split_functional_loads [[$inst findITerm Y] getNet] $copy_net $copy_name]
  }
  return $moved
}

proc clamp_output {net name} {
  set new [odb::dbNet_create [ord::get_db_block] $name]
  if {[split_functional_loads $net $new $name] == 0} {
    eco_fail "[$net getName] has no functional load"
  }
  return $new
}

# Instantiate one copy of a channel netlist, its ports tied to the given nets
set new_insts {}
proc add_clamp {kind prefix port_nets} {
  global eco_cells new_insts
  set block [ord::get_db_block]
  set local [dict create]
  foreach cell $eco_cells($kind) {
    lassign $cell master_name name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      eco_fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_[string trim $name _]"]
    lappend new_insts $inst
    foreach {pin net_name} $pins {
      if {[dict exists $port_nets $net_name]} {
        set net [dict get $port_nets $net_name]
      } elseif {[dict exists $local $net_name]} {
        set net [dict get $local $net_name]
      } else {
        set net [odb::dbNet_create $block "${prefix}_net[string trim $net_name _]"]
        dict set local $net_name $net
      }
      [$inst findITerm $pin] connect $net
    }
  }
}

proc add_cell {master_name name input output} {
  global new_insts
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lappend new_insts $inst
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Place a new cell at the middle of the registers that it serves
proc place_near {insts registers} {
  set x 0
  set y 0
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Register slices of the lane feed. The operand register holds {stored, source 1, source 0}
# in three slices of 64 bits. The state register holds {state, dual source, coverage[3:1]},
# 102 bits in two slices of 51, with the format at bits 30 and 31 and the constant color
# at bits 38 to 101.
proc operand_flop {lane operand bit} {
  return [find_flop "g_lane\[$lane\].u_feed.u_operands.g_gate\[$operand\].slice_q\[$bit\]\$_DFF_P_"]
}

proc state_flop {lane bit} {
  set gate [expr {$bit / 51}]
  set slice [expr {$bit % 51}]
  return [find_flop "g_lane\[$lane\].u_feed.u_state.g_gate\[$gate\].slice_q\[$slice\]\$_DFF_P_"]
}

set channels {red green blue alpha}
foreach lane {0 1} {
  set format_flop [state_flop $lane 31]

  # Buffer the format register's QN, which is high for a UNORM format, next to the register
  set format_select [odb::dbNet_create $block "eco_lane${lane}_source_unorm"]
  set buffer [add_cell BUFx6f_ASAP7_75t_R "eco_lane${lane}_source_select" [pin_net $format_flop QN] $format_select]
  place_near [list $buffer] [list $format_flop]

  # Clamp sources 0 and 1 behind the operand registers, each clamp with a select buffer of its
  # own, since the select reaches every bit
  foreach operand {0 1} {
    foreach channel {0 1 2 3} {
      set prefix "eco_lane${lane}_source${operand}_[lindex $channels $channel]"
      set first [llength $new_insts]
      set select [odb::dbNet_create $block "${prefix}_unorm"]
      add_cell BUFx4_ASAP7_75t_R "${prefix}_select" $format_select $select
      set port_nets [dict create unorm $select]
      set flops {}
      for {set bit 0} {$bit < 16} {incr bit} {
        set flop [operand_flop $lane $operand [expr {16 * $channel + $bit}]]
        lappend flops $flop
        set value [pin_net $flop QN]
        dict set port_nets "value_n\[$bit\]" $value
        dict set port_nets "clamped_n\[$bit\]" [clamp_output $value "${prefix}_clamped_n$bit"]
      }
      add_clamp inverted $prefix $port_nets
      place_near [lrange $new_insts $first end] $flops
    }
  }

  # Clamp the constant color ahead of the lane state register, each clamp's select an
  # inverter of the format's register input
  foreach channel {0 1 2 3} {
    set prefix "eco_lane${lane}_constant_[lindex $channels $channel]"
    set first [llength $new_insts]
    set select [odb::dbNet_create $block "${prefix}_unorm"]
    add_cell INVx3_ASAP7_75t_R "${prefix}_select" [pin_net $format_flop D] $select
    set port_nets [dict create unorm $select]
    set flops {}
    for {set bit 0} {$bit < 16} {incr bit} {
      set flop [state_flop $lane [expr {38 + 16 * $channel + $bit}]]
      lappend flops $flop
      set input [$flop findITerm D]
      dict set port_nets "value\[$bit\]" [pin_net $flop D]
      set clamped [odb::dbNet_create $block "${prefix}_clamped$bit"]
      $input disconnect
      $input connect $clamped
      dict set port_nets "clamped\[$bit\]" $clamped
    }
    add_clamp true $prefix $port_nets
    place_near [lrange $new_insts $first end] $flops
  }
}
puts "eco: [llength $new_insts] cells added"

# Legalize the new cells with every start cell held in place
proc hold_start_cells {hold} {
  global start_status
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} {
      continue
    }
    if {$hold} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

hold_start_cells 1
detailed_placement
check_placement

# Route the changed nets globally and time the change before repair
proc changed_nets {} {
  global start_pins
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

foreach net [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

puts "eco: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -through [get_nets eco_*] -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -through [get_nets eco_*] -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair design rules and timing on the new cells and their nets alone, which are all named eco_
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells eco_*]
unset_dont_touch [get_nets eco_*]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN)}]
detailed_placement
check_placement
foreach net [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
hold_start_cells 0

puts "eco: timing after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -through [get_nets eco_*] -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -through [get_nets eco_*] -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count what the ECO changed, and fail on a start cell that a repair resized
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    puts "eco: start cell $name resized from [dict get $start_masters $name] to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "eco: $added cells added, $resized start cells resized, [llength [changed_nets]] nets with new pins"
if {$resized > 0} {
  eco_fail "$resized start cells resized"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Route in detail, fill and connect supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
