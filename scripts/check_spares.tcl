# Spare cell check

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok: $message"
}
proc finish {} {
  if {$::failures} {
    puts "Spare check: FAIL ($::failures failed)"
    exit 1
  }
  puts "Spare check: PASS"
  exit 0
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the planned group from the spare script's mix and tie cells
set mix_file [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_cells.tcl]
set mix_text ""
set ties ""
if {[catch {
  set handle [open $mix_file]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines "set ::spare_mix \{"]
  set end [lsearch -exact -start $start $lines "\}"]
  if {$start >= 0 && $end > $start} {
    set mix_text [join [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] \n]
  }
  regexp -line {^set tie_masters \{(.*)\}$} [join $lines \n] -> ties
} message]} {
  fail "cannot read $mix_file: $message"
  finish
}
set planned {}
foreach entry $mix_text {
  lassign $entry master_name short count high
  dict set planned $master_name $count
}
if {![dict size $planned] || [llength $ties] != 4} {
  fail "no spare mix or tie cells in $mix_file"
  finish
}
foreach {short master_name} $ties {
  dict set planned $master_name 1
}
puts "Planned group: [join [lmap {name count} $planned {string cat "$count $name"}] {, }]"

# Read the database
if {![info exists ::env(PLACED_DB)] || ![file exists $::env(PLACED_DB)]} {
  fail "no database in PLACED_DB"
  finish
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {[info exists ::env(SPARE_PITCH)] ? double($::env(SPARE_PITCH)) : 15.0}]
set limit [expr {round(2 * $pitch * $dbu)}]

# Read the ECO's gate map, if given: the spare gates that it uses, with the net of each pin
set used {}
set used_groups {}
set reused {}
if {[info exists ::env(SPARE_MAP)]} {
  if {[catch {open $::env(SPARE_MAP)} handle]} {
    fail "cannot read the gate map $::env(SPARE_MAP)"
    finish
  }
  foreach line [split [read $handle] \n] {
    set words [split $line " "]
    switch [lindex $words 0] {
      channel {}
      gate {
        set pins {}
        foreach connection [lrange $words 3 end] {
          lassign [split $connection =] pin net
          dict set pins $pin $net
        }
        dict set used [lindex $words 1] $pins
        if {[regexp {^spare_(g\d+)_} [lindex $words 1] -> group]} {
          lappend used_groups $group
        }
      }
      reuse {
        set pins {}
        foreach connection [lrange $words 3 end] {
          lassign [split $connection =] pin net
          dict set pins $pin $net
        }
        dict set reused [lindex $words 1] [list [lindex $words 2] $pins]
      }
      "" - "#" - repin - redrive {}
      default {
        if {[string index $line 0] ne "#"} {
          fail "cannot read gate map line: $line"
          finish
        }
      }
    }
  }
  close $handle
  if {![dict size $used]} {
    fail "no gates in the gate map $::env(SPARE_MAP)"
    finish
  }
  puts "Gate map: [dict size $used] spare gates in [llength [lsort -unique $used_groups]] groups,\
    [dict size $reused] cells reused in place"
}

# Return the leakage level of each spare input from the spare mix: high for the listed pins, low for the rest
set levels {}
foreach entry $mix_text {
  lassign $entry master_name short count high
  dict set levels $master_name $high
}

# Sort the instances into spares by group, registers, macros and fixed cells
set groups {}
set registers {}
set macros {}
set fixed {}
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_g(\d+)_\w+$} $name -> number]} {
      fail "$name does not name its group"
      continue
    }
    dict lappend groups $number $inst
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$inst isFixed]} {
    lappend fixed $inst
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
    lappend registers $inst
  }
  if {[$master getType] eq "CORE"} {
    incr placed
  }
}
if {![dict size $groups]} {
  fail "no spare cells (spare_*) in $::env(PLACED_DB)"
  finish
}
if {![llength $registers]} {
  fail "no functional registers"
  finish
}
if {![llength $macros]} {
  fail "no macros"
  finish
}

# Return the signal pins of an instance in one direction
proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Check that each group holds the planned cells
set totals {}
set wrong 0
dict for {number insts} $groups {
  set found {}
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
    dict incr totals [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $planned]} {
    incr wrong
    if {$wrong <= 5} {
      puts "  group $number holds $found"
    }
  }
}
set spares 0
dict for {master_name count} $totals {
  puts [format "  %-22s %5d" $master_name $count]
  if {![string match TIE* $master_name]} {
    incr spares $count
  }
}
if {$wrong} {
  fail "$wrong of [dict size $groups] groups differ from the planned mix"
} else {
  pass "[dict size $groups] groups of the planned mix"
}
set share [expr {100.0 * $spares / $placed}]
if {$share < 0.5 || $share > 2.0} {
  fail [format "%d spare cells, %.2f%% of %d placed cells, not about 1%%" $spares $share $placed]
} else {
  pass [format "%d spare cells, %.2f%% of %d placed cells" $spares $share $placed]
}

