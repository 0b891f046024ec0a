# Scan chains in clock order

set block [ord::get_db_block]

# Read the chains and synchronizer pairs stitched after global placement
set chains {}
set listing [open $::env(RESULTS_DIR)/scan_chains_placed.txt]
foreach line [split [read $listing] \n] {
  if {[llength $line] == 2} {
    dict lappend chains [lindex $line 0] [$block findInst [lindex $line 1]]
  }
}
close $listing
set ::follower {}
set pairs [open $::env(RESULTS_DIR)/scan_pairs.txt]
foreach line [split [read $pairs] \n] {
  if {[llength $line] == 2} {
    dict set ::follower [$block findInst [lindex $line 0]] [$block findInst [lindex $line 1]]
  }
}
close $pairs
set ::seconds [dict values $::follower]

# Return the place of an instance in um
proc place {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Order the flops of one leaf net by nearest neighbour, from the last place
proc order_near {flops} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach inst $flops {
      lassign [place $inst] x y
      set distance [expr {abs($x - $::last_x) + abs($y - $::last_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend ordered [lindex $flops $best]
    lassign [place [lindex $flops $best]] ::last_x ::last_y
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# Take the branch nearest to the last place out of a list
proc take_nearest {name} {
  upvar 1 $name branches
  set best 0
  set best_distance 1e30
  set index 0
  foreach branch $branches {
    lassign $branch net x y
    set distance [expr {abs($x - $::last_x) + abs($y - $::last_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set branch [lindex $branches $best]
  set branches [lreplace $branches $best $best]
  return $branch
}

# Return the scan units below a clock net in tree order
# Neighbours on a chain then share their leaf or a near branch, so little of their clock paths differs.
proc tree_order {net} {
  set branches {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$inst ni $::seconds} {
        lappend flops $inst
      }
    } elseif {[string match ICG* $master]} {
      lappend branches [list [[$inst findITerm GCLK] getNet] {*}[place $inst]]
    } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
      lappend branches [list [[$inst findITerm Y] getNet] {*}[place $inst]]
    }
  }
  if {[llength $flops]} {
    set x 0.0
    set y 0.0
    foreach inst $flops {
      lassign [place $inst] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    lappend branches [list leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set units {}
  while {[llength $branches]} {
    set branch [take_nearest branches]
    if {[lindex $branch 0] eq "leaf"} {
      foreach inst [order_near $flops] {
        set unit [list $inst]
        if {[dict exists $::follower $inst]} {
          lappend unit [dict get $::follower $inst]
        }
        lappend units $unit
      }
    } else {
      lappend units {*}[tree_order [lindex $branch 0]]
    }
  }
  return $units
}

# Cut the core domain's tree order into seven chains of equal length, and give the ring domain the eighth
set clk_chains 7
set ::last_x 0.0
set ::last_y 1e6
set core_units [tree_order [[$block findBTerm clk] getNet]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength $unit]
}
set orders {}
set taken 0
set number 0
foreach unit $core_units {
  if {$taken >= ($number + 1) * $core_flops / $clk_chains} {
    incr number
  }
  dict lappend orders $number {*}$unit
  incr taken [llength $unit]
}
set ring_order {}
foreach unit [tree_order [[$block findBTerm ring_clk] getNet]] {
  lappend ring_order {*}$unit
}
dict set orders $clk_chains $ring_order
set ordered 0
dict for {number order} $orders {
  incr ordered [llength $order]
}
set stitched 0
dict for {number flops} $chains {
  incr stitched [llength $flops]
}
if {$ordered != $stitched} {
  utl::error FLW 907 "The clock trees reach $ordered scan flops, the chains hold $stitched"
}

# Return the net on an output pin, making one if it is open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove buffers and inverters left with no load, up the string
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
    incr ::removed_buffers
  }
}

# Find the nets at both ends of each old chain
set ends {}
dict for {number flops} $chains {
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  set port_out [$block findBTerm "scan_out\[$number\]"]
  set out_load ""
  foreach iterm [[$port_out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set out_load [[$iterm getInst] findITerm A]
    }
  }
  dict set ends $number [list $in_net $port_out $out_load]
}

# Take every scan input off its net
set old_nets {}
dict for {number flops} $chains {
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
    }
    $si disconnect
  }
}

# Stitch the new orders
set links 0
set wire 0.0
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {number order} $orders {
  lassign [dict get $ends $number] net port_out out_load
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    puts $listing "$number [$inst getName]"
    if {$previous ne ""} {
      lassign [place $previous] px py
      lassign [place $inst] ix iy
      set wire [expr {$wire + abs($px - $ix) + abs($py - $iy)}]
      incr links
    }
    set previous $inst
    set net [output_net $block [$inst findITerm QN]]
  }

  # Move the output port, or its buffer, to the new last flop
  if {$out_load ne ""} {
    lappend old_nets [[$out_load getNet] getName]
    $out_load disconnect
    $out_load connect $net
  } else {
    lappend old_nets [[$port_out getNet] getName]
    $port_out disconnect
    $port_out connect $net
  }
  puts "Scan chain $number: [llength $order] flops"
}
close $listing

# Remove what the old links left unloaded
set ::removed_buffers 0
foreach name [lsort -unique $old_nets] {
  set old [$block findNet $name]
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
}
puts [format "Scan links: %d, %.0f um of Manhattan length, %d unloaded buffers removed" $links $wire $::removed_buffers]
