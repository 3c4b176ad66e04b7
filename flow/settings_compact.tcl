# The compact derivative of revision B: revision B's function, clocks, constraints and pin edges in
# the top's 139.968 x 99.900 um slot. flow/settings.tcl reads this file last.

# FLOORPLAN
# The slot is fixed on the site and row grid (2,592 sites by 370 rows); its start utilization is
# stated, not set.
set fixed_core {139.968 99.9}
set macro_plan stacked_pairs
set joint_channel $channel_min     ;# alignment crossbar and joint demappers before the banks
set lane_channel $channel_min      ;# lanes 1 and 3 between the channel macro columns

# PINS
# Revision B's edges: the LLR bus on the east half of the south edge, llr_first nearest the
# keep-out, 0.48 um apart on M5 tracks clear of the supply straps.
set llr_edge south
set llr_south_pitch 0.48
set llr_pin_margin 1.0
set llr_strap_clearance 0.072

# POWER GRID
# The speed grade's grid below M8: M5 and M7 straps at half the block's pitch, core straps 1 um
# from the macros. With the block's M8 and M9 mesh (10.8 um pitch) the VDD drop reached 3.09%
# (21.7 mV) at bank 6 in the northeast, 26 um from the nearest VDD bump: the mesh carries each
# bump's current that far. M8 and M9 carry nothing but supply, so their straps stand at the
# closest pitch that 2 um straps allow (1.125 um apart, against the 1.0 um that wide metal needs),
# 6.25 um, an eighth of the bump pitch, so that every bump of both rails lands on two or three
# straps of its net. VDD straps stand on the VDD bumps' centres.
dict set pdn_straps M5 {0.12 0.072 2.7 0.3}
dict set pdn_straps M7 {0.544 0.544 5.4 2.7}
dict set pdn_straps M8 {2.0 1.125 6.25 6.875}
dict set pdn_straps M9 {2.0 1.125 6.25 6.875}
set pdn_macro_halo 1.0

# PLACEMENT
set place_density 0.70

# ROUTING
# The route takes the router's closing step once the stub-end blockages are gone, and stops on a
# loop on a clock net (record "Clock loops in the 1.25 GHz speed grade").
set spare_close_route 1
set stop_on_clock_loops 1
# The global route's repair also repairs the scan-enable tree, with the case analysis lifted as at
# placement, and keeps 10% of each slew limit in hand, as the wide channel store's does: without
# them the sign-off found 9 inverters of the scan-enable tree at 0.3234 ns against 0.32 ns at SS,
# behind one INVx1 of the tree built at placement.
set route_scan_enable_repair 1
set route_slew_margin 10

# SPARE CELLS
# The speed grade's groups on a grid of at most 17 um, 9 columns by 6 rows in this outline. On a
# grid of 18 um (8 by 6) the layout of the mended pairing left five points on the banks out, and a
# cell between the bank columns and column 7 stood 15.04 um from the nearest group, against 15 um.
set spare_pitch 17.0
set spare_macro_margin 0.5
set spare_default_clock demap_clk
set spare_lower_row {{nand2 NAND2x1} {nor2 NOR2x1} {and2 AND2x2} {or2 OR2x2} {inv0 INVx1} {inv1 INVx1}
                     {buf BUFx2} {xor2 XOR2x1} {tie0 TIELOx1}}
set spare_upper_row {{aoi21 AOI21x1} {oai21 OAI21x1} {ao22 AO22x1} {flop SDFHx1} {tie1 TIELOx1}}
