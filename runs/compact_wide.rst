Compact derivative with the wide channel store
==============================================

The compact derivative with the wide channel store (``demap-compact-wide``)
is the compact derivative at lower power's function, slot, pins, bumps,
banks, pair macros and gated macro clocks with its channel store on two of
the kit's 256x64 single-port macros in place of four 256x32 (specification,
Compact derivative with the wide channel store). Its RTL is the compact
derivative at lower power's under the define ``DEMAP_CHAN_STORE_WIDE``
(``rtl/files_wide.f``, ``design_wide.json``); without the define the
compact derivative at lower power synthesizes to the same netlist byte for
byte (checked against a build of release 1.5's commit).

The recorded whole sign-off run (``signoff run
signoff/demap_compact_wide.toml --record``, on the layout of commit 3bd76e3)
ends SIGNOFF PASS, 30 passed, with 18 of its 18 planted faults caught (a
nineteenth is planted only at a release run), and its own checks (``make
compact-wide-own-checks``) pass. Its power under sustained traffic is
75.34 mW against the goal of at most 78.0 mW, and 81.89 mW for the compact
derivative at lower power over the same window. That saving rests on the
macros' views (below).

.. image:: demap_compact_wide_final.png

The routed layout, with the 20 macro clock gates ringed in red (``make
compact-wide-pictures``). The two channel macros stand in one column left of
the pair macros; the north one ends 1.084 um under the north edge.

.. image:: demap_compact_wide_place.png

The placed layout with the macros named.

The floorplans judged
---------------------

The numbers that bind, from the compact derivative's pins and floorplan:
the north pins' shapes are 0.084 um deep; a macro stands under a pin when
its footprint widened by 1 um overlaps the pin's shape, so a 16.72 um macro
flush north needs 18.72 um between pins, and the 17.0 um between
``dec_rst_n`` (42.456 um) and ``scan_in[4]`` (59.472 um) is too little:
flush north, a channel macro fits only east of 81.0 um, where the banks
stand. East of the pair macros' west edge the compact derivative needs
84.9 um, so the pair macros stay at x 54.972 um, as do the banks. Both
floorplans judged therefore keep the banks and pair macros and stand the two
channel macros in one column, the south one flush south and the north one
lowered under the north pins (its top at 98.784 um, 14.78 um above the south
macro's top):

- Column (chosen): the column backs onto the pair macros at x 38.124 um,
  pins west toward the lanes, which stand west of it at their halves of the
  macros' read pins, with the ingress at the west edge.
- West: the column at the west edge at x 1.134 um, 1.084 um in from the tone
  pins, mirrored (pins east), with the lanes between it and the pair macros;
  the tone pins' wires reach the ingress over the macros
  (``flow/settings_compact_wide_west.tcl``).

Each was taken through global route (``make compact-wide-route-global
THREADS=8``; ``make compact-wide-west-route-global THREADS=6``), with the
group slacks of ``make compact-wide-group-slacks`` (worst setup at SS with
placement parasitics, on the placed database and on the one after global
routing's repairs) and the placed pictures read:

============================================  ==================  ==================
figure (placed / after global route)          column (chosen)     west
============================================  ==================  ==================
setup WNS, ``demap_clk`` (stage report)       +41.0 / +29.8 ps    +35.9 / +20.5 ps
setup WNS, ``dec_clk``                        +271.7 / +208.4 ps  +271.5 / +226.4 ps
hold buffers after the tree                   695                 933
``demap_clk`` / ``dec_clk`` skew after the    52.1 / 15.7 ps      55.6 / 40.9 ps
tree (SS)
channel read (from the channel macros)        +583.7 / +596.8 ps  +583.0 / +571.0 ps
channel write (into them)                     +300.1 / +234.9 ps  +274.8 / +219.9 ps
pair read / pair write                        +340.8 / +307.4,    +358.3 / +316.6,
                                              +458.3 / +340.8 ps  +392.7 / +319.8 ps
bank write / bank read                        +421.4 / +363.7,    +429.6 / +368.9,
                                              +530.8 / +525.2 ps  +531.5 / +514.8 ps
inputs / outputs                              +340.4 / +232.3,    +324.6 / +215.2,
                                              +223.7 / +211.1 ps  +273.9 / +243.6 ps
worst path, group slacks' parasitics          +41.0 / +31.5 ps    +35.9 / +15.5 ps
global route overflow, first / after repair   0 / 0               0 / 0
============================================  ==================  ==================

The column leaves 9 ps more setup slack at global route and a quarter fewer
hold buffers after the tree. In the west plan the lanes and the joint
demappers' inputs share the middle of the die, the pair macros stand apart
with empty halos, and the ``dec_clk`` tree's skew rose to 41 ps; its worst
path (a pair buffer's aligned sample into a joint demapper's E7 metric) had
15.5 ps left. The column was chosen. Neither floorplan starts the global
route with an edge over capacity: the compact derivative's 15 edges over the
east channel macro's north end (review finding R6.2) are gone, since no
macro reaches the north edge west of the pair macros and joint demapper 1's
E7 and E8 stages now stand on the same side of the column.

Global placement alone puts 6 cells into the keep-out, which detailed
placement moves out, so the layout check, which holds the keep-out empty,
runs on the placed database in CI (``make
check-layout-compact-wide-placed``), not on the global placement.

Clock tree (review finding R7.1)
--------------------------------

The gates one level higher (``flow/settings_compact_wide_gates.tcl``,
``make compact-wide-gates-route-global THREADS=8``) against where the compact
derivative at lower power hangs them:

=======================================  ===================  ===================
figure (after the tree, SS)              one level above the  one level higher
                                         leaf (kept)
=======================================  ===================  ===================
hold buffers                             695                  1,492
``demap_clk`` macros against the         -38.0 to +13.2 ps    -92.7 to -16.3 ps
registers' mean
``dec_clk`` macros against the mean      -18.1 to +1.8 ps     -98.8 to -72.3 ps
skew, ``demap_clk`` / ``dec_clk``        52.1 / 15.7 ps       70.1 / 5.6 ps
insertion, ``demap_clk`` (min / mean /   203.4 / 218.2 /      235.7 / 257.8 /
max)                                     255.6 ps             305.8 ps
insertion, ``dec_clk``                   188.2 / 195.6 /      205.1 / 207.8 /
                                         203.9 ps             210.7 ps
setup WNS after the tree / after global  +35.6 / +29.8 ps     +0.7 / +20.1 ps
route
hold WNS at FF after global route        +9.0 ps              +9.1 ps
=======================================  ===================  ===================

One level higher clocks every macro up to 94 ps (``demap_clk``) and 99 ps
(``dec_clk``) ahead of its registers, so the read data's hold at the
registers and the write data's setup at the macros both lose, and the hold
repair doubles its buffers while setup falls by 10 ps. The gates stay one
level above the leaf (``macro_gate_levels 1``). In the final layout the
``demap_clk`` macros arrive -41.7 to +12.6 ps and the ``dec_clk`` macros
-22.1 to -0.1 ps against their registers' mean at SS (``make
compact-wide-macro-clocks``); the two channel macros and the east pair macro
are the earliest, about 40 ps ahead, and bank 6's write port the latest.

Routing
-------

The first routed layout (the settings of commit 790e8b7) failed the
sign-off's ``electrical`` check: 21 scan-enable pins of joint demapper 0's
E7 to E9 registers and one of the write side's at 0.347 ns against 0.32 ns
at SS, all behind one INVx1 of the scan-enable tree that placement's repair
had built. The global route's repair leaves ``scan_en``'s nets alone under
its case analysis, and the clock tree and hold buffers had moved that tree's
loads since. The variant's global route now lifts the case analysis for its
repair, as placement does, and keeps 10% of each slew limit in hand for the
detailed route (``route_scan_enable_repair``, ``route_slew_margin`` in
``flow/settings_compact_wide.tcl``; the route stage's default is unchanged).
That repair resized 2 cells and added 3 buffers, and the worst slew is now
0.247 ns (a trial layout with these settings, built into a folder of its
own, gave the variant's final layout byte for byte). The detailed route
ends with 0 markers after the closing step and no loop on the clock nets.

Power
-----

The window is the compact derivative at lower power's: the workload's data
symbols, 352.489 to 2787.459 ns, since the function and latency are
unchanged (``make compact-wide-power-window`` reads the same edges, 397 and
3135, from the variant's own workload run). The compact derivative at lower
power's figures are those of its release 1.5 record
(``runs/power_compact_lp.rst``), over the same window.

=====================================  ======================  ======================
power (``power_mw``)                   at lower power          wide channel store
=====================================  ======================  ======================
window, 2,434.97 ns (judged)           81.89 mW                75.34 mW (183.5 nJ)
whole run, 3,142.37 ns                 70.25 mW                64.75 mW (203.5 nJ)
burst: bank writes of the middle       not run                 94.30 mW
symbol's second half
=====================================  ======================  ======================

Over the window the variant saves 6.55 mW, 6.31 mW of it in the channel
store: four 256x32 draw 4 x (3.026 mW of clock, 0.129 mW of leakage,
1.6 mW fixed) = 19.02 mW, two 256x64 2 x (3.026 + 0.129 + 3.2) = 12.71 mW.
The channel store reads in every cycle of the window, so its gates stay open
and the clock pins' charge is all that goes. By kind over the window (mW;
``make compact-wide-power-breakdown``, which agrees with ``power_mw`` to the
last digit):

========================  =========  ========  =========  =======  =======
kind                      instances  internal  switching  leakage  total
========================  =========  ========  =========  =======  =======
macros (Liberty)          12         35.271    0.151      1.547    36.968
macros (fixed figures)    12                                       19.200
combinational and repair  24,814     3.141     5.235      0.032    8.408
registers                 4,367      6.017     1.246      0.017    7.280
clock tree buffers        232        1.115     1.357      0.001    2.472
hold buffers              1,061      0.207     0.178      0.000    0.384
register clock gates      40         0.135     0.212      0.002    0.350
macro clock gates         20         0.065     0.163      0.000    0.228
spare cells               532        0.051     0.000      0.000    0.051
========================  =========  ========  =========  =======  =======

Against the compact derivative at lower power's table (same window): the
macros' Liberty power falls from 43.263 to 36.968 mW, the logic from 19.43
to 19.17 mW (fewer clock tree buffers, 232 against 255, and two fewer
gates; 118 more hold buffers), and the macros' fixed figures stay 19.2 mW.

The saving rests on the views. Their 256x64 charges its clock pin 2.69 pJ
an edge, the same as the 256x32's; a real 256x64 draws more a cycle than a
256x32 and less than two. Both channel macros are clocked in every cycle of
the window, so each pJ more a cycle adds 2 x 1.125 GHz x 1 pJ = 2.25 mW:
the variant reaches the goal of 78.0 mW at 3.87 pJ a cycle (1.44 times a
256x32's), and at twice a 256x32's (5.38 pJ) it draws 81.39 mW, 0.5 mW under
the compact derivative at lower power.

Static drop
-----------

At the windowed power the drop is 1.22% on VDD and 1.08% on VSS (sign-off
``ir``). The bound under burst is the variant's own: a power and drop run
(``make compact-wide-burst-run``: ``--only power,ir`` with
``signoff/demap_compact_wide_burst.toml``) over the bank writes of the
second half of the workload's middle data symbol (symbol 7 of 15, beats
1658 to 1841, written at edges 1788 to 1879, 1589.088 to 1670.875 ns, read
by ``make compact-wide-power-window``), where all eight banks write in 91 of
92 cycles: 94.30 mW, 1.72% on VDD and 1.53% on VSS. The compact derivative's
1.97% and 1.74% belong to other macro places and are not quoted for this
layout.

Figures against the compact derivative at lower power
-----------------------------------------------------

The compact derivative at lower power's figures come from its release 1.5
record; the variant's from its recorded run, own checks and the runs above.

================================================  ==================  ==================
figure                                            at lower power      wide channel store
================================================  ==================  ==================
power, window / whole run                         81.89 / 70.25 mW    75.34 / 64.75 mW
internal / switching / leakage (window)           52.18 / 8.65 /      46.00 / 8.54 /
                                                  1.87 mW             1.60 mW
macro / clock / sequential / combinational        62.46 / 3.19 /      56.17 / 3.05 /
(window, the sign-off's split)                    7.30 / 8.94 mW      7.33 / 8.79 mW
setup, worst (SS)                                 +29.9 ps            +38.4 ps
hold, worst (FF)                                  +5.3 ps             +8.2 ps
clock-gate enables, setup (SS) / hold (FF)        +190.9 / +127.1 ps  +247.9 / +95.4 ps
channel read, setup (SS) / hold (FF)              not reported        +596.9 / +150.0 ps
``tone_*`` / ``tone_ready`` (SS setup)            +235.1 / +307.1 ps  +241.7 / +315.8 ps
``llr_*`` / ``llr_ready`` (SS setup)              +255.8 / +258.9 ps  +230.3 / +278.9 ps
static drop VDD / VSS (window)                    1.22% / 1.09%       1.22% / 1.08%
static drop under burst                           the compact         1.72% / 1.53%
                                                  derivative's        (the variant's own)
                                                  1.97% / 1.74%
cell area                                         4,591.3 um2         4,601.5 um2
cells at synthesis / in the final layout          27,725 / 31,111     27,965 / 31,066
hold buffers (after the tree, final)              568, 943            695, 1,061
global route overflow, first / after repair       15 / 15             0 / 0
total wire length                                 172,727 um          168,950 um
SLVT share (final netlist)                        17.67%              12.61%
skew, ``demap_clk`` / ``dec_clk`` (SS)            47.3 / 20.8 ps      57.7 / 15.7 ps
insertion, ``demap_clk`` (SS, min / mean / max)   215.1 / 227.9 /     213.9 / 231.1 /
                                                  262.4 ps            271.6 ps
insertion, ``dec_clk`` (SS, min / mean / max)     206.3 / 213.9 /     203.1 / 211.8 /
                                                  227.2 ps            218.8 ps
macro clock transition, SS / FF                   40.1 to 41.6 /      40.3 to 41.7 /
                                                  18.2 to 19.7 ps     18.3 to 19.2 ps
latency (demap edges)                             12                  12
start utilization (spares in)                     57.15%              57.26%
spare groups                                      45                  38
================================================  ==================  ==================

Port slacks come from the sign-off's SS reports as the view check reads
them; skew and insertion from ``make compact-wide-clock-tree`` (late arrival
with the constraints' derates, parasitics extracted); the channel read from
the sign-off's endpoint tables (``runs/worst_paths_compact_wide.rst``). The
worst setup path at SS (+38.4 ps, joint demapper 1's E8 scale into its E9
units, 20 stages) launches 17.0 ps after it captures (232.8 against
215.8 ps), against 36.2 ps in the compact derivative at lower power (review
finding R6.1). The spares are re-spread on the same 8 x 6 grid; ten of its
points fall on macros, and their nearest free places already hold a group,
so 38 groups stand (532 cells), every cell within 14.6 um of one (``make
check-spares-compact-wide``).

Hand-off views
--------------

The views are in ``handoff/compact_wide`` (``make
compact-wide-handoff-handoff``, with the variant's settings, constraints and
macro views). Nothing changes at the pins: the pin-order view equals the
compact derivative's but for its note line. The view check (``make
compact-wide-handoff-handoff-views-check``) holds every port's implied
slack to the sign-off's within 1.2 ps optimistic and, but for one arc,
3.8 ps pessimistic; it fails on ``llr_ready``'s hold at SS, whose view is
8.3 ps pessimistic against the check's limit of 8 ps (implied 39.9 ps,
signed off 48.2 ps). In this layout the falling ``llr_ready`` reaches
``u_deint.u_output.skid_valid[0]`` through two gates (47.8 ps of hold), so
the view's falling hold table decides the arc; in the compact derivative at
lower power that path has three gates and the rising table decides it. Timed
in OpenSTA as the view's session times it (the view's constraints without
driving cells, the hand-off SPEF, the clock and data ports' transitions set
to the table's indices), the falling hold constraint at a 10 ps clock and
10 ps data transition is 114.1 ps, where the view's table gives 122.8 ps;
the rising one is 115.6 ps at 15.2 ps and 10.1 ps, as the rising table
gives. The layout tool's model writer thus puts about 8.7 ps more into this
falling hold table, close to the 8 ps hold uncertainty. The same comparison
on ``tone_valid``, ``tone_last`` and ``tone_data[0]`` finds their rising and
falling tables apart by what OpenSTA finds between their rising and falling
hold slacks (12.8, 2.5 and 8.7 ps), so the excess is this arc's alone; why
was not found here. The view errs on the safe
side, and the miss was listed. Release 1.7 found the cause, the layout
tool's timing of a gate's inputs that carry one signal as switching
together, and its reissued views pass the check within 1.2 ps
(``runs/views.rst``).

Mutants
-------

The sign-off's ``mutants`` check passes: 26 of 30 drawn caught (86.7%, at
least 85%; two more set aside by rule and redrawn), 19 of 20 in control
(95%, at least 70%; one more proved equivalent).
Three survivors are those of the compact derivative at lower power (an
address comparison bit of the write side, the west pair macro's ``we_in``
stuck at 1, and bank 6's ``wen_in`` stuck at 1 at the macro pin, equivalent
behind its write gate), and the control survivor is the write side's
``in_valid`` stuck at 1, as before. One is new: bank 0's read gate with its
enable stuck at 1 (``u_read_clock_gate.u_cell/ENA``), a read gate held open.
It changes no output: the bank's read data is read only after an access, so
only the power (about 1.5 mW) and the gates' checker see it. The checker,
bound into each memory wrapper, fails on such a gate in every bench run
(the planted fault ``macro_gate_held_open``, which holds every bank's read
gate open), but the mutation
analysis runs a flattened netlist without the wrappers, where the binds do
not apply, so the checker does not run there. It stayed a listed survivor
until release 1.7, whose bench checks the gating rule in the macro models
and catches it (``runs/mutants.rst``).

Still open
----------

- The power saved rests on the views charging a 256x64's clock pin no more
  than a 256x32's; at 3.87 pJ a cycle the variant reaches 78.0 mW, at twice
  a 256x32's it draws 81.39 mW (above).
- The view check's miss on ``llr_ready``'s hold arc at SS, 8.3 ps
  pessimistic against 8 ps (above; closed in release 1.7).
- The surviving mutant of a bank read gate held open (above; caught from
  release 1.7).
- Hold buffers rose to 1,061 (943 in the compact derivative at lower
  power); the ``demap_clk`` tree's skew is 57.7 ps at SS against 80 ps.
