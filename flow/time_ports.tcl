source flow/settings.tcl

read_stage 4_place.odb
estimate_parasitics -placement

# PORT PATHS
set report_file [setting_from_env PORT_REPORT $layout_dir/4_place_ports.rpt]
set inputs [get_ports {tone_valid tone_kind[*] tone_last tone_data[*] llr_ready}]
set outputs [get_ports {tone_ready llr_valid llr_first llr_last llr_data[*]}]
report_checks -path_delay max -from $inputs -format full_clock_expanded > $report_file
report_checks -path_delay max -to $outputs -format full_clock_expanded >> $report_file
proc worst_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < 1e20} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}

# Input ports are judged at the pins of their first flops.
proc first_pins {ports} {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  }
  return $pins
}

foreach {name pins} [list \
    tone_inputs [first_pins [get_ports {tone_valid tone_kind[*] tone_last tone_data[*]}]] \
    llr_ready [first_pins [get_ports llr_ready]] \
    tone_ready [get_ports tone_ready] \
    llr_outputs [get_ports {llr_valid llr_first llr_last llr_data[*]}]] {
  puts [format "time_ports: %s worst setup slack %.1f ps" $name [worst_slack $pins]]
}
