design = "design.json"

[files]
synth = "build/demap/1_synth.v"
def = "build/demap_revb/6_final.def"
gds = "build/demap_revb/6_final.gds"

# Shift mode keeps the base constraints: revision B changes only functional port budgets.
[[mode]]
name = "func"
sdc = ["constraints/demap_func_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_shift.sdc"]

[frozen]
start = "build/demap/6_final.def"
keep = ["clock_tree", "outline", "logic", "pins", "placement"]
except = [
  "llr_valid", "llr_ready", "llr_first", "llr_last", "llr_data*",
  "output173*", "output174*", "output175*", "output176*", "output177*", "output178*", "output179*",
  "output180*", "output181*", "output1820", "output1821", "output1822", "output1823", "output1824",
  "output1825", "output1826", "output1827", "output1828", "input1636",
  "_31524_", "_31531_",
]
reason = """revision B moves the LLR bus from the east edge to the east half of the south edge, \
and with it the bus's 100 port buffers (output1730 to output1828, input1636); two inverters \
beside the LLR output registers are resized and move by a site or two in legalization"""

# PORT BUDGETS
[[timing.port]]
name = "tone_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "llr_ready"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_pct = [0, 52]

# ECO SIZE
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 3

# HAND-OFF VIEWS
# The committed views must equal those that make handoff builds from this layout.
[[rebuilt]]
committed = "handoff/revb/*.lef"
built = "build/handoff/revb/*.lef"

[[rebuilt]]
committed = "handoff/revb/*.lib"
built = "build/handoff/revb/*.lib"

[[rebuilt]]
committed = "handoff/revb/*.sdc"
built = "build/handoff/revb/*.sdc"

[[rebuilt]]
committed = "handoff/revb/*_pin_order.txt"
built = "build/handoff/revb/*_pin_order.txt"

[[rebuilt]]
committed = "handoff/revb/MANIFEST"
built = "build/handoff/revb/MANIFEST"

# PLANTED FAULTS
# Faults of revision B's own checks; demap.toml holds those of both revisions.
[[fault]]
name = "llr_pin_left_east"
build = "python3 tests/faults/llr_pin_left_east.py build/demap/6_final.def build/demap_revb/6_final.def"
command = "make revb-check-layout"
says = "FAIL llr pins"
needs = ["build/demap/6_final.def", "build/demap_revb/6_final.def"]

[[fault]]
name = "clock_wire_dropped"
build = "python3 tests/faults/clock_wire_dropped.py build/demap_revb/6_final.def"
command = "make revb-compare-routing"
says = "clock nets differ or are in one file only"
needs = ["build/demap/6_final.def", "build/demap_revb/6_final.def"]

[[fault]]
name = "base_netlist_handed_off"
build = "cp build/handoff/base/demap.v build/handoff/revb/demap.v"
command = "make -o build/handoff/revb/demap.gds -o build/handoff/revb/demap.v -o build/handoff/revb/demap.spef handoff-manifest-check HANDOFF_REVISION=revb"
says = "demap.v differs"
needs = ["build/handoff/revb/demap.gds", "build/handoff/revb/demap.v", "build/handoff/revb/demap.spef", "build/handoff/base/demap.v"]
