# Block abstract and the metal in the keep-out

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set open_layers {M1 M2 M3 M4 M5}

# Find the keep-out by its routing obstructions
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $open_layers} {
    dict set keepout $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $keepout] != [llength $open_layers]} {
  error "routing obstructions on [dict keys $keepout], expected the keep-out on each of $open_layers"
}
if {[llength [lsort -unique [dict values $keepout]]] != 1} {
  error "the keep-out obstructions differ between layers: $keepout"
}
lassign [lindex [dict values $keepout] 0] x0 y0 x1 y1
proc inside {box} {
  global x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)

# List the metal in the keep-out on every layer: special wires, signal wires and their vias, and any cell
set out [open $::env(VIEW_KEEPOUT) w]
puts $out "keepout $x0 $y0 $x1 $y1 $dbu"
set count 0
proc shape {layer box owner} {
  global out count
  puts $out "shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner"
  incr count
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![inside $box]} {
        continue
      }
      if {![$box isVia]} {
        shape [[$box getTechLayer] getName] $box [$net getName]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      shape [[$via getBottomLayer] getName] $box [$net getName]
      shape [[$via getTopLayer] getName] $box [$net getName]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![inside [$wire getBBox]]} {
    continue
  }
  set item [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $item]} {
    if {![inside $item]} {
      continue
    }
    if {[$item isVia]} {
      set via [$item getTechVia]
      if {$via eq "NULL"} {
        set via [$item getVia]
      }
      shape [[$via getBottomLayer] getName] $item [$net getName]
      shape [[$via getTopLayer] getName] $item [$net getName]
    } else {
      shape [[$item getTechLayer] getName] $item [$net getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {![inside [$inst getBBox]]} {
    continue
  }
  set master [$inst getMaster]
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [$geometry getTechLayer]
      }
    }
  }
  foreach geometry [$master getObstructions] {
    lappend layers [$geometry getTechLayer]
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ne "NULL"} {
      shape [$layer getName] [$inst getBBox] [$inst getName]
    }
  }
}
close $out
puts [format "abstract: keep-out %.3f %.3f %.3f %.3f um, %d shapes of the block inside it" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $count]
