# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan enable pins behind the port, through the buffers and inverters that placement put there
# The functional mode holds scan_en constant, so no repair sizes this tree for slew. It is rebuilt here and kept.
set port_net [[$block findBTerm scan_en] getNet]
set loads {}
set old_cells {}
set nets [list $port_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend old_cells $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      set box [$inst getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
}
puts "Scan enable: [llength $loads] pins behind [llength $old_cells] cells"

# Remove the old tree
foreach inst $old_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# Drive groups {iterm x y} of at most fanout pins, cut into bands across the die, each from a new buffer
proc buffer_level {block master loads fanout level} {
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set bands [expr {max(1, int(ceil(sqrt($groups))))}]
  set loads [lsort -real -index 1 $loads]
  set per_band [expr {([llength $loads] + $bands - 1) / $bands}]
  set inputs {}
  set number 0
  for {set start 0} {$start < [llength $loads]} {incr start $per_band} {
    set band [lsort -real -index 2 [lrange $loads $start [expr {$start + $per_band - 1}]]]
    for {set first 0} {$first < [llength $band]} {incr first $fanout} {
      set group [lrange $band $first [expr {$first + $fanout - 1}]]
      set inst [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$number"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$number"]
      [$inst findITerm Y] connect $net
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      $inst setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      lappend inputs [list [$inst findITerm A] [$box xCenter] [$box yCenter]]
      incr number
    }
  }
  return $inputs
}

# Build a level of BUFx4 under 24 pins each, then levels of BUFx12 under 8 buffers each, up to one under the port
# The upper levels span much of the die, so their fanout is kept low and their buffers strong.
set loads [buffer_level $block [$db findMaster BUFx4_ASAP7_75t_R] $loads 24 0]
set level 1
while {[llength $loads] > 1} {
  set loads [buffer_level $block [$db findMaster BUFx12_ASAP7_75t_R] $loads 8 $level]
  incr level
}
[lindex $loads 0 0] connect $port_net
puts "Scan enable: $level levels of buffers"

# Keep the tree from later repairs
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# Join the new buffers to the supply nets
global_connect
