# WIRING CHECK
# The layout tool's own check for opens, dead ends, rings and joints by metal alone.
proc wiring_faults {} {
  return [check_wiring]
}
