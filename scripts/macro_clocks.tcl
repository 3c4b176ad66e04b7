source flow/settings.tcl

# Each macro clock pin of the final layout, with extracted parasitics: its clock's arrival at the
# slow and the fast corner against the mean arrival at that clock's registers, and its transition
# at the slow corner, where it is largest. Where a pin is on the output of a clock gate of its own,
# the gate's enable slack is given too: setup at the slow corner, hold at the fast one.
set ::clock_tree_built 1
read_corner_stage 6_final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[timing_extraction_options]

proc pin_slew {pin corner} {
  set worst 0.0
  foreach transition {rise fall} {
    set value [get_property -object_type pin $pin slew_max_$transition]
    if {$value ne "" && $value > $worst} { set worst $value }
  }
  return $worst
}

set register_mean {}
foreach clock [lmap found [all_clocks] { get_name $found }] {
  foreach corner [list $setup_corner $hold_corner] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_property [$pin instance] liberty_cell] name]
      if {$master in $macro_masters || [string match ICG* $master]} continue
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne {}} { lappend arrivals $arrival }
    }
    if {$arrivals eq {}} { error "macro_clocks: no register of $clock at $corner" }
    dict set register_mean $clock $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}

set count 0
set gates 0
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
    if {[get_name [get_property $pin liberty_port]] ni $macro_clock_pins} continue
    set clock {}
    foreach found [get_property $pin clocks] { set clock [get_name $found] }
    if {$clock eq {}} { error "macro_clocks: no clock reaches [get_full_name $pin]" }
    set line [format "macro_clocks: %s %s" [get_full_name $pin] $clock]
    foreach corner [list $setup_corner $hold_corner] {
      set arrival [clock_arrival $pin $corner $clock]
      if {$arrival eq {}} { error "macro_clocks: no arrival at [get_full_name $pin] at $corner" }
      append line [format " %s %.1f ps (%+.1f)" $corner $arrival \
        [expr {$arrival - [dict get $register_mean $clock $corner]}]]
    }
    set slew [pin_slew $pin $setup_corner]
    append line [format " slew %.1f ps" $slew]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [$driver instance]
    set gate_master [get_property [get_property $gate liberty_cell] name]
    if {[string match ICG* $gate_master]} {
      set enable [get_pins [get_full_name $gate]/ENA]
      set setup_path [find_timing_paths -to $enable -path_delay max -scenes $setup_corner]
      set hold_path [find_timing_paths -to $enable -path_delay min -scenes $hold_corner]
      if {$setup_path eq "" || $hold_path eq ""} { error "macro_clocks: the enable of [get_full_name $gate] is not timed" }
      append line [format " gate %s %s enable setup %.1f ps, hold %.1f ps" [get_full_name $gate] $gate_master \
        [get_property $setup_path slack] [get_property $hold_path slack]]
      incr gates
    }
    puts $line
    incr count
  }
}
foreach clock [dict keys $register_mean] {
  foreach corner [list $setup_corner $hold_corner] {
    puts [format "macro_clocks: %s register mean at %s %.1f ps" $clock $corner [dict get $register_mean $clock $corner]]
  }
}
puts "macro_clocks: $count macro clock pins, $gates of them behind their own gates"
