[files]
synth = "build/demap/1_synth.v"
def = "build/demap/6_final.def"
gds = "build/demap/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_shift.sdc"]

# HAND-OFF VIEWS
# The committed views must equal those that make handoff builds from this layout.
[[rebuilt]]
committed = "handoff/base/*.lef"
built = "build/handoff/base/*.lef"

[[rebuilt]]
committed = "handoff/base/*.lib"
built = "build/handoff/base/*.lib"

[[rebuilt]]
committed = "handoff/base/*.sdc"
built = "build/handoff/base/*.sdc"

[[rebuilt]]
committed = "handoff/base/*_pin_order.txt"
built = "build/handoff/base/*_pin_order.txt"

[[rebuilt]]
committed = "handoff/base/MANIFEST"
built = "build/handoff/base/MANIFEST"
