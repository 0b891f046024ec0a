# Copy with one reused cell's input on the wrong net

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Find the first cell that the gate map reuses in place
set name ""
set handle [open $::env(SPARE_MAP)]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "reuse"} {
    set name [lindex $line 1]
    break
  }
}
close $handle
if {$name eq ""} {
  puts "wrong reuse: FAIL the gate map reuses no cell"
  exit 1
}

# Move its first input to the net of its second input
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "wrong reuse: FAIL no cell $name"
  exit 1
}
set inputs {}
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend inputs $iterm
  }
}
if {[llength $inputs] < 2} {
  puts "wrong reuse: FAIL $name has fewer than two connected inputs"
  exit 1
}
lassign $inputs first second
set old_net [[$first getNet] getName]
set new_net [$second getNet]
$first disconnect
$first connect $new_net
puts "wrong reuse: $name/[[$first getMTerm] getName] moved from $old_net to [$new_net getName]"
write_db $::env(WRONG_REUSE_DB)
