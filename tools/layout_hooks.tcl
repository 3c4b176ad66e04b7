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

# WIRING CHECK
# The layout tool's own check for opens, dead ends, rings and joints by metal alone.
proc wiring_faults {} {
  return [check_wiring]
}
