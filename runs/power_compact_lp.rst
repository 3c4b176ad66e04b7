Compact derivative at lower power
=================================

The compact derivative at lower power (``demap-compact-lp``) is the compact
derivative's function, slot, pins, bumps and floorplan with each of the 22
macro clock pins behind a clock gate of its own, open only in the cycles
that carry an access to that pin's port (specification, Compact derivative
at lower power). Its RTL is the compact derivative's under the define
``DEMAP_MACRO_CLOCK_GATE`` (``rtl/files_lp.f``, ``design_lp.json``);
without the define the RTL synthesizes, for the base revision, the speed
grade and the compact derivative, to the released netlists byte for byte.

The whole sign-off run (``signoff run signoff/demap_compact_lp.toml
--record``, on the layout of commit 4ce6e11) ends SIGNOFF PASS with 17 of its
17 planted faults caught (the eighteenth is planted only at a release run),
and its own checks (``make compact-lp-own-checks``) pass. Its power under
sustained traffic is 81.89 mW against the goal of at most 85.0 mW, and
104.56 mW for the compact derivative over the same window.

.. image:: demap_compact_lp_final.png

The routed layout, with the 22 macro clock gates ringed in red
(``make compact-lp-picture``): each stands at its macro's clock pin, on the
macro's west or east edge.

The power window
----------------

The judged figure is the power under sustained traffic: the workload's
data symbols, from the rising edge that accepts the first data beat (edge
397, 352.933 ns) to the edge that writes the last LLR unit into the banks
(edge 3135, 2787.015 ns, a unit of beat 3097), each widened by half a period
to the falling edge outside it: ``from_ns = 352.489``, ``to_ns = 2787.459``
in the variant's configuration. ``make compact-lp-power-window`` reads both
edges from the workload run of the variant's RTL (the latency probe's log),
and the compact derivative's RTL gives the same edges. The workload's 32 data
beats after beat 3097 carry no LLR unit and fall after the window. Within
it, all of its 2,739 demap cycles accept a data beat.

The compact derivative's power over the same window comes from a power run
of its own (``make compact-power-window-run``:
``signoff/demap_compact_window.toml``, its released configuration with the
window added, ``--only power``); the variant's over the whole run from
``signoff/demap_compact_lp_whole.toml`` (the variant's configuration without
the window, ``make compact-lp-power-whole-run``).

==================================  ==================  ==================
power (``power_mw``; energy, time)  compact derivative  at lower power
==================================  ==================  ==================
window, 2,434.97 ns (judged)        104.56 mW           81.89 mW
                                    (254.6 nJ)          (199.4 nJ)
whole run, 3,142.37 ns              101.19 mW           70.25 mW
                                    (318.0 nJ)          (220.7 nJ)
==================================  ==================  ==================

The gates save 22.7 mW under traffic and 30.9 mW over the whole run, where
reset, the configuration and channel beats, the drain and the quiet cycles
leave the macros idle.

Where the power goes
--------------------

``scripts/power_breakdown.py`` groups a run's per-instance table
(``power/instances.tsv``) by unit, by kind and by threshold voltage and adds
each macro's fixed figure from the configuration (``[power] macro_mw``:
1.6 mW a channel or pair macro, 1.2 mW a bank, 19.2 mW in all, which the
sign-off adds to the table). Its total agrees with ``power_mw`` within 1% or
it fails, as it does on a table with a line cut short and on one with a
bank's power ten times over (``make power-breakdown-bad``). ``make
compact-power-breakdown compact-lp-power-breakdown`` writes the tables of
the four runs to ``build/own_checks/power_breakdown``; they agree with
``power_mw`` to the last digit shown. The compact derivative over the
window, by kind (mW):

========================  =========  ========  =========  =======  =======
kind                      instances  internal  switching  leakage  total
========================  =========  ========  =========  =======  =======
macros (Liberty)          14         63.886    0.135      1.805    65.825
macros (fixed figures)    14                                       19.200
combinational and repair  24,490     3.141     5.302      0.034    8.478
registers                 4,367      6.045     1.291      0.017    7.353
clock tree buffers        280        1.416     1.682      0.001    3.098
register clock gates      40         0.139     0.189      0.002    0.330
hold buffers              734        0.137     0.080      0.000    0.217
spare cells               630        0.060     0.000      0.000    0.060
========================  =========  ========  =========  =======  =======

