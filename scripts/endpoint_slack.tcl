source flow/settings.tcl

# Setup slack at SS of every register, macro input and output port of a routed layout, with the
# extracted parasitics, under the constraints in LAYOUT_SDC. Endpoints within ENDPOINT_LIMIT ps of
# failing are written to ENDPOINT_OUT, one line each: pin and slack in ps.
set ::clock_tree_built 1
read_corner_stage 6_final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[timing_extraction_options]

set limit $::env(ENDPOINT_LIMIT)
set out [open $::env(ENDPOINT_OUT) w]
set count 0
set failing 0
set worst 1e30
set total 0.0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > $limit} continue
  puts $out "[get_full_name $pin] $slack"
  incr count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
}
close $out
if {$count == 0} { error "endpoint_slack: no endpoint within $limit ps" }
puts [format "endpoint_slack: %d endpoints within %s ps, %d failing, worst %.1f ps, total %.1f ps" $count $limit \
  $failing $worst $total]
