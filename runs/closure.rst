Closure under the locked outline
================================

The locked limits gained a goal on ``die_area_um2`` of at most 16,500 um2,
the 152.01 x 108.54 um outline that 48% starting utilization at 1.4:1 gives
from the frozen netlist. The outline was already that size, so the goal
passes at 16,499.2 um2 in both revisions. The closure then took in these
changes. Hold repair gives the macro inputs more margin, revision B routes
only the nets it changes and has a layout check of its own, and the frozen
table now covers placement, so the SRAMs are held too. Further draws of the
DRC windows then found the router's M1 wires breaking a via rule, so the
detailed route keeps off M1, and the hold margin was raised to what
detailed routing leaves. The whole sign-off runs of both revisions on commit
4401ca7, with ``--record``, ended with SIGNOFF PASS.

Hold into the macros
--------------------

The first full layout met hold by 2.1 ps at FF (2.5 ps in revision B), at
macro inputs, where all ten paths of revision B's hold report ended. Each runs from
a register through one inverter to a data or address pin, which the macros'
typical-only views give a flat 50 ps of hold at every corner. The flow's own
timing read these paths about 2 ps slower than the sign-off's extraction,
and the two worst had 631 and 729 ps of setup slack at SS (``make
path-margin``).

So hold repair at global route now gives the 22 macro clock pins an
uncertainty 12 ps over the clocks' own 8 ps, and takes it off again after.
The flow checks first that the clocks' own value leaves every macro input's
hold slack unchanged, since a pin's uncertainty replaces its clock's. The
repair added 423 buffers where it had added 20, and the worst hold path
moved to a scan connection. A trial on a copy of the tree database at 4
threads gave the same figures before the change was taken.

=====================================  ==================  ==================
figure (base revision)                 before (cbd350e^)   after (0cf66f9)
=====================================  ==================  ==================
setup slack, worst (sign-off)          +41.1 ps            +41.0 ps
hold slack, worst at FF (sign-off)     +2.1 ps             +5.3 ps
hold, ``raddr_in[4]`` of bank 7        +4.1 ps (flow)      +28.8 ps (flow)
hold buffers, tree and global route    369 + 27            369 + 430
placed cells                           29,913              30,316
cell area                              4,486.1 um2         4,517.7 um2
wire length                            172,128 um          172,580 um
power (TT, workload)                   100.9 mW            100.9 mW
SLVT share (final netlist)             13.86%              13.67%
=====================================  ==================  ==================

Revision B's own wiring
-----------------------

The earlier ECO ran the base flow's full detailed route on the patched
database. The router then redrew pin patches on nets it had not been asked
to touch. Compared net by net with the base routing
(``scripts/compare_routing.py``), that revision B differed on 6,942 nets, 94
of them clock nets, mostly a lost M1 stub or a new M2 patch at a leaf.

The detailed route of the ECO now runs in a scratch database read from the
ECO's DEF, in which every net outside the ECO's list has its wires as
special wires, fixed for both routers. The new wiring of the 288 listed nets
is spliced into the ECO's DEF, and the base flow's finish stage takes it on
(``eco/README.rst``). The router reported no violation and the finish stage
no wiring fault.

================================================  ==========  ==========  ==========
figure                                            earlier     0cf66f9     4401ca7
================================================  ==========  ==========  ==========
nets whose wiring differs from the base           6,942       235         236
clock nets among them                             94          0           0
nets new in revision B                            33          33          33
nets rerouted (sign-off ``frozen``)               not read    268         269
changed nets outside the ECO's list               not read    0           0
================================================  ==========  ==========  ==========

The sign-off's ``nets_rerouted`` is the changed nets and the 33 new ones.
Of the 288 nets in the ECO's list, 19 came out wired exactly as before
(4401ca7). ``make revb`` runs the comparison with the ECO's list, and it fails
on any clock net that differs and on any changed net outside the list. It
was seen to fail on a DEF in which one clock net's wire was moved by a
track, and on one signal wire moved outside the list (``make
revb-checks-bad``).

Revision B's layout check
-------------------------

``flow/check_layout_revb.py`` checks revision B's routed DEF against the
base's, and ``make revb`` and ``make signoff`` run it. On commits 0cf66f9
and 4401ca7 all six items passed:

- all 100 LLR pins on M5 along the south edge, in its east half, from
  87.132 to 135.996 um, in the base's order from the keep-out;
- ``llr_first`` 1.014 um west of the keep-out, against the ECO's 1 um
  margin plus one pitch;
- the other 108 pins identical to the base in net, layer, place and shape;
- the 14 macros identical in name, master, place and orientation;
- no cell, pin or wire inside the keep-out.

