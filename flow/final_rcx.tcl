# Final extraction by OpenRCX

# Write an extraction script for a separate OpenROAD run on the final DEF
# The router's own extractor also counts via pads, wire-end extensions and the cells' own metal, which the
# sign-off's OpenRCX leaves out, so its SPEF read net capacitance about 10% high on the routed release 1.4 layout.
set final_spef $::env(RESULTS_DIR)/6_final.spef
set rcx_script $::env(LOG_DIR)/6_final_rcx.tcl
set out [open $rcx_script w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $out [list read_lef $lef]
}
puts $out [list read_def $::env(RESULTS_DIR)/6_final.def]

# Carry over the session's via resistances, which the LEF leaves out
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts $out "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
  }
}
puts $out "define_process_corner -ext_model_index 0 X"
puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $out [list write_spef $final_spef]
close $out

# Extract, then time the session on the new SPEF
exec $::env(FINAL_RCX_EXE) -no_splash -no_init -exit $rcx_script > $::env(LOG_DIR)/6_final_rcx.log 2>@1
read_spef $final_spef
