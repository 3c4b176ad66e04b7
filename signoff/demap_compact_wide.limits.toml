# The compact derivative with the wide channel store: the compact derivative at lower power (its
# function, clocks, edges, port budgets, slot of 139.968 x 99.900 um and gated macro clocks) with the
# channel store on two 256x64 macros in place of four 256x32. A 256x64 macro holds 16 kbit, twice
# the 8 kbit of a 256x32 or 128x64, so its assumed power for the static drop is twice their 1.6 mW.
# Its power under sustained traffic (the workload's data symbols) is held at most 78.0 mW.
# Corners, uncertainty, drop and layers as the 1.125 GHz block.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "demap_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Revision B's top floorplan: the top's wires keep their delays in ns.
[[timing.port]]
name = "tone_ready"
modes = ["func"]
output_ns = [0, 0.356]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0, 0.445]

[[timing.port]]
name = "llr_ready"
modes = ["func"]
input_ns = [0, 0.4]

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0, 0.52]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.2
macro_mw.fakeram7_128x64 = 1.6
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_tone_rate_mtps"
min = 4400

[[goal]]
figure = "die_area_um2"
max = 14000

[[goal]]
figure = "power_mw"
max = 78.0
