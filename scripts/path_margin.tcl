source flow/settings.tcl

# Setup slack at the slow corner and hold slack at the fast one of the worst paths into the given
# pins, on the final layout with extracted parasitics.
set ::clock_tree_built 1
read_corner_stage 6_final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[timing_extraction_options]

foreach pin_name [split [string trim $::env(MARGIN_PINS)] " "] {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} { error "path_margin: no single pin $pin_name" }
  set setup_path [find_timing_paths -to $pin -path_delay max -scenes $setup_corner]
  set hold_path [find_timing_paths -to $pin -path_delay min -scenes $hold_corner]
  if {$setup_path eq "" || $hold_path eq ""} { error "path_margin: no timed path to $pin_name" }
  puts [format "path_margin: %s setup %.1f ps at %s from %s, hold %.1f ps at %s from %s" $pin_name \
    [get_property $setup_path slack] $setup_corner [get_full_name [get_property $setup_path startpoint]] \
    [get_property $hold_path slack] $hold_corner [get_full_name [get_property $hold_path startpoint]]]
}
