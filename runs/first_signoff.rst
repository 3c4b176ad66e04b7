First full sign-off
===================

The routed block (floorplan C with 0.08 um between abutting macros, both
clock trees, global and detailed routing, fill and GDS) went through the
whole sign-off run four times. The first run failed only the static drop
and the record. The second, after the power grid and feed-point changes
below, failed only the record. A run with ``--record`` wrote
``runs/signoff.csv``, and a plain run of the committed tree (commit cc844a8)
then gave SIGNOFF PASS.

Static drop
-----------

The first run read::

    FAIL  ir           0 of 2 items passed, 494 s
            fail drop/VDD: 12.169 % (at most 3), 85.2 mV at u_deint.g_bank[2].u_bank.u_macro (101.92, 68.16)
            fail drop/VSS: 8.1431 % (at most 3), 57 mV at u_deint.g_bank[3].u_bank.u_macro (101.92, 40.08)

The workload's power was 100.8 mW, of which the macros drew 85.0 mW: the
sign-off adds the specification's 1.6 and 1.2 mW to what the macros'
Liberty views already draw (3.2 mW for a channel macro and 5.8 mW for a
bank at this clock). So the block runs at about 6 W/mm2, and the drop is an
estimate that rests on typical-only macro views.

The voltage map showed two parts. Over the whole block the drop was 20 to
40 mV, because each bump fed one 1.6 um box on one strap and each rail's
bumps stood 100 um apart. Over the banks it was 15 to 25 mV more, because
the core's M5 straps (5.4 um pitch) gave a 8.36 um wide bank only one strap
of each net to reach its eighteen M4 supply pins. Three things changed:

- Feed points model the chip's bumps as the plan intends: each rail on its
  own 50 um grid, offset by 25 um from the other, and each 16 um pad as
  points every 1.6 um along the straps beneath it
  (``flow/feed_points.py`` writes them from the DEF).
- M8 and M9 straps widened from 1.6 to 2.0 um, the widest the layer rules
  take, at the same 10.8 um pitch.
- A macro grid of M5 straps at 1.08 um pitch over every macro.

Each step was judged by running the sign-off's own drop script on a copy of
the layout with the new feed points, before routing the new grid in full.

==============================================  ========  ========
step                                            VDD       VSS
==============================================  ========  ========
first run: one point a bump, 100 um apart       12.17%    8.14%
pads on the straps, alternating bumps           6.3%      not run
each rail on its own 50 um grid                 4.37%     4.07%
and the wider M8/M9 and the macro M5 grid       2.25%     2.91%
second sign-off run                             2.23%     2.91%
==============================================  ========  ========

The worst VSS point is now a clock buffer at the north edge, far from the
VSS bumps; the worst VDD point is a bank.

Second run
----------

::

    PASS  slack        36 of 36 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 317 s
    PASS  drc          3 of 3 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  ir           2 of 2 items passed, 505 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=100.86 period_ns=0.88888 setup_slack_ns=0.041096 hold_slack_ns=0.002121 ...
    SIGNOFF FAIL demap (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ================  ================
figure                          first run         second run
==============================  ================  ================
setup slack, worst (SS)         +41.0 ps          +41.1 ps
hold slack, worst (FF)          +1.8 ps           +2.1 ps
clock skew                      19.9 ps           20.4 ps
static drop, worst rail         12.17%            2.91%
router violations               0                 0
placed cells                    29,917            29,913
==============================  ================  ================

Final run
---------

Commit cc844a8, ``signoff run signoff/demap.toml -j 10``, 8 minutes 17 s::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    5 of 5 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   13 of 13 items passed, 144 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  corners      11 of 11 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  bench        14 of 14 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 338 s
    PASS  exceptions   3 of 3 items passed, 338 s
    PASS  sdc          23 of 23 items passed, 338 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  macros       15 of 15 items passed, 405 s
    PASS  power        4 of 4 items passed, 410 s
    PASS  gatesim      20 of 20 items passed, 416 s
    PASS  rtl          7 of 7 items passed, 433 s
    PASS  drc          3 of 3 items passed, 446 s
    PASS  ir           2 of 2 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

- Antennas: the kit has no antenna rules (N/A).
- DRC ran on 36 of the die's 176 windows, as the sign-off samples a die of
  this size; 27,354 markers lie in rules that stock blocks also break.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck, and the macros are black boxes.
- Hold at FF has only 2.1 ps to spare, into a macro input; the flow's hold
  margin is 5 ps against its own extraction.
