source flow/settings.tcl

read_stage [setting_from_env LAYOUT_PLACE_INPUT 3_place_global].odb

# PORT BUFFERS AND REPAIR
# Case analysis holds scan_en at its functional 0, which hides the enable from buffer_ports and
# repair_design. It is lifted for them, so that scan_en gets its port buffer and a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_supplies

# TIMING AT SS
estimate_parasitics -placement
set report_file $layout_dir/4_place_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {capacitance slew fanout} > $report_file

# Setup slack of every endpoint of a clock, registers, macros and outputs alike.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set ends [all_registers -clock $clock_name -data_pins]
  foreach port [all_outputs] {
    if {$clock_name in [lmap found [get_property $port clocks] { get_name $found }]} { lappend ends $port }
  }
  set worst 1e30
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts [format "place_detail: %s setup WNS %.1f ps, TNS %.1f ps, %d endpoints" \
    $clock_name $worst $total [llength $ends]]
}
report_design_area

# RESULTS
write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog $layout_dir/4_place.v
