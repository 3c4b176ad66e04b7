# The 1.25 GHz speed grade of revision B: a fresh layout in revision B's outline, with every signal
# pin where revision B's abstract view has it. flow/settings.tcl reads this file last.

# FLOORPLAN
# Revision B's outline, whatever the netlist fills of it; its start utilization is stated, not set.
set fixed_core {152.01 108.54}
set pin_view handoff/revb/demap.lef

# POWER GRID
# At 800 ps the ground drop of the block's first grid (M5 at 5.4 um, M7 at 10.8 um, the core straps
# 2 um from each macro) reached 3.8% (sign-off, against 3%): 26.5 mV at a
# clock buffer on the top row of the pocket between the west pair macro and the south-west
# channel-store macro, 5 um along the M1 and M2 rails from the nearest M5 strap, and 19 to 21 mV
# over the MRC rows of lane 2 west of that macro. M5 straps at half the pitch put a strap and its
# via stack within 2.7 um of most rail points, and M7 straps at half the pitch double the vias from
# M6 up: 2.90% on the same layout. The macros' grids keep the core straps 1 um from each macro
# instead of 2, which gives the rails beside four banks the vias that they lacked (the grid
# generator's warnings), though not the worst point, whose row ends against a macro's grid 2.7 um
# from the nearest core strap. M6 keeps its pitch: its straps end at the west and east
# edges as supply pin shapes, which stay revision B's, as do the M9 straps. M8 is at its largest
# width already. The block's grid now has the same M7 straps and clearance, and keeps M5 at 5.4 um.
dict set pdn_straps M5 {0.12 0.072 2.7 0.3}
dict set pdn_straps M7 {0.544 0.544 5.4 2.7}
set pdn_macro_halo 1.0

# ROUTING
# The route takes the router's closing step once the stub-end blockages are gone, and stops on a
# loop on a clock net (record "Clock loops in the 1.25 GHz speed grade").
set spare_close_route 1
set stop_on_clock_loops 1
# The global route's repair also repairs the scan-enable tree, with the case analysis lifted as at
# placement, and keeps 10% of each slew limit in hand, as the wide channel store's does: without
# them the sign-off found 33 scan-enable pins of the output stage's skid entries at 0.3265 ns
# against 0.32 ns at SS.
set route_scan_enable_repair 1
set route_slew_margin 10

# SPARE CELLS
# Groups on a grid of at most 20 um, so that no cell is more than about 14 um from one. Each group
# holds the gates that a change of control logic takes (an enable gated or decoded, a select, a
# polarity, a signal delayed by a cycle), every input on a tie cell of its row and every output
# open. The flop is the design's own scan flop, on its area's clock.
set spare_pitch 20.0
set spare_macro_margin 0.5          ;# um kept free beside a macro
set spare_default_clock demap_clk
set spare_lower_row {{nand2 NAND2x1} {nor2 NOR2x1} {and2 AND2x2} {or2 OR2x2} {inv0 INVx1} {inv1 INVx1}
                     {buf BUFx2} {xor2 XOR2x1} {tie0 TIELOx1}}
set spare_upper_row {{aoi21 AOI21x1} {oai21 OAI21x1} {ao22 AO22x1} {flop SDFHx1} {tie1 TIELOx1}}
