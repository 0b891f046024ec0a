# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7

# Return the driving instance terminal or port of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the flops in the logic cone behind a data net, up to depth cells deep
proc flops_behind {net depth} {
  set found {}
  set driver [net_driver $net]
  if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[flops_behind [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# Return the flops that a net reaches through up to depth cells
proc flops_ahead {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_ahead [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set domain $inst [clock_source [[$inst findITerm CLK] getNet]]
    lappend flops $inst
  } elseif {[regexp {^DFF} $master]} {
    utl::error FLW 903 "[$inst getName] ($master) has no scan twin"
  }
}

# Chain each synchronizer's first stage straight into the stage after it, so that no chain ends on a first stage
# A flop that reads the other clock and feeds one flop of its own, through one gate at most, is taken as a first
# stage. A few held-data flops fit that too, and chaining them in pairs does no harm.
set follower {}
set seconds {}
foreach inst $flops {
  set foreign 0
  foreach source [flops_behind [[$inst findITerm D] getNet] 3] {
    if {[dict get $domain $source] ne [dict get $domain $inst]} {
      set foreign 1
    }
  }
  set qn [[$inst findITerm QN] getNet]
  if {!$foreign || $qn eq "NULL"} {
    continue
  }
  set next [flops_ahead $qn 1]
  if {[llength $next] != 1 || [lindex $next 0] eq $inst || [lindex $next 0] in $seconds} {
    continue
  }
  dict set follower $inst [lindex $next 0]
  lappend seconds [lindex $next 0]
  puts "Chained in pair: [$inst getName] -> [[lindex $next 0] getName]"
}

# Keep the pairs for the stitch after the clock tree
set pairs [open $::env(RESULTS_DIR)/scan_pairs.txt w]
dict for {first second} $follower {
  puts $pairs "[$first getName] [$second getName]"
}
close $pairs

# Group the units of each domain with their places
set units {clk {} ring_clk {}}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set source [dict get $domain $inst]
  if {$source ni {clk ring_clk}} {
    utl::error FLW 905 "[$inst getName] is clocked from '$source'"
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  set box [$inst getBBox]
  dict lappend units $source [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $members]
}

# Order a band of units down its left half and back up its right half, in rows of 2 um
proc order_band {band} {
  set band [lsort -real -index 0 $band]
  set half [expr {[llength $band] / 2}]
  set ordered {}
  foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {down up} {
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {int(floor([lindex $unit 1] / 2.0))}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 0 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend ordered {*}$row
    }
  }
  set flops {}
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# Cut the core domain into vertical bands of equal count
set chains {}
set core_units [lsort -real -index 0 [dict get $units clk]]
set count [llength $core_units]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [order_band [lrange $core_units $first $last]]
}
lappend chains [order_band [dict get $units ring_clk]]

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

# Stitch each chain from scan_in[n] to scan_out[n]
set listing [open $::env(RESULTS_DIR)/scan_chains_placed.txt w]
set number 0
foreach chain $chains {
  set port_in [$block findBTerm "scan_in\[$number\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$number"]
    $port_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    puts $listing "$number [$inst getName]"
    set net [output_net $block [$inst findITerm QN]]
  }

  # Replace the RTL's constant on scan_out[n] by the chain's last flop
  set port_out [$block findBTerm "scan_out\[$number\]"]
  set tied [$port_out getNet]
  $port_out disconnect
  $port_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $number: [llength $chain] flops"
  incr number
}
close $listing
