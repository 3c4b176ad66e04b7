source flow/settings.tcl
set_thread_count [setting_from_env CHECK_THREADS 4]

# Each macro clock pin of the final layout, with parasitics extracted from the routed wires, at one
# corner a session so that no figure mixes the slow and the fast views: its clock's late arrival
# with the constraints' derates against the mean of that clock's registers (as the clock-tree
# check counts them), and its transition. Where the pin is on the output of a clock gate of its
# own, the gate's enable slack is given too: setup in the slow session, hold in the fast one.
set database $layout_dir/6_final.odb
set corner [string toupper [setting_from_env MACRO_CLOCKS_CORNER SS]]
switch $corner {
  SS { set corner_libs $slow_lib_files; set path_delay max; set check setup }
  FF { set corner_libs $fast_lib_files; set path_delay min; set check hold }
  default { error "macro_clocks: the corner must be SS or FF" }
}
if {![file exists $database]} { error "macro_clocks: no database $database" }
foreach lef $lef_files { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set extracted $layout_dir/macro_clocks_$corner.spef
write_spef $extracted
read_spef $extracted

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_macro {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

set register_mean {}
foreach clock {demap_clk dec_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[is_macro $pin]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {$arrivals eq {}} { error "macro_clocks: no register of $clock" }
  dict set register_mean $clock [mean $arrivals]
  puts [format "macro_clocks %s: %s register mean %.1f ps" $corner $clock [dict get $register_mean $clock]]
}

set count 0
set gates 0
set offsets {}
foreach pin [get_pins -filter "is_clock" */*] {
  if {![is_macro $pin]} continue
  set clocks [lmap found [get_property $pin clocks] { get_name $found }]
  if {[llength $clocks] != 1} { error "macro_clocks: [get_full_name $pin] has clocks {$clocks}" }
  set clock [lindex $clocks 0]
  set arrival [get_property $pin arrival_max_rise]
  set offset [expr {$arrival - [dict get $register_mean $clock]}]
  dict lappend offsets $clock $offset
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  set line [format "macro_clocks %s: %s %s arrival %.1f ps (%+.1f against the registers' mean), slew %.1f ps" \
    $corner [get_full_name $pin] $clock $arrival $offset $slew]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  set gate_master [get_property $gate ref_name]
  if {[string match ICG* $gate_master]} {
    set path [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay $path_delay]
    if {$path eq ""} { error "macro_clocks: the enable of [get_full_name $gate] is not timed" }
    append line [format ", gate %s (%s), enable %s slack %.1f ps" [get_full_name $gate] $gate_master $check \
      [get_property $path slack]]
    incr gates
  }
  puts $line
  incr count
}
if {$count == 0} { error "macro_clocks: no macro clock pin" }
dict for {clock values} $offsets {
  puts [format "macro_clocks %s: %s, %d macro clock pins %+.1f to %+.1f ps against the registers' mean" \
    $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "macro_clocks $corner: $count macro clock pins, $gates of them behind their own gates"
