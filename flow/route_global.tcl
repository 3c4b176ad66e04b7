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

# A variant may also lift the case analysis on scan_en for this repair (route_scan_enable_repair),
# as the placement's repair does, so that the enable's buffer tree is repaired on the global routes
# after the clock tree and hold buffers have moved its loads, and may keep a share of each slew
# limit in hand (route_slew_margin, percent) for the detailed route's longer wires.
set route_repair_options {}
if {[info exists route_slew_margin]} { lappend route_repair_options -slew_margin $route_slew_margin }
if {[info exists route_scan_enable_repair] && $route_scan_enable_repair} { unset_case_analysis [get_ports scan_en] }
repair_design {*}$route_repair_options
if {[info exists route_scan_enable_repair] && $route_scan_enable_repair} { set_case_analysis 0 [get_ports scan_en] }
route_touched_nets

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin

# The macro inputs get more hold margin than the rest. Their typical-only views give a flat 50 ps
# of hold at every corner, and the sign-off extraction reads these short paths about 2 ps faster
# than the flow, so they came out of the first full layout with 2 to 3 ps to spare while their
# setup slack was over 600 ps. The margin is an uncertainty on the macros' clock pins while hold
# is repaired, taken off again after. A pin's uncertainty replaces its clock's, so it is set to
# the clock's own plus the margin; the macro inputs' hold slacks, unchanged with the clock's value
# alone on the pins, show that the two agree.
set macro_clock_pin_list {}
set macro_input_pins {}
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
    if {[get_name [get_property $pin liberty_port]] in $macro_clock_pins} {
      lappend macro_clock_pin_list $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend macro_input_pins $pin
    }
  }
}
proc macro_hold_slacks {} {
  lmap pin $::macro_input_pins { get_property $pin slack_min }
}
set clock_value_slacks [macro_hold_slacks]
set_clock_uncertainty -hold $clock_hold_uncertainty $macro_clock_pin_list
if {[macro_hold_slacks] ne $clock_value_slacks} {
  error "route_global: the clocks' hold uncertainty is not $clock_hold_uncertainty ps"
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $macro_hold_margin}] $macro_clock_pin_list
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
unset_clock_uncertainty -hold $macro_clock_pin_list
puts "route_global: [llength $macro_clock_pin_list] macro clock pins repaired with $macro_hold_margin ps more hold"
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