The macros are 85.0 of the 104.56 mW. Their Liberty charges 2.69 pJ on every
rising edge of a clock pin, enabled or not: 3.026 mW for a channel or pair
macro on ``demap_clk`` and 5.716 mW for a bank, whose write clock runs on
``demap_clk`` and read clock on ``dec_clk``. Each macro also leaks
0.129 mW. The eight banks draw 45.7 mW of it, the four channel macros
12.1 mW and the two pair macros 6.1 mW. The logic draws 19.5 mW: 8.5 mW of
combinational and repair cells, 7.4 mW of registers, 3.4 mW of clock tree
and register gates and 0.3 mW of hold buffers and spares. The cells' leakage is 0.06 mW at the typical corner
(SLVT 0.043 mW).

Fixes, largest first
--------------------

**Macro clock gates** (the only fix made). A gate in front of each macro
clock pin, open only in cycles with an access to that port: the channel and
pair macros on ``ce``, each bank's write port on ``wen`` and read port on
``ren``. Within the window, the banks' write ports see an access in 10,752
of 21,912 port cycles (49%); the read side issues a beat in about 53% of
the decoder cycles and the pair macros are read or written in about 98% of
the cycles (each by its macros' internal power after gating); and the
channel store reads in every cycle of the data state.

================================  =========  ===========  ==============
macro internal power (window)     before     after        saved
================================  =========  ===========  ==============
bank, each (write and read)       5.716 mW   2.914 mW     2.80 mW (x 8)
pair macro, each                  3.026 mW   2.957 mW     0.07 mW (x 2)
channel macro, each               3.026 mW   3.026 mW     0 (x 4)
all 14 macros                     63.886 mW  41.323 mW    22.56 mW
the 22 gates themselves                      0.262 mW     -0.26 mW
whole design (``power_mw``)       104.56 mW  81.89 mW     22.67 mW
================================  =========  ===========  ==============

The recovered power rests on the macros' typical-only views, which charge
the clock pin's full energy on every edge, enabled or not. A real memory
gated this way saves less: the load of its clock pin and its internal clock
buffers, not its array's access energy.

**Considered and not done**, each against the breakdown above:

- The channel store's enable: it is high through the data state, and every
  cycle of the window accepts a data beat, so reading only on accepted
  beats saves nothing under traffic.
- The banks' remaining 23.3 mW: a bank is written one 12-bit field at a
  time through the mask, five writes to fill a word. Gathering the fields of
  a word before writing would cut the write accesses by up to five, but it
  changes the deinterleaver's write side and its latency to the banks; it is
  a design change of its own, not a recovery.
- Register gating: 3,243 of the 4,412 flops (74%, the spares among the
  rest) already sit behind the stages' gates; the rest are control, the
  read side and the output stage, which change in most cycles under
  traffic.
- The clock tree (2.6 mW) and hold buffers (0.33 mW): small, and bounded by
  the macros' hold (below).
- Operand isolation: the datapath's operands are valid in nearly every cycle
  of the window, so isolating them saves little of the 8.6 mW.
- Threshold voltages: the cells leak 0.06 mW at the typical corner (0.05 mW
  of it SLVT), so swapping cells with slack to RVT saves at most that.
- The macros' fixed figures (19.2 mW) and leakage (1.8 mW) do not change
  with the clock.

The variant over the window, by kind (mW):

========================  =========  ========  =========  =======  =======
kind                      instances  internal  switching  leakage  total
========================  =========  ========  =========  =======  =======
macros (Liberty)          14         41.323    0.136      1.805    43.263
macros (fixed figures)    14                                       19.200
combinational and repair  24,854     3.269     5.302      0.042    8.613
registers                 4,367      5.949     1.273      0.016    7.238
clock tree buffers        255        1.196     1.422      0.001    2.619
hold buffers              943        0.179     0.149      0.000    0.328
register clock gates      40         0.130     0.175      0.001    0.306
macro clock gates         22         0.072     0.191      0.000    0.262
spare cells               630        0.060     0.000      0.000    0.060
========================  =========  ========  =========  =======  =======

Gates, enables and checker
--------------------------

Each gate is ``demap_macro_clock_gate``, a wrapper on the kit's strongest
gate, ICGx8DC (RVT), with ``scan_en`` as test enable: the block's ICGx1 into
a 25 fF macro clock pin would give about 200 ps of transition. The macros'
own wrappers instantiate the gates under the define.

``make compact-lp-macro-clocks`` (one corner a session, with the routed
wires' extraction; ``compact-macro-clocks`` for the compact derivative)
gives every macro clock pin's late arrival against its registers' mean, its
transition and its gate's enable slack:

==========================================  =====================  =====================
figure                                      compact derivative     at lower power
==========================================  =====================  =====================
macro clock transition, SS / FF             27.5 to 30.2 /         40.1 to 41.6 /
                                            15.3 to 17.8 ps        18.2 to 19.7 ps
``demap_clk`` macros against the registers  -51.4 to -6.2 ps       -28.1 to +7.9 ps
(SS)
``dec_clk`` macros against the registers    -42.2 to -30.6 ps      -25.4 to -4.2 ps
(SS)
gate enable setup, worst (SS)               none                   +184.5 ps (sign-off
                                                                   +190.9 ps)
gate enable hold, worst (FF)                none                   +128.4 ps (sign-off
                                                                   +127.1 ps)
==========================================  =====================  =====================

The sign-off's ``clocks`` check (register clock pins at TT, at most 60 ps)
and ``electrical`` pass. The enables are registers' outputs (``wen`` and
``ren``) or a few gates from them (``ce``), so they meet the gates' own
setup and hold arcs with far more slack than any data path; the sign-off reports
them under setup and hold (worst paths, ``runs/worst_paths_compact_lp.rst``).
From the sign-off's endpoint tables, with OCV and uncertainty, the worst of
the 22 enables has +190.9 ps of setup at SS and +534.4 ps at FF (the gate of
the east channel macro of the north pair, from ``u_ingress.group_end``), and
+264.7 ps of hold at SS and +127.1 ps at FF (bank 2's write gate, from its
``bank_write`` register); in shift mode, where ``scan_en`` holds every gate
open, the same hold and +9.3 ns of setup.

The checker (``rtl/demap_macro_gate_check.sv``, in the variant's file list,
bound into each memory wrapper) counts, at each falling edge of a port's own
clock, the rising edges of the macro's clock pin since the last one, and
asserts one where the port's enable pin (or ``scan_en``) was high at the
rising edge and none where it was low. It runs in every bench run of the
variant, the latency probe and the four-state reset run; synthesis reads no
assertion. Two planted faults show it: the channel store's gates opened on
writes alone (``macro_gate_drops_reads``, which also corrupts the LLRs) and
a bank's read gate held open (``macro_gate_held_open``, which changes no
output and adds about 1.5 mW, under what the power goal can see). The bench
fails on both, and the sign-off's ``faults`` check counts both caught. In
the first form of the checker, bound into the gate and reading the gate's
own enable input, the second fault went unseen, since the held-open gate's
enable is then the constant itself; the checker now reads each macro's own
enable pin.

