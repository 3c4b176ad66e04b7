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

# PIN VIAS
# Each pin of an ECO net keeps its start via (a VIA12 onto M1, or a VIA23 onto the pin's own M2),
# which is put back when the routes are spliced. Here the pin leaves its net, and a block pin of
# one wire width square at the via's centre, on the via's upper layer, takes its place, so that
# the router ends a path there and draws no via of its own onto the pin.
set pads {VIA12 {M2 9 9} VIA23 {M3 9 9}}
set channel [open $layout_dir/6_1_pin_vias.txt]
set access 0
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name inst_name pin via x y
  set net [$block findNet $name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL" || ![dict exists $changed $name] || ![dict exists $pads $via]} {
    error "route_detail: pin via $line names no ECO net, cell or via"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne $net} { error "route_detail: $inst_name/$pin is not on $name" }
  $iterm disconnect
  lassign [dict get $pads $via] layer half_x half_y
  set bterm [odb::dbBTerm_create $net eco_access_[incr access]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half_x}] [expr {$y - $half_y}] \
    [expr {$x + $half_x}] [expr {$y + $half_y}]
  $bpin setPlacementStatus FIRM
}
close $channel
puts "route_detail: $access pins reached at their start vias' upper pads"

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
# A held wire can stand too close to a new one, and then only the new net can move. Each round
# that ends with violations releases the held signal nets among them, which lose their wires and
# are routed with the ECO's nets in the next round. A held clock net is never released.
proc nets_in_violations {report} {
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  lmap name $names { string range $name 4 end }
}

set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
set violation_report $layout_dir/6_2_route_drc.rpt
set released {}
for {set round 1} {1} {incr round} {
  global_route -verbose
  detailed_route -output_drc $violation_report -verbose 1 \
    -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer
  set violations [detailed_route_num_drvs]
  puts "route_detail: round $round, $violations violations"
  if {$violations == 0} break
  if {$round == 3} { error "route_detail: $violations violations after $round rounds" }

  set releasing {}
  foreach name [nets_in_violations $violation_report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name] || $name in {VDD VSS}} continue
    if {[$net getSigType] eq "CLOCK"} { error "route_detail: held clock net $name is in a violation" }
    lappend releasing $net
  }
  if {$releasing eq {}} { error "route_detail: $violations violations among the ECO's own nets" }
  foreach net $releasing {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm [$net getITerms] { $iterm clearSpecial }
    dict set changed [$net getName] 1
    lappend released [$net getName]
    set held [lsearch -all -inline -not -exact $held $net]
  }
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "route_detail: [llength $released] held nets released: [join $released {, }]"

# RESULTS
# Only the routed nets' wiring is taken from this DEF, into the ECO's own. The held nets' special
# wires go first: their pin patches are odd in width, which a DEF path cannot hold.
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $layout_dir/6_2_route_eco_nets.def
set channel [open $layout_dir/6_2_routed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $layout_dir/6_2_released_nets.txt w]
puts $channel [join [lsort $released] \n]
close $channel
