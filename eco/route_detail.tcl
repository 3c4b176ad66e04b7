source flow/settings.tcl

# START
# A scratch database from the ECO's DEF. Every net that the ECO did not change keeps its wires as
# special wires, which the routers treat as fixed shapes, so only the changed nets are routed.
foreach lef $lef_files { read_lef $lef }
read_def $layout_dir/6_1_route_global.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $layout_dir/6_1_eco_nets.txt]
set eco_nets [split [string trim [read $channel]] \n]
close $channel
set changed {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_detail: ECO net $name is not in the DEF" }
  if {[$net getWire] ne "NULL"} { error "route_detail: ECO net $name still has wires" }
  dict set changed $name 1
}

# HELD NETS
proc hold_wires {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
}

set held {}
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    hold_wires $net
    lappend held $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unwired [$net getName]
  }
}
puts "route_detail: [dict size $changed] ECO nets to route, [llength $held] nets held"
if {[llength $unwired] > 0} { error "route_detail: nets without wires outside the ECO: [lrange $unwired 0 9]" }

# GLOBAL AND DETAILED ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
global_route -verbose
set violation_report $layout_dir/6_2_route_drc.rpt
detailed_route -output_drc $violation_report -verbose 1 \
  -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer
set violations [detailed_route_num_drvs]
puts "route_detail: $violations violations"

# RESULTS
# Only the changed nets' wiring is taken from this DEF, into the ECO's own. The held nets' special
# wires go first: their pin patches are odd in width, which a DEF path cannot hold.
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $layout_dir/6_2_route_eco_nets.def