A gated macro holds its outputs where the ungated model gives an unknown on
an idle edge. No logic reads a macro's output after an idle edge, as the
bench's runs on the RTL and both netlists (``gatesim``) show.

Scan shift
----------

``scan_en`` opens every macro gate, so in shift the macros are clocked on
every edge, as in the compact derivative, and see whatever enables the
shifting registers give: their contents are not kept through a shift. The
shift simulation (``make compact-lp-scan-shift``) passes on all eight
chains, and the sign-off's shift mode times the gated clocks with
``scan_en`` held at 1 (setup and hold pass).

Clock tree
----------

The tree stage sets each gate's clock pin aside in place of the macro pin,
builds the tree, hangs the gate's clock pin one level above the nearest
register leaf and moves the gate to the macro's clock pin; the macro stays
on the gate's output (``flow/cts.tcl``, ``macro_clock_gates`` in
``flow/settings_compact_lp.tcl``). The released layouts' tree databases
rebuild byte for byte with the changed stage. In the buffer's place the
gate clocks its macro later: up to 28 ps ahead of the registers at SS,
against up to 51 ps in the compact derivative, and some macros up to 8 ps
behind. The hold repair at the macro inputs then needs more buffers: 568
after the tree (447), 943 in the final layout (734).

Review finding R6.1: the worst setup path at SS launches 36.2 ps after it
captures (220.2 against 184.0 ps; the compact derivative's, 240.4 against
211.1 ps). It is a maximum-ratio lane's weighting stage here
(``g_lane[0].u_mrc.weight_e3[4]`` to ``weighted_q_e4[17]``, +29.9 ps),
not a joint demapper's. The demap tree's skew is 47.3 ps at SS (32.9 ps in
the compact derivative), ``dec_clk``'s 20.8 ps (10.1 ps). Balancing the tree
to the late registers remains the next timing idea.

Layout
------

The floorplan, pins, grid and spare cells are the compact derivative's, and
the layout check holds the variant's macros and pins to the compact
derivative's DEF, placed against placed and routed against routed (``make
check-layout-compact-lp``, seen to fail on a pin one track along its edge
and on a bank one site east, ``make check-layout-compact-lp-bad``).
Synthesis gave 27,725 cells (3,924.9 um2), 244 more than the compact
derivative's 27,481, 22 of them the gates.

