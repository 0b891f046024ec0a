# Floorplan and scan check

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok: $message"
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the flow's settings, those of flow/config.mk and then a variant's, which FLOORPLAN_CONFIG names
# FLOORPLAN_OUTLINE is tall for releases 1.0 to 1.3, wide for the wide slot and deep for the deep-queue
# derivative, which keeps the tall outline's edges with its own SRAMs.
set outline tall
if {[info exists ::env(FLOORPLAN_OUTLINE)]} {
  set outline $::env(FLOORPLAN_OUTLINE)
}
if {$outline ni {tall wide deep}} {
  puts "FAIL: unknown outline '$outline'"
  exit 1
}
set settings {}
set config_files [list $::env(ROP_HOME)/flow/config.mk]
if {[info exists ::env(FLOORPLAN_CONFIG)]} {
  lappend config_files $::env(ROP_HOME)/$::env(FLOORPLAN_CONFIG)
}
foreach path $config_files {
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}

# Starting utilization from the synthesized area with every flop as its scan twin
set results [open $::env(SYNTH_RESULTS)]
set text [read $results]
close $results
regexp -line {^area\s+(\S+)} $text -> synth_area
regexp -line {^registers\s+(\S+)} $text -> registers
set start_area [expr {$synth_area + 0.0729 * $registers}]
lassign [dict get $settings CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {$start_area / ($core_width * $core_height)}]
set aspect [expr {$outline in {tall deep} ? $core_height / $core_width : $core_width / $core_height}]
puts [format "Start: %.1f um2 of scan cells and SRAMs in a %.3f x %.3f um core" $start_area $core_width $core_height]
if {abs($utilization - 0.54) > 0.01} {
  fail [format "starting utilization %.3f, not 0.54" $utilization]
} else {
  pass [format "starting utilization %.3f" $utilization]
}
if {abs($aspect - 1.5) > 0.01} {
  fail [format "aspect %.3f, not 1.5 $outline" $aspect]
} else {
  pass [format "aspect %.3f $outline" $aspect]
}
if {$outline eq "deep" && ![dict exists $settings ROP_MACROS]} {
  puts "FAIL: no ROP_MACROS in the configuration"
  exit 1
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {abs([microns [$core dx]] - $core_width) > 0.01 || abs([microns [$core dy]] - $core_height) > 0.01} {
  fail "the placed core is not the configured one"
}

# Return the wire segments of a net as {routing level, box}
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend segments [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# Keep-out: a 24 um square 40 um from the west edge at mid-height (tall and deep), or 40 um from the south edge
# at mid-width (wide), with no cell and no M1 to M5 signal routing
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box dx]] - 24) < 0.01 && abs([microns [$box dy]] - 24) < 0.01} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no 24 x 24 um placement blockage"
} else {
  if {$outline in {tall deep}} {
    set west [microns [expr {[$keepout xMin] - [$die xMin]}]]
    set offset [microns [expr {([$keepout yMin] + [$keepout yMax]) / 2 - $middle}]]
    if {abs($west - 40) > 0.01 || abs($offset) > 0.3} {
      fail [format "keep-out %.2f um from the west edge and %.2f um off mid-height" $west $offset]
    } else {
      pass "keep-out 40 um from the west edge at mid-height"
    }
  } else {
    set south [microns [expr {[$keepout yMin] - [$die yMin]}]]
    set offset [microns [expr {([$keepout xMin] + [$keepout xMax]) / 2 - $middle_x}]]
    if {abs($south - 40) > 0.01 || abs($offset) > 0.3} {
      fail [format "keep-out %.2f um from the south edge and %.2f um off mid-width" $south $offset]
    } else {
      pass "keep-out 40 um from the south edge at mid-width"
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach name {M1 M2 M3 M4 M5} {
    if {$name ni $layers} {
      fail "no $name routing blockage over the keep-out"
    }
  }
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      incr inside
    }
  }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach segment [wire_segments $net] {
      lassign $segment level x0 y0 x1 y1
      if {$level <= 5 && $x0 < [$keepout xMax] && [$keepout xMin] < $x1 && $y0 < [$keepout yMax] && [$keepout yMin] < $y1} {
        incr crossing
      }
    }
  }
  if {$inside || $crossing} {
    fail "$inside cells and $crossing M1 to M5 signal wires in the keep-out"
  } else {
    pass "keep-out empty on M1 to M5"
  }
}

