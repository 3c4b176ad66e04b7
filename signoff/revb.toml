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
keep = ["clock_tree", "outline", "logic", "pins"]
except = ["llr_valid", "llr_ready", "llr_first", "llr_last", "llr_data*"]
reason = "revision B moves the LLR bus from the east edge to the east half of the south edge"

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
