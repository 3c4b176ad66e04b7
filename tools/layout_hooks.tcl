# OPTIONS
# Hold repair pads only the ends under the margin, the tree builder keeps skew within its bound, and
# extraction writes parasitics for timing: options that the layout tool adds to OpenROAD's commands.
proc hold_repair_options {} {
  return {-hold_missed_only}
}

proc tree_skew_options {max_skew} {
  return [list -max_skew $max_skew]
}

proc timing_extraction_options {} {
  return {-for_timing}
}

# TIMING VIEWS
# The layout tool times the inputs of a gate that carry one signal as switching together, and that
# hastened an early arc through another input of such a gate (an AO33 with A1 and B1 on one net)
# by 8 ps against the sign-off, which times every input alone. The timing views' sessions time them
# alone too.
proc time_inputs_alone {} {
  set_joint_inputs 0
}

# WIRING CHECK
# The layout tool's own check for opens, dead ends, rings and joints by metal alone.
proc wiring_faults {} {
  return [check_wiring]
}

# The router's closing step on a routed design: its last markers mended and rings of wire at pins
# opened. It gives the markers left.
proc close_route {} {
  return [finish_route]
}

# Each loop that the wiring check lists, as net, layer, x and y in um. The check prints its faults
# and a closing count; a line that reads as neither, or a count that differs from the lines, stops
# the caller, since a loop could then go unlisted.
proc wiring_loops {} {
  with_output_to_variable report { set count [check_wiring -verbose] }
  set faults 0
  set told {}
  set loops {}
  foreach line [split $report \n] {
    if {$line eq "" || [string match {\[INFO LPN-*} $line]} continue
    if {[regexp {^\[INFO DRT-9905\] check_wiring: (\d+) faults?\.$} $line -> told]} continue
    if {![regexp {^(\S.*?) (\S+) (\S+) \((-?[\d.]+), (-?[\d.]+)\)$} $line -> kind net layer x y]} {
      error "wiring check: unread line: $line"
    }
    incr faults
    if {$kind eq "Loop"} { lappend loops [list $net $layer $x $y] }
  }
  if {$told eq "" || ![string is integer -strict $count] || $told != $count || $faults != $count} {
    error "wiring check: $faults faults listed, against a count of '$count' and a closing line of '$told'"
  }
  return $loops
}
