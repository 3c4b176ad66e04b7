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
