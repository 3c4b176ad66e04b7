# The compact derivative at lower power: the compact derivative's floorplan, pins, grid, spare
# cells and route, with each macro clock pin behind a clock gate of its own. flow/settings.tcl reads
# this file last.
source flow/settings_compact.tcl

# CLOCK TREE
# Each macro's gate takes the place of the buffer that would clock the macro: its clock pin is set
# aside while the tree is built and then hangs one level above the nearest register leaf, and the
# gate stands at the macro's clock pin (flow/cts.tcl).
set macro_clock_gates 1
