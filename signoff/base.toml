design = "design.json"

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

# PLANTED FAULTS
# Faults of the base revision's own hand-off checks; demap.toml holds those of both revisions.
[[fault]]
name = "placed_netlist_handed_off"
build = "cp build/demap/4_place.v build/handoff/base/demap.v"
command = "make -o build/handoff/base/demap.gds -o build/handoff/base/demap.v -o build/handoff/base/demap.spef handoff-manifest-check"
says = "demap.v differs"
needs = ["build/handoff/base/demap.gds", "build/handoff/base/demap.v", "build/handoff/base/demap.spef", "build/demap/4_place.v"]

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/abstract_pin_moved.py build/handoff/base/demap.lef"
command = "make handoff-views-check-abstract"
says = "FAIL abstract: tone_valid differs from the DEF pin"
needs = ["build/handoff/base/demap.lef", "build/handoff/base/demap.v", "build/demap/6_final.def"]
