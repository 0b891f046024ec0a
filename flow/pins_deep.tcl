# Pin places in the deep-queue derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Return the track of a layer nearest to a coordinate in um, x for vertical layers and y for horizontal ones
proc track {layer_name value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Place one pin on an edge at a coordinate along it
proc put_pin {pin layer edge position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  switch $edge {
    south {set location [list $position 0]}
    north {set location [list $position [expr {[$die yMax] / double($dbu)}]]}
    west {set location [list 0 $position]}
    east {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
  }
  place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# Place a list of pins on one edge, one every pitch um from a start, going east or north (step 1) or back (-1)
proc place_row {pins layer edge start pitch step} {
  set position [track $layer $start]
  foreach pin $pins {
    put_pin $pin $layer $edge $position
    set position [expr {$position + $step * $pitch}]
  }
}

# Return the names of a bus from its low bit up
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Find an SRAM by master and wrapper name
proc find_macro {block master_name wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${wrapper}*" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 902 "No $master_name under $wrapper"
}

# Color bus on M6 across each source buffer, each bit at the height of the write pin that its register feeds
# The write pins are 0.144 um apart, so the pins, snapped to the 0.064 um tracks, lie two or three tracks apart.
foreach {wrapper first} {u_source0_buffer 0 u_source1_buffer 256} {
  set inst [find_macro $block fakeram7_256x256 $wrapper]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 930 "[$inst getName] is not placed"
  }
  for {set bit 0} {$bit < 256} {incr bit} {
    set box [[$inst findITerm "wd_in\[$bit\]"] getBBox]
    put_pin "quad_color\[[expr {$first + $bit}]\]" M6 west [track M6 [expr {[$box yCenter] / double($dbu)}]]
  }
}

# Header and handshake on M4 beside the keep-out, centered at mid-height
set header_pins [concat quad_valid quad_ready [bus quad_header 48]]
set header_pitch 0.192
place_row $header_pins M4 west [expr {$middle - [llength $header_pins] * $header_pitch / 2}] $header_pitch 1

# Fill and drain data on the east edge, each half of the line beside the bank pair that holds it
# Bits 127:0 go north along the upper pair and bits 255:128 south along the lower pair, fill and drain bits
# interleaved, with the control pins between the pairs. With fill north and drain south of mid-height, half of
# each bus ran about 100 um along the strip to its registers.
set strip_pitch 0.288
set upper_pins {}
set lower_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend upper_pins "fill_data\[$bit\]" "drain_data\[$bit\]"
  lappend lower_pins "fill_data\[[expr {$bit + 128}]\]" "drain_data\[[expr {$bit + 128}]\]"
}
set control_pins [concat fill_valid fill_ready [bus fill_addr 12] drain_valid drain_ready [bus drain_addr 12]]
place_row $upper_pins M4 east [expr {$middle + 8}] $strip_pitch 1
place_row $lower_pins M4 east [expr {$middle - 8}] $strip_pitch -1
place_row $control_pins M4 east [expr {$middle - [llength $control_pins] * $strip_pitch / 2}] $strip_pitch 1

# Ring on the south edge at its middle, inputs west and outputs east
set ring_pitch 0.192
place_row [concat ring_clk ring_rst_n ring_in_valid ring_in_ready [bus ring_in_data 8]] M5 south \
  [expr {$center - 1}] $ring_pitch -1
place_row [concat ring_out_valid ring_out_ready [bus ring_out_data 8]] M5 south [expr {$center + 1}] $ring_pitch 1

# Core clock, reset and scan enable at the middle of the north edge
place_row {rst_n clk scan_en} M5 north [expr {$center - 1}] 1.0 1

# Scan ends over the chains: chains 0 to 6 cut the core into bands of equal flop count from west to east, each
# going down its west half and back up its east half, and chain 7 holds the ring flops under the middle
set core_x0 [expr {[$core xMin] / double($dbu)}]
set band [expr {[$core dx] / double($dbu) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  put_pin "scan_in\[$chain\]" M5 north [track M5 [expr {$core_x0 + ($chain + 0.25) * $band}]]
  put_pin "scan_out\[$chain\]" M5 north [track M5 [expr {$core_x0 + ($chain + 0.75) * $band}]]
}
put_pin "scan_in\[7\]" M5 north [track M5 [expr {$center - 3}]]
put_pin "scan_out\[7\]" M5 north [track M5 [expr {$center + 3}]]
