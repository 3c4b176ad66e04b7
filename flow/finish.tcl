source flow/settings.tcl

set ::clock_tree_built 1
read_corner_stage 6_2_route.odb
set block [ord::get_db_block]

# FILL
# Plain fillers close every gap in the rows beside the taps. Decap cells are left out: placed
# after routing, their metal can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# CHECKS
set faults [wiring_faults]
drt::check_drc -output_file $layout_dir/6_final_drc.rpt
set antenna_nets [check_antennas -report_file $layout_dir/6_final_antennas.rpt]
puts "finish: $faults wiring faults, $antenna_nets nets over an antenna rule"

# FIGURES
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {$name in $fill_cells} {
    dict incr counts fillers
  } elseif {$name eq $tap_master} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
puts "finish: [dict get $counts cells] cells, [dict get $counts macros] macros,\
  [dict get $counts taps] taps, [dict get $counts fillers] fillers"
report_design_area

# RESULTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
# The netlist leaves out the fillers, which carry neither logic nor signal pins.
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells $fill_cells $layout_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[timing_extraction_options]
report_clock_tree finish
report_clock_slacks finish
report_checks -path_delay max -scenes $setup_corner -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {capacitance slew fanout} > $layout_dir/6_final_setup.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {capacitance slew fanout} > $layout_dir/6_final_hold.rpt
