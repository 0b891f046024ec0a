# Arrival times of the ECO's candidate nets

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Write the latest arrival at each net's driver, in ps, at the slow corner
set block [ord::get_db_block]
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set out [open $::env(ECO_ARRIVALS) w]
set missing 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pin [sta::find_pin [string map {"\\" ""} $driver]]
  if {$driver eq "" || $pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  puts $out "$name [get_property $pin arrival_max]"
}
close $out
if {$missing} {
  puts "arrivals: FAIL $missing nets without a driver pin"
  exit 1
}
puts "arrivals: [llength $names] nets written to $::env(ECO_ARRIVALS)"