# Check that every spare input sits on a net driven by one spare tie cell and loaded by spare inputs alone
set open_inputs 0
set bad_nets {}
set driven_outputs 0
set inputs 0
set wrong_ties 0
dict for {number insts} $groups {
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail "[$inst getName] drives no net"
        }
      }
      continue
    }
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    foreach iterm [signal_iterms $inst INPUT] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      set level [expr {$pin in [dict get $levels $master_name] ? "hi" : "lo"}]
      if {$net ne "NULL" && [$net getName] ne [format "spare_g%03d_%s" [scan $number %d] $level]} {
        incr wrong_ties
        if {$wrong_ties <= 5} {
          puts "  [$inst getName]/$pin on [$net getName], not its group's tie $level net"
        }
      }
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
      if {[$iterm getNet] ne "NULL"} {
        incr driven_outputs
        if {$driven_outputs <= 5} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
        }
      }
    }
    foreach iterm [signal_iterms $inst INPUT] {
      incr inputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr open_inputs
        if {$open_inputs <= 5} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
        continue
      }
      dict set bad_nets [$net getName] 0
    }
  }
}
foreach name [dict keys $bad_nets] {
  set net [$block findNet $name]
  set drivers {}
  set strangers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "OUTPUT"} {
      lappend drivers $inst
    } elseif {![string match spare_* [$inst getName]] || $direction ne "INPUT"} {
      lappend strangers [$inst getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend strangers "port [[lindex [$net getBTerms] 0] getName]"
  }
  if {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)} [[[lindex $drivers 0] getMaster] getName]] \
      && [string match spare_* [[lindex $drivers 0] getName]] && ![llength $strangers]} {
    dict unset bad_nets $name
  } else {
    set driver_names [join [lmap inst $drivers {$inst getName}] {, }]
    puts "  net $name: [llength $drivers] drivers ($driver_names), other loads: [join [lrange $strangers 0 3] {, }]"
  }
}
if {$open_inputs || [dict size $bad_nets]} {
  fail "$open_inputs of $inputs spare inputs open, [dict size $bad_nets] input nets not tied by a spare tie cell alone"
} else {
  pass "all $inputs spare inputs on spare tie nets"
}
if {$wrong_ties} {
  fail "$wrong_ties unused spare inputs not on their group's tie net at their leakage level"
} else {
  pass "every unused spare input on its group's tie net at its leakage level"
}
if {$driven_outputs} {
  fail "$driven_outputs unused spare outputs connected"
} else {
  pass "every unused spare output open"
}

# Check each used spare against the gate map: every pin on the net that it names, a constant on its own group's
# tie net, whose tie cell gives the stated level
if {[dict size $used]} {
  set mismatched 0
  set used_count 0
  dict for {name pins} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_(g\d+)_} $name -> group]} {
      incr mismatched
      puts "  no spare $name"
      continue
    }
    incr used_count
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "open" : [$net getName]}]
      if {![dict exists $pins $pin] || $actual ne [dict get $pins $pin]} {
        incr mismatched
        puts "  $name/$pin on $actual, the map names [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "nothing"}]"
        continue
      }
      if {[regexp {^spare_(g\d+)_(lo|hi)$} $actual -> tie_group level]} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
        set want [expr {$level eq "lo" ? "TIELO*" : "TIEHI*"}]
        if {$tie_group ne $group || ![string match $want $driver]} {
          incr mismatched
          puts "  $name/$pin on $actual, driven by $driver, not its group's tie $level net"
        }
      }
    }
  }
  if {$mismatched} {
    fail "$mismatched used spare pins differ from the gate map"
  } else {
    pass "$used_count used spares wired as the gate map names, constants on their own group's tie nets"
  }
}

