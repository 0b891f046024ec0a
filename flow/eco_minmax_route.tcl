# Routing of the ECO's nets, every other wire held

proc eco_fail {message} {
  puts "eco route: FAIL $message"
  exit 1
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/eco_edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $::env(THREADS)

# Read the nets that the ECO touched
set handle [open $::env(ECO_OUT)/touched_nets.txt]
set touched {}
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    dict set touched [lindex $line 0] 1
  }
}
close $handle

# Hold every other net: make it special, with its wiring as special wires, so that the router treats it as
# fixed metal. Routed nets are otherwise free to move under an incremental route.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes"

# Route the touched nets alone, on the layers that the plan lets change
set layers $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock $layers
global_route -verbose

# Route in detail, and go on from the wires while violations are left, at most three more times
proc violations {path} {
  set handle [open $path]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -bottom_routing_layer $::env(ECO_MIN_LAYER) \
    -top_routing_layer $::env(ECO_MAX_LAYER) -verbose 1
  set left [violations $::env(ECO_OUT)/route_drc.rpt]
  puts "eco route: detailed route call $call leaves $left violations"
  if {$left == 0} {
    break
  }
}
if {$left} {
  eco_fail "$left violations left after the detailed route"
}

# Fail on a touched net left open
set open 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco route: $name has no wiring"
    incr open
  }
}
if {$open} {
  eco_fail "$open touched nets not routed"
}
write_def $::env(ECO_OUT)/eco_routed.def
puts "eco route: wrote $::env(ECO_OUT)/eco_routed.def"
