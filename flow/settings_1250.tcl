# The 1.25 GHz speed grade of revision B: a fresh layout in revision B's outline, with every signal
# pin where revision B's abstract view has it. flow/settings.tcl reads this file last.

# FLOORPLAN
# Revision B's outline, whatever the netlist fills of it; its start utilization is stated, not set.
set fixed_core {152.01 108.54}
set pin_view handoff/revb/demap.lef