# Check each cell that the map reuses in place: its master, every input on the net that the map names and its
# output on its new net
if {[dict size $reused]} {
  set mismatched 0
  dict for {name entry} $reused {
    lassign $entry master_name pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match spare_* $name] || [[$inst getMaster] getName] ne $master_name} {
      incr mismatched
      puts "  no cell $name of $master_name to reuse"
      continue
    }
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "open" : [$net getName]}]
      if {![dict exists $pins $pin] || $actual ne [dict get $pins $pin]} {
        incr mismatched
        puts "  $name/$pin on $actual, the map names [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "nothing"}]"
      }
    }
  }
  if {$mismatched} {
    fail "$mismatched reused cell pins differ from the gate map"
  } else {
    pass "[dict size $reused] reused cells wired as the gate map names"
  }
}

# Check dont_touch on the gates, tie cells and tie nets, and count the flops that have it after the clock tree
set loose {}
set flops 0
set kept_flops 0
dict for {number insts} $groups {
  foreach inst $insts {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      incr kept_flops [$inst isDoNotTouch]
    } elseif {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
    lappend loose [$net getName]
  }
}
if {[dict size $used]} {
  puts "note: dont_touch not checked: the ECO database is read from DEF, which does not carry it"
} elseif {[llength $loose]} {
  fail "[llength $loose] spare cells or tie nets without dont_touch, first [lindex $loose 0]"
} else {
  pass "spare logic, tie cells and tie nets dont_touch"
}
puts "Spare flops with dont_touch: $kept_flops of $flops"

# Check that each spare is FIRM on a row site, clear of macros, blockages, fixed cells and the other spares
set row_index {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set obstacles {}
foreach inst [concat $macros $fixed] {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "placement blockage"]
}
set misplaced 0
set by_row {}
set nearest_macro 1e30
dict for {number insts} $groups {
  foreach inst $insts {
    set box [$inst getBBox]
    set fault ""
    if {[$inst getPlacementStatus] ne "FIRM"} {
      set fault "[$inst getPlacementStatus], not FIRM"
    } else {
      set fault "on no row site"
      if {[dict exists $row_index [$box yMin]]} {
        foreach row [dict get $row_index [$box yMin]] {
          lassign $row x0 x1 site orient
          set on_site [expr {([$box xMin] - $x0) % $site == 0 && [$inst getOrient] eq $orient}]
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && $on_site} {
            set fault ""
          }
        }
      }
    }
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1 what
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set fault "over $what"
      }
    }
    foreach inst_macro $macros {
      set m [$inst_macro getBBox]
      set dx [expr {max(0, [$m xMin] - [$box xMax], [$box xMin] - [$m xMax])}]
      set dy [expr {max(0, [$m yMin] - [$box yMax], [$box yMin] - [$m yMax])}]
      set nearest_macro [expr {min($nearest_macro, max($dx, $dy))}]
    }
    if {$fault ne ""} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "  [$inst getName] $fault"
      }
    }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set overlaps 0
dict for {y cells} $by_row {
  set last_x1 -1
  foreach cell [lsort -integer -index 0 $cells] {
    if {[lindex $cell 0] < $last_x1} {
      incr overlaps
    }
    set last_x1 [expr {max($last_x1, [lindex $cell 1])}]
  }
}
if {$misplaced || $overlaps} {
  fail "$misplaced spare cells misplaced, $overlaps overlapping each other"
} else {
  pass [format "every spare FIRM on a row site, clear of fixed cells and blockages, at least %.2f um from a macro" \
    [microns $nearest_macro]]
}

# Measure the Manhattan distance from every functional register to the centre of the nearest group
set reach_limit 20.0
set centers {}
set buckets {}
set bucket [expr {round($reach_limit * $dbu)}]
dict for {number insts} $groups {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[format "g%03d" [scan $number %d]] in $used_groups} {
    continue
  }
  dict set centers $number [list $x $y]
  dict lappend buckets "[expr {int($x) / $bucket}] [expr {int($y) / $bucket}]" [list $x $y]
}
set worst 0
set worst_register ""
set total 0.0
set over 0
foreach inst $registers {
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set column [expr {$x / $bucket}]
  set line [expr {$y / $bucket}]
  set best 1e30
  for {set radius 1} {$best == 1e30 || $radius <= 2} {incr radius} {
    for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
      for {set j [expr {$line - $radius}]} {$j <= $line + $radius} {incr j} {
        if {[dict exists $buckets "$i $j"]} {
          foreach center [dict get $buckets "$i $j"] {
            set best [expr {min($best, abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y))}]
          }
        }
      }
    }
    if {$radius > 50} {
      break
    }
  }
  set total [expr {$total + $best}]
  if {$best > $reach_limit * $dbu} {
    incr over
  }
  if {$best > $worst} {
    set worst $best
    set worst_register [format "%s at (%.2f, %.2f)" [$inst getName] [microns $x] [microns $y]]
  }
}
set message [format "nearest group at most %.2f um from a register (%s), %.2f um on average over %d registers" \
  [microns $worst] $worst_register [microns [expr {$total / [llength $registers]}]] [llength $registers]]