=======================================  ====================  ====================
stage                                    compact derivative    at lower power
=======================================  ====================  ====================
placed setup WNS, ``demap_clk``          +38.2 ps              +35.8 ps
placed setup WNS, ``dec_clk``            +324.8 ps             +219.8 ps (the read
                                                               gates' enables)
global route overflow, first / after     17 / 15               15 / 15
repair
detailed route                           0 markers after the   0 markers after the
                                         closing step          closing step
clock-net loops                          none on 322 nets      none on 319 nets
=======================================  ====================  ====================

Review finding R6.2: the global route again starts with 15 edges over the
adjusted capacity, in one gcell row (y 96.90 to 97.47 um, x 46.17 to
54.72 um) over the north end of the east channel macro
(``u_chan_store.u_sram1``, x 46.494 to 54.854 um, y 57.888 to 99.888 um),
each with 6 tracks and 7 wires. The macro's column reaches the die's north
edge, so a net from west of it to east of it crosses over it on the layers
above its obstructions. Joint demapper 1's E7 metric registers stand west
of the macro at the north edge (x 36 to 42 um, y 97 to 98 um) and the E8
logic that reads them east of it (x 62 to 67 um): seven of their nets take
the top row across the macro. The detailed route closed there with no
marker in both layouts. Moving the joint demapper's E7 stage to one side of
the column (a region or a placement guide) would clear it; the record
leaves it, since the route closes.

Figures against the compact derivative
--------------------------------------

The compact derivative's figures come from its release 1.4 run
(``build/signoff/demap-compact``) and the window run above; the variant's
from its recorded run and own checks.

================================================  ==================  ==================
figure                                            compact derivative  at lower power
================================================  ==================  ==================
power, window / whole run                         104.56 / 101.19 mW  81.89 / 70.25 mW
internal / switching / leakage (window)           74.82 / 8.68 /      52.18 / 8.65 /
                                                  1.86 mW             1.87 mW
macro / clock / sequential / combinational        85.03 / 3.43 /      62.46 / 3.19 /
(window, the sign-off's split)                    7.41 / 8.69 mW      7.30 / 8.94 mW
setup, worst (SS)                                 +40.7 ps            +29.9 ps
hold, worst (FF)                                  +6.6 ps             +5.3 ps
clock-gate enables, setup (SS) / hold (FF)        none                +190.9 / +127.1 ps
``tone_*`` / ``tone_ready`` (SS setup)            +224.6 / +329.7 ps  +235.1 / +307.1 ps
``llr_*`` / ``llr_ready`` (SS setup)              +253.3 / +290.1 ps  +255.8 / +258.9 ps
static drop VDD / VSS                             1.97% / 1.74%       1.22% / 1.09%
                                                  (whole run)         (window)
cell area                                         4,557.7 um2         4,591.3 um2
placed cells (logic cells)                        30,541 (27,472)     31,111 (27,716)
hold buffers (after the tree, final)              447, 734            568, 943
total wire length                                 171,713 um          172,727 um
SLVT share (final netlist)                        13.94%              17.67%
skew, ``demap_clk`` / ``dec_clk`` (SS)            32.9 / 10.1 ps      47.3 / 20.8 ps
insertion, ``demap_clk`` (SS, min / mean / max)   228.9 / 244.4 /     215.1 / 227.9 /
                                                  261.8 ps            262.4 ps
insertion, ``dec_clk`` (SS, min / mean / max)     184.5 / 190.1 /     206.3 / 213.9 /
                                                  194.6 ps            227.2 ps
latency (demap edges)                             12                  12
start utilization (spares in)                     56.97%              57.15%
================================================  ==================  ==================

The static drop is judged at the windowed power. In the second half of a
symbol every bank writes in most cycles, and the drop there is the ungated
design's: the compact derivative's 1.97% on VDD and 1.74% on VSS stand as
the bound under burst. Port slacks come from the sign-off's SS endpoint
tables; skew and insertion from ``make compact-lp-clock-tree`` (late
arrival with the constraints' derates, parasitics extracted).

Mutants
-------

The sign-off's ``mutants`` check passes (27 of 30 drawn caught, 19 of 20 in
control). Three survivors are those of the compact derivative (an address
comparison bit, the pair macro's ``we_in`` stuck at 1 and ``in_valid`` stuck
at 1, listed under release 1.4). One is new: bank 6's ``wen_in`` stuck at 1
at the macro's pin. With the write clock gated on the same ``wen``, the
macro sees no edge when ``wen`` is low, so the stuck pin changes nothing:
the mutant is equivalent, and no test can catch it. The mutation analysis's
proof sets clock gates aside and so leaves it a survivor. The locked
testbench's folder is unchanged; this record holds the note.

Still open
----------

- The recovered power rests on the macros' typical-only views (above).
- The global route's 15 edges over the adjusted capacity over the east
  channel macro's north end (above), recorded and not moved.
- Hold at FF has 5.3 ps to spare, on a scan input of a joint demapper
  (``g_demap[2].u_joint.units_e9[17]``).
