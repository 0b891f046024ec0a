# SRAM clock schedule

set block [ord::get_db_block]

# Return the clock net one buffer above a net of the tree, or NULL at its root
proc tree_net_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return NULL
    }
    return [[$driver findITerm A] getNet]
  }
  return NULL
}

# Return the worst hold and setup slack over a list of pins and whether any pin has a timed path
proc worst_slacks {pins} {
  set hold 1e30
  set setup 1e30
  foreach pin $pins {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# Return the worst hold slack of the read paths that start at an SRAM clock pin
proc read_hold {pin} {
  set paths [find_timing_paths -from $pin -path_delay min -corner fast]
  if {$paths eq ""} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# Each SRAM clock pin hangs on its own buffer, clkbuf_sram_N, at the depth of its nearest register leaf. An input
# of the SRAM misses hold by the SRAM's hold time, so the buffer is moved up the tree, one buffer at a time, to
# clock the SRAM earlier at FF by up to what its worst input needs to reach the hold margin. Each step must leave
# every input of that clock pin at least 20 ps of setup slack at SS (SRAM_SCHEDULE_SETUP_FLOOR where set), which
# bounds the earliness at FF by the least setup slack less that floor over the tree's SS to FF delay ratio. The
# read paths from the pin gain setup from an earlier clock and lose hold, so each step must also leave them the
# hold margin.
set setup_floor 20
if {[info exists ::env(SRAM_SCHEDULE_SETUP_FLOOR)]} {
  set setup_floor $::env(SRAM_SCHEDULE_SETUP_FLOOR)
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
puts [format "%-34s %8s %8s %8s %8s %8s %6s" "SRAM clock pin" "hold" "need" "setup" "earlier" "setup" "levels"]
foreach buffer [$block getInsts] {
  if {![string match clkbuf_sram_* [$buffer getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  set output_net [[$buffer findITerm Y] getNet]

  # Find the SRAM clock pin and the inputs that it captures
  set clock_iterm ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq ""} {
    utl::error FLW 920 "[$buffer getName] drives no SRAM clock pin"
  }
  set sram [$clock_iterm getInst]
  set clock_name "[$sram getName]/[[$clock_iterm getMTerm] getName]"
  set clock_pin [get_pins $clock_name]
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_iterm} {
      continue
    }
    set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
    set paths [find_timing_paths -to $pin -path_delay min -corner fast]
    if {$paths ne "" && [get_full_name [get_property [lindex $paths 0] endpoint_clock_pin]] eq $clock_name} {
      lappend inputs $pin
    }
  }
  if {![llength $inputs]} {
    utl::error FLW 921 "$clock_name captures no timed input"
  }

  # Note the start: slacks at the leaf depth
  lassign [worst_slacks $inputs] start_hold start_setup
  set start_read_hold [read_hold $clock_pin]
  set need [expr {max(0.0, $hold_margin - $start_hold)}]

  # Try each net up the tree and keep the one that gives most of the need within the bounds
  set start_net [$input getNet]
  set best_net $start_net
  set best_gain 0.0
  set best_setup $start_setup
  set levels 0
  set best_levels 0
  set net [tree_net_above $start_net]
  while {$need > 0 && $net ne "NULL"} {
    incr levels
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    lassign [worst_slacks $inputs] hold setup
    set gain [expr {$hold - $start_hold}]
    if {$setup < $setup_floor || [read_hold $clock_pin] < $hold_margin} {
      break
    }
    if {min($gain, $need) > $best_gain + 0.5} {
      set best_net $net
      set best_gain [expr {min($gain, $need)}]
      set best_setup $setup
      set best_levels $levels
    }
    if {$gain >= $need} {
      break
    }
    set net [tree_net_above $net]
  }

  # Hang the buffer on the chosen net
  $input disconnect
  $input connect $best_net
  estimate_parasitics -placement
  lassign [worst_slacks $inputs] hold setup
  puts [format "%-34s %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $clock_name $start_hold $need $start_setup \
    [expr {$hold - $start_hold}] $setup $best_levels]
  if {$setup < $setup_floor && $best_net ne $start_net} {
    utl::error FLW 922 "$clock_name left [format %.1f $setup] ps of setup slack"
  }
}
