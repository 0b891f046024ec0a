# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set keepout_x1 [expr {[$die xMin] / double($dbu) + 64}]

# Find the SRAMs by master and wrapper name
proc find_macro {block master_name wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${wrapper}*" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 902 "No $master_name under $wrapper"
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

# Source buffers on the west edge, pins east, read pins toward mid-height
set source_height 46.8
put_macro [find_macro $block fakeram7_64x256 u_source0_buffer] $core_x0 [expr {$middle + 12}] MY
put_macro [find_macro $block fakeram7_64x256 u_source1_buffer] $core_x0 [expr {$middle - 12 - $source_height}] R180

# Header buffer against the keep-out's east side, pins east
set header_height 28
put_macro [find_macro $block fakeregfile_64x64 u_header_buffer] [expr {$keepout_x1 + 2}] [expr {$middle - $header_height / 2}] MY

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
