Clock loops in the 1.25 GHz speed grade
=======================================

The speed grade carries spare cells whose open outputs each end in a fixed
VIA12 and a 54 nm M2 stub. During the detailed route every stub end holds an
M2 blockage (25 nm past the end, 29 nm to each side), which the route stage
removes afterwards (record "Spare cells in the 1.25 GHz speed grade"). The
layout tool's wiring check lists four loops on clock leaf nets at M1 in the
speed grade's ``6_2_route.odb`` and ``6_final.odb``, and the same four in
revision D's, which is a metal-only change on them. This record finds them, gives their
cause and what a spare stage must do about them, and adds a gate that stops
a route with a loop on a clock net. The speed grade's layout is not changed.

The four loops
--------------

Every loop lies inside the CLK pin of one large clock gate (``ICGx8DC``,
``ICGx6p67DC``). That pin is an M2 bar along the cell, joined by the cell's
own V1s to six M1 shapes, one V1 each. Two of those shapes are U shapes
whose second finger has no V1. The router entered the pin with a VIA12 on
such a finger and jogged 9 to 27 nm on M2 to a VIA23 on an M3 track. Both
vias lie on the pin's own M2 bar, so the finger, the U, the cell's V1, the
bar and the router's VIA12 close a ring. Places are the VIA12's centre in
um, and the distance is from there to the nearest stub-end blockage of the
route.

==============================  =====  ================  =================================  ===========  ===========================
net                             layer  place             pin (master, orientation)          VIA23 at x   nearest blockage (stub)
==============================  =====  ================  =================================  ===========  ===========================
``clknet_leaf_2_demap_clk``     M1     (22.842, 88.407)  ``g_lane[1].u_mrc.u_gate_e2``      22.869       6.40 um (``spare_c1r4_ao22``)
                                                         CLK (``ICGx8DC_..._SL``, FS)
``clknet_leaf_6_demap_clk``     M1     (40.554, 21.753)  ``g_lane[3].u_mrc.u_gate_e2``      40.545       7.67 um (``spare_c2r1_nand2``)
                                                         CLK (``ICGx8DC_..._SL``, N)
``clknet_leaf_14_demap_clk``    M1     (50.220, 61.173)  ``u_pair_buf.u_gate_bypass_late``  50.193       2.51 um (``spare_c2r3_flop``)
                                                         CLK (``ICGx8DC_..._L``, N)
``clknet_leaf_17_demap_clk``    M1     (25.434, 98.127)  ``u_ingress.u_gate_config``         25.461       0.97 um (``spare_c1r5_flop``)
                                                         CLK (``ICGx6p67DC_..._L``, FS)
==============================  =====  ================  =================================  ===========  ===========================

No loop touches a blockage, a stub or a spare cell. Of the 44 clock gates'
CLK pins in the layout, 29 are entered by a VIA23 on the bar alone, 5 by an
M2 wire onto the bar, 6 by a VIA12 on a finger that the bar does not cover,
and these 4 by both a VIA12 and a VIA23.

Cause
-----

The router draws such rings and opens them again in its closing step, which
mends the last markers in small windows. It takes that step only when
the route closes, and with the stub-end blockages it cannot. Every stub
meets its own blockages: the release route ends with 1,379 markers, 1,104
shorts of the 552 stubs against their two end blockages, 184 end-of-line
markers between a stub and its blockage and 91 shorts of tie wires against
a blockage. The router then reports that the layout does not close and
lists the four loops as not counted.

Copies of ``6_1_route_global.odb`` were routed at 4 threads (9 to 12 s each),
counting the markers that OpenROAD's rule check (``drt::check_drc``)
finds at the stub ends once the blockages are gone:

================================  =============  ============  =====  ==================
route                             router's last  closing step  loops  markers at stub
                                  count                               ends
================================  =============  ============  =====  ==================
release (blockages as made)       1,379          not taken     4      0
copy, blockages as made           1,379          not taken     4      not counted
copy, no blockages                0              taken         0      104
copy, blockages 18 nm clear of    81             not taken     5      not counted
the stub ends
release, closing step taken       0              taken         0      0
after the blockages went
================================  =============  ============  =====  ==================

The copy with the blockages gave the release route wire for wire. Without
them the route closed, the closing step solved four windows and opened a
ring on one net, and the four CLK pins kept the same VIA23 without the
VIA12. The 104 markers (26 end-of-line spacing, 78 end-of-line keep-out) are
those that the blockages were made to clear. Blockages 18 nm clear of the
stub ends take away the stubs' own markers, but 72 markers stay between tie
wires and blockages at spare inputs that can only be entered through a
blockage, so that route did not close either.

