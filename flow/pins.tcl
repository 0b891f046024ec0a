# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2}]

# Put the color bus beside its source buffer on M6, which crosses the SRAM
# Source 0 (bits 255:0) runs up from the keep-out's top edge, source 1 (bits 511:256) down from its bottom edge.
set pitch 0.128
for {set bit 0} {$bit < 256} {incr bit} {
  set offset [expr {1.0 + $bit * $pitch}]
  place_pin -pin_name "quad_color\[$bit\]" -layer M6 -location [list 0 [expr {$middle + 12 + $offset}]] -force_to_die_boundary
  place_pin -pin_name "quad_color\[[expr {$bit + 256}]\]" -layer M6 -location [list 0 [expr {$middle - 12 - $offset}]] -force_to_die_boundary
}

# Header and handshake beside the keep-out
set quad_pins [get_ports {quad_valid quad_ready quad_header[*]}]
set_io_pin_constraint -pin_names $quad_pins -region left:[expr {$middle - 11}]-[expr {$middle + 11}]

# Fill and drain on the east edge
set_io_pin_constraint -pin_names [get_ports {fill_* drain_*}] -region right:*

# Ring, its clock and reset on the south edge
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region bottom:*

# Core clock, reset and scan on the north edge
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] -region top:*
