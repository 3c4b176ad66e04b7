Spare cells in the 1.25 GHz speed grade
=======================================

The speed grade's base layers go to the chip's tapeout ahead of its metal,
so the layout was redone with spare cells (specification, section Spare
cells). This record gives the insertion, what had to change on the way, and
the figures against release 1.2's layout of the speed grade. Sign-off
figures are from the recorded whole run ``signoff run
signoff/demap_1250.toml --record`` on the layout of commit 2f6d26d with the
reissued views (SIGNOFF PASS, 30 passed, 13 of 13 planted faults caught);
release 1.2's are from its release notes. Own-check figures are from ``make
speed-own-checks-final speed-utilization speed-latency speed-xcheck-rtl
check-spares-1250`` on the same layout.

Insertion
---------

The spare stage (``flow/spares.tcl``) runs after global placement and scan
stitching and prints::

    spares: grid of 8 x 6 points, 19.00 x 18.09 um apart
    spares: column 5 row 2 left out, its nearest free place has a group
    spares: column 5 row 3 left out, its nearest free place has a group
    spares: 552 outputs with a VIA12 and an M2 stub
    spares: 46 groups, 644 cells, 2.08% of 30932 instances

The spare check on the final layout passes all ten of its checks: 46
groups of 14 as planned, every group within 7.1 um (x) and 5.5 um (y) of
its grid point, all 644 spares fixed where they were inserted, 1,196 inputs
on their own group's ties, 46 flops on ungated leaves (38 of ``demap_clk``,
8 of ``dec_clk``), 552 outputs open, each on its own stub, no spare in a
chain, and the farthest cell 13.20 um from a group centre (limit 15 um).

What changed on the way
-----------------------

- Coverage. The first insertion kept revision B's soft band along the south
  edge free of groups. The spare check then failed: 86 cells in the band, 63
  of them LLR output buffers, were up to 17.44 um from a group. The band now
  takes groups, and a grid point inside a macro or the keep-out places its
  group by the nearest cell instead of by the point itself, which had put
  column 7's bottom group above the keep-out and far from the cells west of
  it. The farthest cell is now 13.20 um away.
- Output stubs. Revision D's first layout failed the sign-off's ``frozen``
  check on ``layer/M1``: its router had put five new VIA12s on spare pins,
  and a VIA12's pad is M1. Spare inputs already have vias from their tie
  nets, so only the outputs lacked them. Each spare output now gets a net of
  its own with a VIA12 and a 54 nm M2 stub, fixed. The first stubs, on the
  track nearest the pin's middle, broke spacing to the scan flop's own M2
  shapes (258 router markers, all at the flops and the AO22s beside them);
  the stub now takes the nearest track clear of the cells' M2 shapes. The
  router then reported no marker, but the sign-off's ``routing`` check found
  100 end-of-line markers between stub ends and the tie nets and signal
  wires that the router had drawn beside them: the router keeps its wires
  clear of a fixed shape but not of its line ends. M2 blockages at the stub
  ends during the detailed route (25 nm past each end, 29 nm to each side),
  removed after it, cleared them all. The router's last count in the
  routing log then reads 1,379 markers on M2, every one between a spare's
  stub or tie wire and a stub-end blockage (1,288 on stub nets, 91 on tie
  nets, in ``6_2_route_drc.rpt`` of the release build); the blockages go
  after the route, and the sign-off's ``drc`` and ``routing`` pass.

Figures against release 1.2
---------------------------

====================================  ====================  ====================
figure                                with spares           release 1.2
====================================  ====================  ====================
setup, worst (SS)                     +39.2 ps              +25.0 ps
hold, worst (FF)                      +7.7 ps               +7.6 ps
static drop VSS / VDD                 2.67% / 2.09%         2.90% / 2.09%
power (workload, TT)                  110.5 mW              110.2 mW
of it macros                          91.9 mW               91.9 mW
cell area                             4,799.4 um2           4,701.4 um2
placed cells                          32,393                31,523
registers (spare flops aside)         4,557                 4,557
SLVT share (final netlist)            17.78%                17.82%
skew SS, demap_clk / dec_clk          34.9 / 15.9 ps        29.6 / 16.3 ps
skew FF, demap_clk / dec_clk          21.1 / 17.3 ps        21.6 / 17.3 ps
start utilization in the outline      49.54% (spares        49.12%
                                      counted)
tone inputs, SS setup (budget 445)    +138.0 ps             +132.3 ps
LLR outputs, SS setup (budget 520)    +254.8 ps             +264.9 ps
``llr_ready``, SS setup (budget 400)  +290.9 ps             +280.0 ps
tone rate (bench, workload)           4,986 Mtones/s        4,986 Mtones/s
latency (probe)                       13 demap cycles       13 demap cycles
====================================  ====================  ====================

``tone_ready``'s setup slack at SS reads +168.4 ps. The cell area grew by
98 um2, 69 um2 of it the spares themselves, and the other cells were
legalized around the fixed groups, so every path moved. The worst setup path is now +39.2 ps (``runs/worst_paths_1250.rst``).

The 46 spare flops add clock load: they sit at 220.7 to 250.2 ps of
insertion on ``demap_clk`` and 179.9 to 189.9 ps on ``dec_clk`` at SS,
inside the trees' spread, and the sign-off's clock power is 3.42 mW. The
ground drop, which had 0.1% of margin in release 1.2, came down to 2.67%. Its
worst point is again a macro clock buffer in the pocket between the west pair
macro and the south-west channel macro (``macro_clkbuf2693`` at 26.7,
41.0 um), so nothing was done to the grid.

The integrator's view check on the reissued views reads at most 1.2 ps
optimistic and 5.4 ps pessimistic (``make handoff-views-check
HANDOFF_REVISION=1250``), against 25.8 ps optimistic on release 1.2's.

Not checked
-----------

- The layout tool's wiring check reports four loops on clock leaf nets at
  M1, in this layout and in revision D's. They appeared with the stub-end
  blockages (the layout before them had none). The sign-off's ``routing``
  check (opens, shorts, rules) passes, and the loops were left.
- The spare check follows clocks, ties and scan paths in the netlist; the DEF
  is only held to agree with the netlist on the spare pins' nets.