On a copy of the released ``6_2_route.odb`` the closing step solved four
windows, one at each loop, and took out each loop's VIA12 and M2 jog. It
changed one more net (``net1864``, an M3 jog made M2, 5.5 um from the
nearest stub) and left no marker and no wiring fault. The rule check then
found no marker at a stub end and the same 236 markers elsewhere as on the
release.

What a spare stage must do
--------------------------

A spare stage must keep the stub-end blockages through the detailed route,
since they clear the stub-end markers, and must take the router's closing
step on the routed design after it removes them. The closing step then
opens the rings, and since the router sees no marker at a stub end, it has
no cause to move wires there. Only after that step is the wiring check
taken. A change of the blockages alone does not serve, because the route
still does not close. The change needs a hook for the closing step (the
layout tool's own command) and one call in the route stage, after the
blockage removal. The route stage takes the step, and stops on a loop on a
clock net, only for a layout whose settings ask for it (``spare_close_route``,
``stop_on_clock_loops``), so the released layouts' route stages give the same
databases as before, byte for byte (base and speed grade rerun at 8
threads). The compact derivative is the first layout routed with both.

The released speed grade stays as it is. Opening its rings would remove
four VIA12s, whose pads are M1, and M1 is frozen for revision D. The
sign-off's ``routing`` check passes with the loops, which stay open.

Gate
----

``flow/clock_loops.tcl`` reads a routed database (``LAYOUT_DIR`` and
``CLOCK_LOOPS_ODB``, by default ``6_2_route.odb``) with its constraints. It
takes as clock nets those whose driver, a cell output or an input port,
carries a clock, and lists every loop that the wiring check finds on one of
them. It fails on any such loop, and also when the wiring check is missing
or its report cannot be read line by line, when the database is missing,
and when no clock net is found. ``make -f Makefile -f flow/clock_loops.mk
clock-loops THREADS=4`` printed on the base layout::

    clock_loops: 6_2_route.odb of build/demap, 308 clock nets, 0 loops, 0 of them on clock nets
    PASS clock_loops: no loop on a clock net

``clock-loops-stops-1250`` passes only if the gate fails on the speed grade
with its loop message, and printed::

    expect a failure: four loops on the speed grade's clock leaf nets
    FAIL clock_loops: 4 loops on clock nets
    clock_loops: loop on clknet_leaf_2_demap_clk (demap_clk) at M1 (22.842, 88.407)
    clock_loops: loop on clknet_leaf_6_demap_clk (demap_clk) at M1 (40.554, 21.753)
    clock_loops: loop on clknet_leaf_14_demap_clk (demap_clk) at M1 (50.22, 61.173)
    clock_loops: loop on clknet_leaf_17_demap_clk (demap_clk) at M1 (25.434, 98.127)
    clock_loops: 6_2_route.odb of build/demap_1250, 344 clock nets, 4 loops, 4 of them on clock nets

Revision D's ``6_2_route.odb`` fails the same way with the same four loops,
and revision B's and C's pass. The gate also failed, each time with its own
message, without the layout hooks, on a missing database, on a damaged
database, on a report with a line added, on a count one above the listed
faults and under constraints without clocks.

In the route stage
------------------

The compact derivative's route stage (``make compact-route``) printed::

    route_detail: 1080 stub end blockages removed
    route_detail: 0 markers after the closing step
    route_detail: 1351 violations, 0 wiring faults
    route_detail: no loop on the 322 clock nets

Its first route, before the stage took the closing step, had shown three
loops on clock leaf nets at M1 and one end-of-line marker between a stub and
a tie wire (``spare_c3r3``) in the sign-off's ``routing`` check, as the
speed grade's route would have. The 1,351 are the router's count before the
blockages went, all against them, as in the speed grade.

Not checked
-----------

- The markers at stub ends were counted with OpenROAD's rule check near the
  stubs, not with the sign-off's ``routing`` check. It found 104 on the
  route without blockages, where the sign-off had found 100 on an earlier
  route.
- The router does not print where its closing step worked in a full route.
  That it opened the same four rings in the route without blockages rests on
  its count of four windows and on the four pins' vias.
- The released speed grade and revision D keep their four loops: their
  layouts are not routed again.
