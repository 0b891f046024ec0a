# SRAM placement in the deep-queue derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Find the keep-out, the only 24 um square blockage
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] == 24 * $dbu && [$box dy] == 24 * $dbu} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  utl::error FLW 903 "No keep-out blockage"
}
set keepout_x1 [expr {[$keepout xMax] / double($dbu)}]
set keepout_y0 [expr {[$keepout yMin] / double($dbu)}]
set keepout_y1 [expr {[$keepout yMax] / double($dbu)}]

# Find the SRAMs by master and wrapper name
proc find_macro {block master_name wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${wrapper}*" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 902 "No $master_name under $wrapper"
}

# Return the height of an instance's master in um
proc master_height {inst} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Place one SRAM by its lower left corner and lock it
proc put_macro {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  puts [format "%-28s %-6s %8.3f %8.3f %8.3f %8.3f" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Source buffers on the west edge above and below the keep-out's rows, pins east, read pins toward mid-height
# Their write pins lie in the half away from the keep-out, where the color pins and the quad input registers
# meet them.
set source0 [find_macro $block fakeram7_256x256 u_source0_buffer]
set source1 [find_macro $block fakeram7_256x256 u_source1_buffer]
put_macro $source0 $core_x0 $keepout_y1 MY
put_macro $source1 $core_x0 [expr {$keepout_y0 - [master_height $source1]}] R180

# Header buffer against the keep-out's east side, centered at mid-height, pins east toward the scoreboard
set header [find_macro $block fakeram_256x64 u_header_buffer]
put_macro $header [expr {$keepout_x1 + 2}] [expr {$middle - [master_height $header] / 2}] MY

# Cache banks in two columns on the east side, pins facing the channel between them
# The strip east of the outer column holds the fill and drain registers and the drain FIFO.
set bank_width 16.72
set bank_height 84
set strip 18
set channel 15
set outer_x [expr {$core_x1 - $strip - $bank_width}]
set inner_x [expr {$outer_x - $channel - $bank_width}]
set upper_y [expr {$middle + 6}]
set lower_y [expr {$middle - 6 - $bank_height}]
put_macro [find_macro $block fakeram_256x128 u_cache_bank0] $inner_x $upper_y MY
put_macro [find_macro $block fakeram_256x128 u_cache_bank1] $outer_x $upper_y R0
put_macro [find_macro $block fakeram_256x128 u_cache_bank2] $inner_x $lower_y R180
put_macro [find_macro $block fakeram_256x128 u_cache_bank3] $outer_x $lower_y MX
