# The compact derivative with the wide channel store: the compact derivative at lower power's
# slot, pins, bumps, grid, banks, pair macros, spare cells, route and gated macro clocks, with the
# channel store on two 256x64 macros in one column. flow/settings.tcl reads this file last.
source flow/settings_compact_lp.tcl

# LIBRARIES
# The channel store's 256x64 macro in place of the 256x32, in every view that the stages read.
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
foreach files {lef_files slow_lib_files fast_lib_files} {
  set $files [lmap file [set $files] { string map {fakeram7_256x32 fakeram_256x64} $file }]
}

# FLOORPLAN
# Every signal pin where the compact derivative's abstract view has it. The two channel macros
# stand in one column backing onto the pair macros, pins west toward the four lanes, the south one
# flush south and the north one lowered under the north pins: a macro's top 1 um under the pins'
# 0.084 um deep shapes, which leaves 14.78 um between the macros for the lanes' rows to the joint
# channel. The choice and the floorplan weighed beside it are in the run record.
set pin_view handoff/compact/demap.lef
set chan_master fakeram_256x64
set chan_plan column
set chan_pin_clearance [expr {1.0 + 0.084}]

# ROUTING
# The global route's repair also repairs the scan-enable tree, with the case analysis lifted as at
# placement, and keeps 10% of each slew limit in hand. Without them the first sign-off found 21 scan
# enable pins of joint demapper 0 and the write side at 0.347 ns against 0.32 ns at SS, behind one
# INVx1 of the tree built at placement whose loads the clock tree and hold buffers had moved; with
# them the worst slew is 0.247 ns (the run record).
set route_scan_enable_repair 1
set route_slew_margin 10

# SPARE CELLS
# Groups on a grid of at most 18 um, 8 columns by 6 rows, as the compact derivative first had them:
# on its grid of 17 um (9 by 6) the point of group c3r1 falls on the channel column, and the group
# lands 20.39 um from it, more than a grid step (make check-spares-compact-wide).
set spare_pitch 18.0

# CLOCK TREE
# Each macro's gate hangs where the compact derivative at lower power hangs it, or higher
# (macro_gate_levels), as the run record weighs.
set macro_gate_levels 1
