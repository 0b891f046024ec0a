# Synthesis of rop with gatesyn

set root $::env(ROP_HOME)
set out $::env(SYNTH_DIR)
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Read the SS libraries, every Vt, then the SRAM views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set macros [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS) : "fakeram_256x128 fakeram7_64x256 fakeregfile_64x64"}]
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the cell outlines for wire estimates
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Keep out the cells that layout or scan can't take
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Keep every register of the RTL with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL that design.json lists
set sources $::env(RTL_FILES)
read_rtl -top rop -parameter LANES=$lanes {*}$sources

# Read the functional constraints, those of a speed grade where SYNTH_SDC names them
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "$root/constraints/rop_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

synthesize

# Write the netlist and its reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/rop.v
