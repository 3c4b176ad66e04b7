# The clock tree weighed beside the wide channel store's: each macro's gate one level higher up the
# tree than the compact derivative at lower power hangs it (review finding R7.1). For the run
# record's comparison only. flow/settings.tcl reads this file last.
source flow/settings_compact_wide.tcl
set macro_gate_levels 2
