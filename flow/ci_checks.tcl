# Placement gate for CI

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with every object query watched, so that a name matching nothing is caught
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [watched_COMMAND {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(ROP_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename watched_$command $command
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
puts "Constraint queries that match nothing: [llength $unmatched]"
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# Every endpoint must be timed
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained [regexp -all -line {^\s+\S} $report]
puts "Unconstrained endpoints: $unconstrained"
if {$unconstrained} {
  puts $report
  fail "$unconstrained unconstrained endpoints"
}

# Each SRAM lies in the core, on the manufacturing grid, in an allowed orientation, and overlaps nothing
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "SRAMs checked: [llength $macros]"
if {[llength $macros] != 7} {
  fail "[llength $macros] SRAMs, not 7"
}

# Every supply pin is on a supply net of its kind, and each supply net is one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "Supply pins off their net: $open"
if {$open} {
  fail "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "CI placement checks: $failures failed"
  exit 1
}
puts "CI placement checks: passed"
