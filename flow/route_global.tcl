source flow/settings.tcl

set ::clock_tree_built 1
read_corner_stage 5_cts.odb
set block [ord::get_db_block]

# GLOBAL ROUTE
# The route's table of overflow, printed with -verbose, gives the stage's figure.
proc route_counting_overflow {args} {
  with_output_to_variable text [list global_route -verbose {*}$args]
  puts $text
  set overflow {}
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $line -> total]} { set overflow $total }
  }
  if {$overflow eq {}} { error "route_global: no overflow table in the route's report" }
  return $overflow
}

set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
set congestion_report $layout_dir/6_1_congestion.rpt
set overflow [route_counting_overflow -congestion_report_file $congestion_report]
puts "route_global: overflow $overflow in the first route"
estimate_parasitics -global_routing
report_clock_slacks "route_global before repair"

# REPAIR ON GLOBAL ROUTES
# Each repair moves cells, so the nets that legalisation touches are routed again at once.
proc route_touched_nets {} {
  global_route -start_incremental
  detailed_placement
  set ::overflow [route_counting_overflow -end_incremental -congestion_report_file $::congestion_report]
}

repair_design
route_touched_nets

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
route_touched_nets

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell: the repair bridges with metal alone, and
# it and the check should find nothing.
repair_antennas -jumper_only
set antenna_nets [check_antennas -report_file $layout_dir/6_1_antennas.rpt]
puts "route_global: $antenna_nets nets over an antenna rule"

# RESULTS
puts "route_global: overflow $overflow"
check_placement
check_supplies
estimate_parasitics -global_routing
report_clock_tree route_global
report_clock_slacks route_global
report_design_area
write_db $layout_dir/6_1_route_global.odb
