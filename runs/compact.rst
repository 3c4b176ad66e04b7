Compact derivative
==================

The compact derivative is revision B's function laid out afresh in the top's
139.968 x 99.900 um slot (2,592 sites by 370 rows, 13,982.8 um2), with
revision B's RTL, constraints, budgets and pin edges and the speed grade's
spare cells (specification, Compact derivative). It starts at 56.97%
utilization with the spares, against the 48% that sizes the block, by the
slot's design. Its own synthesis with revision B's budgets gave 27,481 cells
(3,899.5 um2), 22 um2 less than the base revision's.

The whole sign-off run (``signoff run signoff/demap_compact.toml --record``)
ends SIGNOFF PASS with 14 of its 14 planted faults caught (the fifteenth is
planted only at a release run), and the own checks (``make
compact-own-checks``) pass. A sixteenth fault, an LLR pin off its edge, came
with commit e64783f, and release 1.4's release run caught all 16.

.. image:: demap_compact_place.png

Floorplan
---------

Two 42 um channel macros in one column leave 15.9 um, under a pair macro's
21.6 um, and a column of four banks is taller than the slot. The pair macros
therefore stand one above the other between the channel store and the banks,
14 um apart so that the gap between the north and south channel macros runs
on between them, pins east toward the joint channel. The banks take three
columns of three, three and two, flush north, and the rows under them hold
the LLR output stage over the LLR pins. Columns A and B face each other
across the bank channel, and column C backs onto B and faces the strip over
the keep-out. The specification's Compact derivative section derives each
place and channel.

Each floorplan was judged at placement and global route:

=====================================  ============  =================  ======================================
floorplan                              placed WNS    global route       what was read
                                       (demap_clk)   overflow (first /
                                                     after repair)
=====================================  ============  =================  ======================================
first: lane and joint channels 12.6    +36.2 ps      not routed         the picture: the block's channel rule
and 12 um                                                               had blocked both channels
channels 14 um, pair macros abutting,  +35.6 ps      35 / 25            the congestion report: bank 7's south
third bank column south                                                 end stood 0.7 um above the keep-out,
                                                                        the strip's only way out below M5;
                                                                        the gap between the channel macros
                                                                        ended at the pair macros
pair macros 14 um apart, third column  +35.6 ps      18 / 6             the six edges lay over the east
north                                                                   channel macro at the north edge,
                                                                        under the clock, reset and scan
                                                                        enable pins
north pins off the channel macros      +35.6 ps      17 / 0             detailed route started
the same with M8 and M9 at 6.25 um     +38.2 ps      17 / 15            15 edges in one gcell row over the
(the recorded layout, below)                                            east channel macro's north end, all
                                                                        with free tracks; detailed route
                                                                        closed there without a marker
=====================================  ============  =================  ======================================

At global route the fourth floorplan read +22.2 ps of setup at SS (with
the 10 ps kept for detailed routing) and +9.0 ps of hold at FF, and the
recorded layout +21.5 ps and +9.0 ps. In both the tightest area was 95% of
what detailed routing can fill (GRT-9011), and no part of the die was above
100%. The recorded layout's detailed route started with 15 edges over the
adjusted capacity (the 25% of each layer held back), which the other
floorplans did not do, and it was not routed again without them.

What failed on the way
----------------------

The first detailed route and sign-off of the last floorplan gave SIGNOFF
FAIL on two checks:

- ``routing``: one end-of-line marker (three keep-out and one spacing
  entry) between the stub of ``spare_c3r3_nand2`` and the tie wire of its
  group, at (62.026, 54.387) um, and the layout tool's wiring check listed
  three loops on clock leaf nets at M1, as the speed grade's route has four.
  The record of the speed grade's clock loops found the cause: with the
  stub-end blockages the route never closes and the router skips its
  closing step. The route stage now takes that step once the blockages are
  gone and stops on any loop on a clock net. It printed ``0 markers after
  the closing step``, ``0 wiring faults`` and ``no loop on the 322 clock
  nets``, and the sign-off's ``routing`` check passes.
- ``ir``: 3.09% (21.7 mV) on VDD at bank 6, with the block's M8 and M9
  mesh at 10.8 um pitch. The drop rose steadily from the VDD bumps at
  y = 60 um toward the northeast corner, 26 um away, so the mesh, not the
  rails, carried it. M8 and M9 carry nothing but supply, so their straps now
  stand at 6.25 um pitch (1.125 um apart, where wide metal needs 1.0 um), an
  eighth of the bump pitch. Every bump lands on two or three straps of its
  net. VDD then reads 1.97% (13.8 mV) at the same bank and VSS 1.74%.

Against revision B
------------------

Figures from the compact derivative's recorded sign-off run and own checks,
against revision B's release 1.3 run (``build/signoff/demap-revb``) and own
checks on its routed layout.

================================================  ==================  ==================
figure                                            revision B          compact
================================================  ==================  ==================
outline (um), die area (um2)                      152.01 x 108.54,    139.968 x 99.900,
                                                  16,499.2            13,982.8
start utilization                                 48.01%              56.97% (spares in)
setup, worst (SS)                                 +38.9 ps            +40.7 ps
hold, worst (FF)                                  +7.6 ps             +6.6 ps
``tone_*`` / ``tone_ready`` (SS setup)            +247.7 / +263.3 ps  +224.6 / +329.7 ps
``llr_*`` / ``llr_ready`` (SS setup)              +206.8 / +290.8 ps  +253.3 / +290.1 ps
static drop VDD / VSS                             2.23% / 2.91%       1.97% / 1.74%
power (workload)                                  101.03 mW           101.19 mW
cell area                                         4,534.4 um2         4,557.7 um2
placed cells (logic cells)                        30,515 (27,710)     30,541 (27,472)
total wire length                                 180,734 um          171,713 um
SLVT share (final netlist)                        13.70%              13.94%
skew, demap_clk / dec_clk (SS)                    20.1 / 20.2 ps      32.9 / 10.1 ps
insertion, demap_clk (SS, min / mean / max)       211.8 / 221.6 /     228.9 / 244.4 /
                                                  231.9 ps            261.8 ps
insertion, dec_clk (SS, min / mean / max)         180.7 / 187.9 /     184.5 / 190.1 /
                                                  200.9 ps            194.6 ps
spare cells                                       none                45 groups, 630 cells
================================================  ==================  ==================

The worst setup path is a joint demapper's metric stage, as in revision B.
The demap clock's tree is longer and wider in the compact layout, because
its registers stand on both sides of the channel-macro and pair-macro
columns and the tree reaches them around the macros. The LLR outputs gain
46 ps, since the output stage stands over its pins.

Router and rule check
---------------------

The router's last count, 1,351 markers before the stub-end blockages are
removed, is all against those blockages (1,170 shorts and 181 end-of-line
markers on M2), as in the speed grade. After their removal the closing step
left none. The layout tool's final rule check (``6_final_drc.rpt``) lists
one zero-height end-of-line marker at the VSS rail beside the keep-out,
(124.950, 0.000) to (124.968, 0.000) um on M2, as in all five released
layouts. The sign-off's ``drc`` and ``routing`` checks pass, and ``drc``
also passes on two further window draws (``--only drc --seed 1`` and
``--seed 2``, 3 of 3 items each).

Not checked
-----------

- The figures through the macros (timing at the macro pins, power, drop)
  rest on the macros' typical-only views, as for every revision.
- The paths in the specification's comparison table come from the flow's
  extraction at SS, not the sign-off's.