# Pin sides
proc side {bterm} {
  set box [$bterm getBBox]
  set die [[$bterm getBlock] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
if {$outline in {tall deep}} {
  set rules {
    quad_* west fill_* east drain_* east ring_* south
    clk north rst_n north scan_* north
  }
} else {
  set rules {
    quad_* south fill_* north drain_* north ring_out_* east ring_* west
    clk north rst_n north scan_* north
  }
}

# Return the routing direction of a pin's layer
proc pin_direction {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getDirection]
    }
  }
  return NONE
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found [side $bterm]
  if {$found ne $wanted} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "  $name on the $found edge, wanted $wanted"
    }
    continue
  }
  if {$outline eq "wide"} {
    set direction [pin_direction $bterm]
    if {($found in {south north}) != ($direction eq "VERTICAL")} {
      incr misplaced
      puts "  $name on the $found edge on a [string tolower $direction] layer"
    }
    if {[regexp {^quad_color\[(\d+)\]$} $name -> bit]} {
      set x [[$bterm getBBox] xMin]
      if {($bit < 256) != ($x < $middle_x)} {
        incr misplaced
        puts "  $name on the wrong half of the south edge"
      }
    } elseif {[string match quad_* $name] && $keepout ne ""} {
      set x [[$bterm getBBox] xMin]
      if {$x < [$keepout xMin] || $x > [$keepout xMax]} {
        incr misplaced
        puts "  $name not under the keep-out"
      }
    } elseif {[regexp {^ring_in_(.*)$} $name -> field]} {
      set partner [$block findBTerm ring_out_$field]
      if {$partner eq "NULL" || [[$partner getBBox] yMin] != [[$bterm getBBox] yMin]} {
        incr misplaced
        puts "  $name not at the height of ring_out_$field"
      }
    }
    continue
  }
  if {[regexp {^quad_color\[(\d+)\]$} $name -> bit]} {
    set y [[$bterm getBBox] yMin]
    if {($bit < 256) != ($y > $middle)} {
      incr misplaced
      puts "  $name on the wrong half of the west edge"
    }
  } elseif {[string match quad_* $name] && $keepout ne ""} {
    set y [[$bterm getBBox] yMin]
    if {$y < [$keepout yMin] || $y > [$keepout yMax]} {
      incr misplaced
      puts "  $name not beside the keep-out"
    }
  }
}
if {$misplaced} {
  fail "$misplaced pins off their edge"
} else {
  pass "every pin on its edge"
}

# Deep outline: pins on the layers of their edge's direction, and each color pin at the height of the source
# buffer write pin that its register feeds, so that the bus runs straight across the buffer
if {$outline eq "deep"} {
  set sources {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_source([01])_buffer\.} [$inst getName] -> number]} {
      dict set sources $number $inst
    }
  }
  set crossed 0
  set astray 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set found [side $bterm]
    set direction [pin_direction $bterm]
    if {$found ne "inside" && ($found in {south north}) != ($direction eq "VERTICAL")} {
      incr crossed
      if {$crossed <= 10} {
        puts "  $name on the $found edge on a [string tolower $direction] layer"
      }
    }
    if {![regexp {^quad_color\[(\d+)\]$} $name -> bit]} {
      continue
    }
    set number [expr {$bit / 256}]
    set write_pin NULL
    if {[dict exists $sources $number]} {
      set write_pin [[dict get $sources $number] findITerm "wd_in\[[expr {$bit % 256}]\]"]
    }
    if {$write_pin eq "NULL"} {
      incr astray
      if {$astray <= 10} {
        puts "  $name has no write pin wd_in\[[expr {$bit % 256}]\] in u_source${number}_buffer"
      }
      continue
    }
    set distance [microns [expr {abs([[$bterm getBBox] yCenter] - [[$write_pin getBBox] yCenter])}]]
    if {$distance > 1.0} {
      incr astray
      if {$astray <= 10} {
        puts [format "  %s %.2f um off the height of u_source%d_buffer wd_in\[%d\]" $name $distance $number [expr {$bit % 256}]]
      }
    }
  }
  if {$crossed} {
    fail "$crossed pins on a layer across their edge"
  } else {
    pass "every pin on a layer along its edge"
  }
  if {$astray || [dict size $sources] != 2} {
    fail "$astray color pins more than 1 um off the height of their write pin, [dict size $sources] source buffers"
  } else {
    pass "every color pin within 1 um of the height of its write pin"
  }
}

