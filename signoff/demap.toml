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

# Feed points: the chip's bumps on a 50 um grid, VDD and VSS alternating,
# each feeding the M9 straps of its net under its 16 um pad.
[power]
sources.VDD = [["M9", 27.5, 25.0], ["M9", 70.7, 75.0], ["M9", 81.5, 75.0], ["M9", 124.7, 25.0]]
sources.VSS = [["M9", 24.3, 75.0], ["M9", 67.5, 25.0], ["M9", 78.3, 25.0], ["M9", 121.5, 75.0], ["M9", 132.3, 75.0]]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_deint.u_write.write_gray", "u_deint.u_read.read_gray"]
reason = "Gray codeword pointers, each bit through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["demap_rst_n"]
to = ["u_sync_demap_rst_demap.u_first", "u_sync_demap_rst_dec.u_first"]
reason = "outside reset pin, synchronized into both domains straight from the pin"

[[crossing]]
scheme = "reset"
from = ["dec_rst_n"]
to = ["u_sync_dec_rst_demap.u_first", "u_sync_dec_rst_dec.u_first"]
reason = "outside reset pin, synchronized into both domains straight from the pin"