if {[dict size $used]} {
  set spare_gates 0
  dict for {number insts} $groups {
    foreach inst $insts {
      if {![regexp {^(TIE|SDF)} [[$inst getMaster] getName]]} {
        incr spare_gates
      }
    }
  }
  puts [format "Spares used: %d of %d spare gates, in %d groups; %d groups whole" [dict size $used] $spare_gates \
    [llength [lsort -unique $used_groups]] [dict size $centers]]
  puts "note: spacing of the whole groups left, reported and not judged: $over registers farther than $reach_limit um, $message"
} elseif {$over} {
  fail "$over registers farther than $reach_limit um from a group, $message"
} else {
  pass $message
}

# Return whether a macro other than those given overlaps a box
proc macros_between {macros box except} {
  lassign $box x0 y0 x1 y1
  foreach inst $macros {
    set b [$inst getBBox]
    if {$inst ni $except && [$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Return whether a row reaches into a box
proc holds_rows {box} {
  lassign $box x0 y0 x1 y1
  foreach row [[ord::get_db_block] getRows] {
    set b [$row getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Return the groups whose centre lies in a box
proc groups_in {x0 y0 x1 y1} {
  set found 0
  dict for {number center} $::centers {
    lassign $center x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr found
    }
  }
  return $found
}

# Count the groups in each gap under two pitches between facing macros that holds rows
set channels 0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    if {$gap_x > 0 && $gap_x < $limit && $overlap_y >= min([$a dy], [$b dy]) / 2} {
      set box [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$gap_y > 0 && $gap_y < $limit && $overlap_x >= min([$a dx], [$b dx]) / 2} {
      set box [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }
    if {![holds_rows $box] || [macros_between $macros $box [list $first $second]]} {
      continue
    }
    incr channels
    lassign $box x0 y0 x1 y1
    set found [groups_in {*}$box]
    set message [format "channel %s | %s, %.2f x %.2f um, groups: %d" [$first getName] [$second getName] \
      [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $found]
    if {$found} {
      pass $message
    } else {
      fail $message
    }
  }
}
if {!$channels} {
  fail "no channel between macros found"
}

# Count the groups in each pin strip: along a core edge with pins, the band out to the nearest macro facing it
# across free rows, where that band is under two pitches wide
set core [$block getCoreArea]
set die [$block getDieArea]
set strips 0
foreach side {west east south north} {
  set depth $limit
  set names {}
  foreach inst $macros {
    set b [$inst getBBox]
    switch $side {
      west {set band [list [$core xMin] [$b yMin] [$b xMin] [$b yMax]]}
      east {set band [list [$b xMax] [$b yMin] [$core xMax] [$b yMax]]}
      south {set band [list [$b xMin] [$core yMin] [$b xMax] [$b yMin]]}
      north {set band [list [$b xMin] [$b yMax] [$b xMax] [$core yMax]]}
    }
    lassign $band x0 y0 x1 y1
    set width [expr {$side in {west east} ? $x1 - $x0 : $y1 - $y0}]
    if {$width > 0 && $width < $limit && [holds_rows $band] && ![macros_between $macros $band [list $inst]]} {
      set depth [expr {min($depth, $width)}]
      lappend names [$inst getName]
    }
  }
  set pins 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    switch $side {
      west {incr pins [expr {[$pin xMin] <= [$die xMin]}]}
      east {incr pins [expr {[$pin xMax] >= [$die xMax]}]}
      south {incr pins [expr {[$pin yMin] <= [$die yMin]}]}
      north {incr pins [expr {[$pin yMax] >= [$die yMax]}]}
    }
  }
  if {![llength $names] || !$pins} {
    continue
  }
  switch $side {
    west {set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]]}
    east {set box [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]}
    south {set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]}
    north {set box [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]]}
  }
  incr strips
  lassign $box x0 y0 x1 y1
  set found [groups_in {*}$box]
  set message [format "pin strip along the %s edge, %.2f x %.2f um, %d pins, beyond %s, groups: %d" $side \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $pins [join $names {, }] $found]
  if {$found} {
    pass $message
  } else {
    fail $message
  }
}
if {!$strips} {
  fail "no pin strip between macros and the die edge found"
}

finish
