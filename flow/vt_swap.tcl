# Threshold-voltage swap for leakage

set start [clock milliseconds]

# Return a cell's worst setup slack over its pins, 1e30 where none is timed
# A pin's slack_max is the worse of the two corners, which for setup is the slow one.
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Return the setup endpoints at the slow corner under a slack, worst first, each with its worst path
proc ends_under {limit} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {[get_property $path slack] < $limit && ![dict exists $ends $name]} {
      dict set ends $name $path
    }
  }
  return $ends
}

# Return the count of standard cells of each Vt
proc vt_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Return the leakage of the standard cells at the slow corner in watts: the design's less its macros and pads
# design_power gives internal, switching, leakage and total power of the design, then of the groups Sequential,
# Combinational, Clock, Macro and Pad.
proc cell_leakage {} {
  set power [sta::design_power [get_scenes slow]]
  return [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
}

# Note the timing, leakage and Vt mix before the swap
set wns_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]
set leakage_before [cell_leakage]
set counts_before [vt_counts]
puts [format "vt_swap: before, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), cell leakage %.1f uW" \
  $wns_before $hold_before [expr {$leakage_before * 1e6}]]

# Find the clock network: the drivers of the nets that reach register and macro clock pins through the tree
# (tree buffers and inverters, clock gates, SRAM clock buffers) and the drivers of nets typed CLOCK
set clock_cells [dict create]
foreach pin [get_fanin -to [get_nets -of_objects [all_registers -clock_pins]]] {
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}

# Pick the candidates: SLVT and LVT logic cells (not tap or tie cells, whose masters are of other types) off the
# clock network, not clock gates or dont_touch, with an RVT twin; a twin under dont_use is taken only where the
# cell's own master is under it too, as the scan flops are
set candidates {}
set vt [dict create]
set start_ref [dict create]
set skipped [dict create physical 0 clock 0 dont_touch 0 twin 0]
foreach cell [get_cells -filter {ref_name =~ *_ASAP7_75t_SL || ref_name =~ *_ASAP7_75t_L}] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    dict incr skipped physical
    continue
  }
  set lib_cell [lindex [get_lib_cells [$master getName]] 0]
  if {[dict exists $clock_cells [$inst getName]] || [get_property $lib_cell is_clock_gate]} {
    dict incr skipped clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base cell_vt
  set twin [lindex [get_lib_cells -quiet ${base}R] 0]
  if {$twin eq "" || ([get_property $twin dont_use] && ![get_property $lib_cell dont_use])} {
    dict incr skipped twin
    continue
  }
  lappend candidates $cell
  dict set vt $cell $cell_vt
  dict set start_ref $cell [$master getName]
}
puts "vt_swap: [llength $candidates] candidates; left out [dict get $skipped clock] on the clock network,\
  [dict get $skipped dont_touch] dont_touch, [dict get $skipped physical] tap, tie and other non-logic cells,\
  [dict get $skipped twin] without a usable twin"

# Set the slack floor that every path through a swapped cell keeps at the slow corner
# 25 ps sits above the 24.7 ps worst setup slack of the previous release's routed layout.
set floor 25.0
if {[info exists ::env(VT_SWAP_FLOOR)]} {
  set floor $::env(VT_SWAP_FLOOR)
}
set ends_start [ends_under $floor]
puts "vt_swap: floor $floor ps, [dict size $ends_start] endpoints under it before the swap"

