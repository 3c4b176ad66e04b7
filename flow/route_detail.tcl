source flow/settings.tcl

set ::clock_tree_built 1
read_corner_stage 6_1_route_global.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# The guides of the global route are kept in the database.
set violation_report $layout_dir/6_2_route_drc.rpt
detailed_route -output_drc $violation_report -verbose 1 \
  -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer
set violations [detailed_route_num_drvs]

# The spare stage's M2 blockages at the spare outputs' stub ends served the route only.
if {[info exists spare_pitch]} {
  set m2 [[ord::get_db_tech] findLayer M2]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m2 || [$box getDX] > 100 || [$box getDY] > 100} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  puts "route_detail: $removed stub end blockages removed"

  # Each stub meets its own end blockages, so the route never closes, and the router then skips its
  # closing step, which opens rings of wire at pins (four on clock leaf nets in the speed grade). A
  # layout that sets spare_close_route takes that step once the blockages are gone.
  if {[info exists spare_close_route] && $spare_close_route} {
    puts "route_detail: [close_route] markers after the closing step"
  }
}
set faults [wiring_faults]
puts "route_detail: $violations violations, $faults wiring faults"

# CLOCK LOOPS
# A layout that sets stop_on_clock_loops stops on a ring of wire on any clock net.
if {[info exists stop_on_clock_loops] && $stop_on_clock_loops} {
  source flow/clock_net_loops.tcl
  set loops [clock_net_loops]
  foreach loop $loops {
    lassign $loop net clocks layer x y
    puts "route_detail: loop on $net ([join $clocks {, }]) at $layer ($x, $y)"
  }
  if {$loops ne {}} { error "route_detail: [llength $loops] loops on clock nets" }
  puts "route_detail: no loop on the $::clock_net_count clock nets"
}

# RESULTS
# The database is written ahead of extraction, which drops the router's patches.
write_db $layout_dir/6_2_route.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[timing_extraction_options]
report_clock_tree route_detail
report_clock_slacks route_detail
