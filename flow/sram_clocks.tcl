# SRAM clocks, port timing and chains after the tree

set block [ord::get_db_block]

# Return the nets of a clock tree below a root net that drive register clock pins, with their driver's place
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKBUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          lappend leaves [list $net [$box xCenter] [$box yCenter]]
        }
      }
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on its own buffer beside it, fed from the net above the nearest register leaf
# The buffer sits at the leaves' depth, so the SRAM is clocked with its registers, and the leaf keeps its own load.
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  set leaves [tree_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    utl::error FLW 906 "No register leaf under $net_name"
  }
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set leaf [lindex [lsort -real -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0 1]
  set leaf_buffer ""
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] from [$parent getName]"
  incr count
}

# Join the new buffers to the supply nets
global_connect

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(ROP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again in clock order, now that the tree is built
source $::env(ROP_FLOW)/scan_restitch.tcl
estimate_parasitics -placement
