# Copy with one spare constant on the wrong tie

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Move the first used spare input on a tie-low net to its group's tie-high net
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [regexp {^(spare_g\d+)_lo$} [$net getName] -> group]} {
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        continue
      }
      $iterm disconnect
      $iterm connect [$block findNet ${group}_hi]
      puts "wrong tie: [$inst getName]/[[$iterm getMTerm] getName] moved from ${group}_lo to ${group}_hi"
      write_db $::env(WRONG_TIE_DB)
      exit 0
    }
  }
}
puts "wrong tie: FAIL no used spare input on a tie-low net"
exit 1
