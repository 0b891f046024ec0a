# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps up to M7, a power-only mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
# Keep the wide M8 and M9 straps 1 um apart, as the technology asks of wires this wide
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0

# Vias, with the wider cut pitch that the rules ask above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the header buffer's supply pins to wider, closer M5 straps where a speed grade asks for them
# Its two clocks draw about twice a bank's current through a macro an eighth of a bank's width, so its own
# straps and vias set the block's worst drop at 1.2 GHz (runs/speed_grade_layout.rst).
if {[info exists ::env(HEADER_STRAP_PITCH)]} {
  define_pdn_grid -name header -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1 1 1 1}
  add_pdn_stripe -grid header -layer M5 -width $::env(HEADER_STRAP_WIDTH) -spacing 0.072 \
    -pitch $::env(HEADER_STRAP_PITCH) -offset 0.5
  add_pdn_connect -grid header -layers {M4 M5}
  add_pdn_connect -grid header -layers {M5 M6}
}

# Join the SRAMs' M4 supply pins to M5 straps over each macro
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