# SRAMs: allowed orientations, pins toward the lanes or the bank channel, read pins toward mid-height
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr sram_count
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "$name turned $orient"
    continue
  }
  set box [$inst getBBox]
  set read_pin [$inst findITerm "rd_out\[0\]"]
  if {$read_pin eq "NULL"} {
    set read_pin [$inst findITerm "rdata_out\[0\]"]
  }
  set pin_box [$read_pin getBBox]
  set pins_east [expr {[$pin_box xMin] > [$box xCenter]}]
  set reads_high [expr {[$pin_box yMin] > [$box yCenter]}]
  set above [expr {[$box yCenter] > $middle}]
  if {$outline eq "wide"} {
    # Banks face their pair's channel with read pins down, toward the lanes; source buffers face the keep-out
    # with read pins up
    if {[string match fakeram_256x128 [$master getName]]} {
      set facing 0
      foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] getName] ne "fakeram_256x128"} {
          continue
        }
        set other_box [$other getBBox]
        set gap [expr {$pins_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$gap > 0 && $gap <= 20 * $dbu} {
          set facing 1
        }
      }
      set wanted_high 0
    } elseif {[string match fakeram7_64x256 [$master getName]]} {
      set facing [expr {$pins_east == ([$box xCenter] < $middle_x)}]
      set wanted_high 1
    } else {
      set facing 1
      set wanted_high $reads_high
    }
    if {!$facing} {
      fail "$name ($orient) faces its pins away from its logic"
    } elseif {$reads_high != $wanted_high} {
      fail "$name ($orient) has its read pins away from the lanes"
    } else {
      pass "$name $orient"
    }
    continue
  }
  if {[string match fakeram_256x128 [$master getName]]} {
    set wanted_east [expr {[$box xCenter] < [$core xMax] - 40 * $dbu}]
  } else {
    set wanted_east 1
  }
  if {$pins_east != $wanted_east} {
    fail "$name ($orient) faces its pins away from its logic"
  } elseif {[$box dy] > [$pin_box dy] * 4 && $above == $reads_high && abs([$box yCenter] - $middle) > [$box dy] / 4} {
    fail "$name ($orient) has its read pins away from mid-height"
  } else {
    pass "$name $orient"
  }
}
if {$sram_count != 7} {
  fail "$sram_count SRAMs, not 7"
}

# Deep outline: the SRAM masters are those that the configuration's ROP_MACROS names, each of them used
if {$outline eq "deep"} {
  set wanted_masters [lsort [dict get $settings ROP_MACROS]]
  set used_masters {}
  set strangers {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    dict incr used_masters $master_name
    if {$master_name ni $wanted_masters} {
      lappend strangers "[$inst getName] ($master_name)"
    }
  }
  if {[llength $strangers] || [lsort [dict keys $used_masters]] ne $wanted_masters} {
    fail "SRAM masters [lsort [dict keys $used_masters]], configured $wanted_masters: [join $strangers {, }]"
  } else {
    pass "SRAM masters [join [lmap {name count} $used_masters {string cat "$count $name"}] {, }]"
  }
}

# Scan chains: walk each from scan_in[n] to scan_out[n] through buffers and inverters
proc next_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Spare flops (spare_*) stay off the chains and are counted by the spare check
set flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is no scan flop"
  }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [next_loads [$bterm getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain reaches [llength $loads] next stages after $length flops ([join [lmap load $loads {$load getName}] {, }])"
      break
    }
    set load [lindex $loads 0]
    if {[$load getTypeName] eq "dbBTerm"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$load getName]"
      }
      break
    }
    set source [clock_source [[$load findITerm CLK] getNet]]
    if {$source ne $clock} {
      fail "chain $chain holds [$load getName], clocked by '$source'"
    }
    incr length
    set last $load
    set loads [next_loads [[$load findITerm QN] getNet]]
  }
  if {$last ne "" && [string match *_sync.first_stage* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "Chain $chain on $clock: $length flops"
  incr chained $length
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on a chain"
} else {
  pass "all $flops scan flops on 8 chains"
}

# Scan enable reaches every scan flop and clock gate through a buffer tree
set port_net [[$block findBTerm scan_en] getNet]
set widest 0
set reached 0
set nets [list $port_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set root_loads [llength [$port_net getITerms]]
if {$reached != $flops + $gates || $root_loads > 4} {
  fail "scan_en reaches $reached of [expr {$flops + $gates}] pins, and the port drives $root_loads"
} else {
  pass "scan_en reaches $reached pins through a tree, the port drives $root_loads, the widest net $widest"
}

# Layers: signals on M2 to M7, M8 and M9 for the grid alone
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7" || [dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
  fail "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set grid_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
    continue
  }
  foreach segment [wire_segments $net] {
    if {[lindex $segment 0] > 7} {
      fail "[$net getName] routed above M7"
      break
    }
  }
}
foreach name {M8 M9} {
  if {![dict exists $grid_layers $name]} {
    fail "no $name in the power grid"
  }
}
pass "grid layers [lsort [dict keys $grid_layers]]"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
