design = "build/revc/design.json"

[files]
synth = "build/demap_revc_synth/1_synth.v"
def = "build/demap_revc/6_final.def"
gds = "build/demap_revc/6_final.gds"

# Revision C keeps revision B's budgets and the base shift constraints: it changes only the logic
# ahead of the LLR output registers.
[[mode]]
name = "func"
sdc = ["constraints/demap_func_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_shift.sdc"]

[frozen]
start = "build/demap_revb/6_final.def"
keep = ["clock_tree", "outline", "pins", "placement"]
reason = """revision C adds 144 negation cells in the empty rows north of the LLR output register \
column of revision B's routed layout and moves no cell; the logic changes by design, and the equivalence of the ECO \
netlist with the patched RTL stands in for the logic check"""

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
max = 1

# HAND-OFF VIEWS
# The committed views must equal those that make handoff builds from this layout.
[[rebuilt]]
committed = "handoff/revc/*.lef"
built = "build/handoff/revc/*.lef"

[[rebuilt]]
committed = "handoff/revc/*.lib"
built = "build/handoff/revc/*.lib"

[[rebuilt]]
committed = "handoff/revc/*.sdc"
built = "build/handoff/revc/*.sdc"

[[rebuilt]]
committed = "handoff/revc/*_pin_order.txt"
built = "build/handoff/revc/*_pin_order.txt"

[[rebuilt]]
committed = "handoff/revc/MANIFEST"
built = "build/handoff/revc/MANIFEST"

# PLANTED FAULTS
# Faults of revision C's own checks; demap.toml holds those of every revision.
# One LLR's sign bit (llr_data[23]) keeps revision B's value. Bit 0 would not do, since negation
# leaves it as it is.
[[fault]]
name = "llr_sign_bit_unnegated"
build = "python3 tests/faults/llr_sign_bit_unnegated.py build/demap_revc/6_final.v 3"
command = "make -o build/demap_revc/6_final.v revc-equiv"
says = "FAIL revc-equiv: build/demap_revc/6_final.v differs from the patched RTL"
needs = ["build/demap_revc/6_final.v", "build/demap_revc_synth/1_synth.v",
  "build/demap_revc_synth/1_synth_stages/adders.v", "build/demap_revc_synth/1_synth_stages/cells.v", "build/demap_revc_synth/1_synth_stages/clean.v", "build/demap_revc_synth/1_synth_stages/filled.v", "build/demap_revc_synth/1_synth_stages/gathered.v", "build/demap_revc_synth/1_synth_stages/mapped.v", "build/demap_revc_synth/1_synth_stages/merged.v", "build/demap_revc_synth/1_synth_stages/picked.v", "build/demap_revc_synth/1_synth_stages/sized.v", "build/demap_revc_synth/1_synth_stages/sums.v", "build/demap_revc_synth/1_synth_stages/swept.v", "build/demap_revc_synth/1_synth_stages/tidied.v"]

[[fault]]
name = "revc_macro_moved"
build = "python3 tests/faults/macro_moved.py build/demap_revc/6_final.def"
command = "make revc-check-layout"
says = "FAIL macros"
needs = ["build/demap_revb/6_final.def", "build/demap_revc/6_final.def"]

[[fault]]
name = "revc_clock_wire_dropped"
build = "python3 tests/faults/clock_wire_dropped.py build/demap_revc/6_final.def"
command = "make revc-compare-routing"
says = "clock nets differ or are in one file only"
needs = ["build/demap_revb/6_final.def", "build/demap_revc/6_final.def"]

[[fault]]
name = "revb_netlist_handed_off_as_revc"
build = "cp build/handoff/revb/demap.v build/handoff/revc/demap.v"
command = "make -o build/handoff/revc/demap.gds -o build/handoff/revc/demap.v -o build/handoff/revc/demap.spef handoff-manifest-check HANDOFF_REVISION=revc"
says = "demap.v differs"
needs = ["build/handoff/revc/demap.gds", "build/handoff/revc/demap.v", "build/handoff/revc/demap.spef", "build/handoff/revb/demap.v"]

# The copy's generator holds the pairing case's LLR signs to the bits sent, a negative LLR for a
# one, so it stops on the unnegated model before the cases are compared.
[[fault]]
patch = "tests/faults/revc_model_unnegated.patch"
command = "make revc-cases-check"
says = "the bit sent is"