It was seen to fail on a macro moved by one site, on an LLR pin in the west
half of the south edge and on five other broken DEFs. The sign-off's
``[frozen]`` table also keeps ``placement`` now. Only the 105 cells that the
ECO moves are excepted by name, so a moved macro fails the sign-off too.

ECO size
--------

The specification counts cells added or moved. Resized cells keep their
place and are listed beside them. Commit 4401ca7:

==========================================  ======  ======================
cells (of 30,482 placed)                    count   share
==========================================  ======  ======================
added                                       33
moved (100 port buffers, 5 inverters)       105
added or moved (limit 3%)                   138     0.45% (sign-off goal)
resized, in place                           55
every changed instance                      193     0.63%
==========================================  ======  ======================

DRC windows and M1
------------------

Each sign-off run applies the DRC deck to 36 of the die's 176 windows.
Runs of commit d22d095 with ``--only drc --seed 1`` and ``--seed 2`` failed
in both revisions on rule V0.M1.AUX.3, which stock blocks never break, at
(18.55, 31.73) and (23.12, 75.47) um. There the router had laid an M1 wire
over a cell's M1 pin 3 nm off the pin's centre, so M1 around the cell's V0
was wider than the via. The default draw had not reached
those windows, nor had ``--seed 3`` on the base revision. The flow's
detailed route had been allowed M1, against the specification, which leaves M1 to the cells; 11,583 M1 segments had been
drawn. The detailed route now starts at M2 and the pins are reached by
vias.

Revision B's scratch route, held to its neighbours' wires and kept off M1,
then ended with three end-of-line violations on M2 between a new slew
buffer and the abutting cell. The ECO now keeps a free site on each side
of every new cell, and the route closed with none. The ECO can also release
a held signal net that stands in a violation and route it again; it needed
none.

Keeping off M1 cost the scan connections 2 ps of hold: sign-off hold fell
to +3.4 ps at FF (commit 20de3e4), where the flow's repair had aimed at
5 ps on global routes. The hold margin of the repair at the tree and at
global route was raised to 9 ps. A trial of that margin at global route
alone, on a copy of the tree database, gave +5.2 ps; the committed flow,
which also repairs at the tree with it, gives +7.6 ps.

==========================================  ==========  ==========  ==========
figure (base revision, sign-off)            0cf66f9     20de3e4     4401ca7
==========================================  ==========  ==========  ==========
M1 wire segments                            11,583      0           0
V0.M1.AUX.3, ``--seed 1`` and ``2``         1 and 2     0 and 0     0 and 0
setup slack, worst                          +41.0 ps    +37.9 ps    +38.9 ps
hold slack, worst at FF                     +5.3 ps     +3.4 ps     +7.6 ps
hold buffers, tree and global route         369 + 430   369 + 430   535 + 430
placed cells                                30,316      30,316      30,482
cell area                                   4,517.7     4,517.7     4,531.7 um2
wire length                                 172,580     172,850     172,930 um
power (TT, workload)                        100.9 mW    100.9 mW    101.0 mW
==========================================  ==========  ==========  ==========

The further draws were ``--seed 1`` and ``--seed 2`` for both revisions on
4401ca7, and on 20de3e4 the same and ``--seed 4`` on the base revision; all
passed.

Sign-off
--------

Commit 4401ca7, ``signoff run signoff/demap.toml -j 5 --record`` and the
same with ``-D variant=revb``, in a clean clone beside the build, with the
planted faults. Base revision::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 116 s
    figures: ... die_area_um2=16499 ... cell_area_um2=4531.7 wire_length_um=1.7293e+05
      power_mw=100.96 period_ns=0.88888 setup_slack_ns=0.038874 hold_slack_ns=0.00761 ...
    SIGNOFF PASS demap-base: 30 passed; not applicable: frozen, antenna, levels, record

Revision B::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 222 s
            note: pins: frozen.except allows 100 changes
            note: placement: frozen.except allows 105 changes
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 126 s
    figures: ... die_area_um2=16499 ... cell_area_um2=4534.4 wire_length_um=1.8073e+05
      power_mw=101.03 period_ns=0.88888 setup_slack_ns=0.038868 hold_slack_ns=0.007635 ... eco_cells_pct=0.45224
    SIGNOFF PASS demap-revb: 31 passed; not applicable: antenna, levels, record

The project's own checks on both final netlists and databases passed:
8 chains and 4,367 flops shifted, no control output unknown after reset,
SLVT 13.60% and 13.70%, skew 20.1 and 19.6 ps (20.2 ps in revision B) at
SS, latency 12 demap cycles. The worst paths of both revisions are in the
worst-path record.
