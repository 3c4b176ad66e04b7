include = "signoff/demap.limits.toml"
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

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