# Swap in passes of falling threshold: each pass moves one Vt up the cells whose paths all keep its threshold,
# then takes back its own cells on paths under the floor, and a cell taken back stays where it is from then on.
# A stage taken back is counted to regain a quarter of its delay. A step from SLVT saves about seven times the
# leakage of a step from LVT (SLVT, LVT and RVT cells here leak 49, 7.2 and 1.3 nW on average at SS), so the
# take-back weighs a stage's delay by its saving. After full_rounds rounds, a path's swapped cells all go back.
set next_vt [dict create SL L L R]
set frozen [dict create]
set recovery 0.25
set saving [dict create SL 7.0 L 1.0]
set full_rounds 12
quiet_barred_swaps 1
foreach margin {300 200 140 100 70 50 35 25 15 8 0} {
  set threshold [expr {$floor + $margin}]
  set pass_start [clock milliseconds]
  set ends_before [ends_under $floor]

  # Swap this pass's cells, in groups of one target cell
  set previous [dict create]
  set groups [dict create]
  foreach cell $candidates {
    if {[dict get $vt $cell] eq "R" || [dict exists $frozen $cell] || [cell_slack $cell] < $threshold} {
      continue
    }
    set ref [get_property $cell ref_name]
    dict set previous $cell $ref
    regsub {(SL|L)$} $ref [dict get $next_vt [dict get $vt $cell]] target
    dict lappend groups $target $cell
  }
  dict for {target cells} $groups {
    replace_cell $cells $target
  }
  dict for {cell ref} $previous {
    dict set vt $cell [dict get $next_vt [dict get $vt $cell]]
  }
  set swapped [dict size $previous]

  # Take back this pass's cells in rounds, until no endpoint that met the floor before the pass is under it and
  # no cell of the pass lies on a path under the floor
  set round 0
  while {[dict size $previous]} {
    incr round
    set back [dict create]
    set broken 0
    dict for {name path} [ends_under $floor] {
      if {[dict exists $ends_before $name]} {
        continue
      }
      incr broken

      # List the pass's cells on the endpoint's worst path with their stage delays, and count those already
      # going back against the shortfall
      set need [expr {$round > $full_rounds ? 1e30 : $floor + 0.5 - [get_property $path slack]}]
      set stages {}
      set last ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$last ne "" && [get_property $pin direction] eq "output" && [dict exists $previous $cell]} {
          set delay [expr {$arrival - $last}]
          if {[dict exists $back $cell]} {
            set need [expr {$need - $recovery * $delay}]
          } else {
            regexp {_(SL|L)$} [dict get $previous $cell] -> from
            lappend stages [list $cell $delay [expr {$delay / [dict get $saving $from]}]]
          }
        }
        set last $arrival
      }

      # Take back the stages of most delay for their saving until they make up the shortfall
      foreach stage [lsort -real -decreasing -index 2 $stages] {
        if {$need <= 0} {
          break
        }
        dict set back [lindex $stage 0] 1
        set need [expr {$need - $recovery * [lindex $stage 1]}]
      }

      # Take back the swapped neighbours of the path where none is on it: the drivers of its cells' side inputs,
      # whose slower edges slow the cells' output slews, and the other loads of its cells' nets, the endpoint's
      # clock net among them; failing these, the swapped cells of the endpoint's fan-in
      if {![llength $stages] && $need > 0} {
        set cells [get_cells -quiet -of_objects [lmap point [get_property $path points] {get_property $point pin}]]
        set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells]]
        set found 0
        foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets]] {
          if {[dict exists $previous $cell]} {
            dict set back $cell 1
            incr found
          }
        }
        if {!$found} {
          foreach cell [get_fanin -to [get_property $path endpoint] -only_cells] {
            if {[dict exists $previous $cell]} {
              dict set back $cell 1
            }
          }
        }
      }
    }

    # Take back, once no endpoint is newly under the floor, the pass's cells left on paths under it, which end
    # at endpoints that were under it before
    if {!$broken} {
      dict for {cell ref} $previous {
        if {[cell_slack $cell] < $floor} {
          dict set back $cell 1
        }
      }
    }

    # Take back the whole pass where nothing else is found for an endpoint newly under the floor
    if {![dict size $back]} {
      if {!$broken} {
        break
      }
      set back $previous
    }
    puts "vt_swap:   take-back $round: $broken endpoints newly under the floor, [dict size $back] cells back"
    dict for {cell flag} $back {
      set ref [dict get $previous $cell]
      replace_cell $cell $ref
      regexp {_(SL|L)$} $ref -> cell_vt
      dict set vt $cell $cell_vt
      dict set frozen $cell 1
      dict unset previous $cell
    }
  }
  puts [format "vt_swap: pass at %.0f ps, %d swapped, %d kept, setup WNS %.1f ps (slow), %.1f s" $threshold \
    $swapped [dict size $previous] [worst_slack -max -scene slow] [expr {([clock milliseconds] - $pass_start) / 1e3}]]
}

# Take back to their first Vt the swapped cells that later passes left on paths under the floor
set late 1
while {$late} {
  set late 0
  dict for {cell ref} $start_ref {
    if {[get_property $cell ref_name] ne $ref && [cell_slack $cell] < $floor} {
      replace_cell $cell $ref
      regexp {_(SL|L)$} $ref -> cell_vt
      dict set vt $cell $cell_vt
      incr late
    }
  }
  puts "vt_swap: $late swapped cells on paths under the floor taken back to their first Vt"
}
quiet_barred_swaps 0

# Count the swaps by Vt pair
set swaps [dict create SL->L 0 SL->R 0 L->R 0]
dict for {cell ref} $start_ref {
  regexp {_(SL|L)$} $ref -> from
  if {[dict get $vt $cell] ne $from} {
    dict incr swaps "$from->[dict get $vt $cell]"
  }
}

# Report the swaps, Vt mix, timing, leakage and run time
set wns_after [worst_slack -max -scene slow]
set hold_after [worst_slack -min -scene fast]
set leakage_after [cell_leakage]
set counts_after [vt_counts]
puts "vt_swap: summary"
puts [format "vt_swap:   swapped SLVT to LVT %d, SLVT to RVT %d, LVT to RVT %d" [dict get $swaps SL->L] \
  [dict get $swaps SL->R] [dict get $swaps L->R]]
foreach {cell_vt name} {SL SLVT L LVT R RVT} {
  puts [format "vt_swap:   %-4s cells %6d before %6d after" $name [dict get $counts_before $cell_vt] \
    [dict get $counts_after $cell_vt]]
}
puts [format "vt_swap:   setup WNS (slow) %.1f ps before, %.1f ps after" $wns_before $wns_after]
puts [format "vt_swap:   hold WNS (fast) %.1f ps before, %.1f ps after" $hold_before $hold_after]
puts [format "vt_swap:   cell leakage (slow) %.2f uW before, %.2f uW after (%+.1f%%)" [expr {$leakage_before * 1e6}] \
  [expr {$leakage_after * 1e6}] [expr {100.0 * ($leakage_after - $leakage_before) / $leakage_before}]]
puts [format "vt_swap:   run time %.1f s" [expr {([clock milliseconds] - $start) / 1e3}]]

# Fail the run if an endpoint that met the floor before the script is under it now
set broken {}
dict for {name path} [ends_under $floor] {
  if {![dict exists $ends_start $name]} {
    lappend broken [format "%s %.1f ps" $name [get_property $path slack]]
  }
}
if {[llength $broken]} {
  puts "vt_swap: under the floor now: [join [lrange $broken 0 9] {; }]"
  utl::error FLW 930 "Vt swap left [llength $broken] endpoints that met the $floor ps floor under it"
}
