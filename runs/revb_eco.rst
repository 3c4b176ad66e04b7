Revision B
==========

The ECO ran once on the base routed database (commit 83b371d, ``make
revb``) and its first sign-off run passed, so no change to the ECO followed.
Three runs gave the same DEF and netlist.

The base floorplan had kept the east half of the south edge free of pins,
with a soft placement blockage 15 um tall along it, and the placed base
design timed with revision B's budgets at the base pins had kept 225 ps on
the LLR outputs (``port_budgets_revb.rst``). So the ECO only had to move the
pins and their port buffers and buffer the longer wires from the output
registers, which stay by the east edge.

==========================================  ============  ============
figure                                      base          revision B
==========================================  ============  ============
LLR pins                                    east edge     south edge, 87.1 to 136.0 um
cells added / moved / resized               -             33 / 104 / 55
share added or moved (limit 3%)             -             0.46%
setup slack, worst (sign-off)               +41.1 ps      +41.3 ps
hold slack, worst (sign-off)                +2.1 ps       +2.2 ps
tone inputs against the budget (flow)       356 ps        445 ps: +250.4 ps
LLR outputs against the budget (flow)       400 ps        520 ps: +196.2 ps
``llr_ready`` (400 ps, flow)                -             +278.2 ps
clock skew, demap_clk / dec_clk (SS)        20.7 / 19.1   20.7 / 18.5 ps
wire length                                 172,128 um    179,851 um
static drop, worst rail                     2.91%         2.91%
==========================================  ============  ============

The sign-off's frozen check compared the ECO's layout with the base routed
DEF: the clock tree, the outline and the logic are unchanged (only sizes and
buffers differ), and the pins differ only on the LLR bus, which the
``[frozen]`` table excepts with its reason. The ECO netlist is proved equal
to the unchanged RTL (``make revb-equiv``).

::

    PASS  frozen       5 of 5 items passed, 151 s
            note: pins: frozen.except allows 100 changes
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... setup_slack_ns=0.041259 hold_slack_ns=0.002215 ... eco_cells_pct=0.45749
    SIGNOFF PASS demap-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A plain run of commit 6a5d451 (``signoff run signoff/demap.toml -D
variant=revb -j 6``), with the record compared, then gave::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  placement    4 of 4 items passed, 163 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  frozen       5 of 5 items passed, 195 s
    PASS  crossings    5 of 5 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  lvs          7 of 7 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  electrical   13 of 13 items passed, 329 s
    PASS  corners      11 of 11 items passed, 330 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  exceptions   3 of 3 items passed, 562 s
    PASS  clocks       16 of 16 items passed, 562 s
    PASS  constrained  19 of 19 items passed, 562 s
    PASS  sdc          23 of 23 items passed, 563 s
    PASS  bench        14 of 14 items passed, 563 s
    PASS  rtl          7 of 7 items passed, 600 s
    PASS  macros       15 of 15 items passed, 624 s
    PASS  gatesim      20 of 20 items passed, 627 s
    PASS  power        4 of 4 items passed, 629 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 840 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS demap-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks on the ECO netlist and database passed: 8 chains
and 4,367 flops shifted, no control output unknown after reset, SLVT
13.96%, skew 20.7 and 18.5 ps at SS.

The detailed router redrew pin patches on about 7,000 nets it was not asked
to touch, clock nets among them, but rerouted no segment of the tree. The
layout check of the base floorplan (no pins on the south edge) does not
apply to revision B and was not run on it.

Later changes
-------------

The closure changed the ECO after this record. Its detailed route now
routes only the 288 nets that the ECO changes and holds every other wire,
so no clock net differs from the base, and revision B has a layout check of
its own. The base under it gained hold margin at the macro inputs. The
closure record gives the figures of both, with the sign-off runs of commit
0cf66f9.
