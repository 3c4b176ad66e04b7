Releases
========

Release 1.8
-----------

Release 1.8 mends the order of the two LLRs of each axis in QPSK with
static tone pairing and makes all eight layouts again from the mended RTL.
The demappers had taken the DCM reference's pairing matrix, which is the
standard's (IEEE Std 802.11ad-2012, 21.5.3.2.4.3) with ``x0`` and ``x1``
exchanged, so every QPSK unit left with its two LLRs exchanged, and with
the wrong signs wherever an axis's two bits differ; the specification, the
model and the cases carried the same matrix, so the bench passed. The run
record ``runs/pairing.rst`` gives the failing test, the mend and every
finding on the way to the eight layouts.

Release 1.8 is commit e07d76b. A clean clone of commit 21bfa91 with an empty home
folder built all eight layouts and views from an empty build (18 minutes),
byte for byte the committed manifests and the working tree's routed DEFs;
updated to e07d76b, which merges the rounding packets into the pairing run
and changes no layout, its ``--release`` runs of all eight, at 4 threads
two at a time, ended SIGNOFF PASS with nothing open, each comparing its
record and holding the committed views to those it built
(``runs/release.rst``). ``make signoff`` was not run whole on e07d76b: its
own checks, power runs, breakdowns, view checks, manifests and worst paths
ran as make targets on the same layouts in the working tree. CI from a
clean clone of e07d76b: 39 passed, 0 failed, 8 minutes.

Changes
~~~~~~~

- RTL: ``rtl/demap_joint.v`` forms the metrics with the standard's
  matrix, so ``llr_b0`` to ``llr_b3`` are the LLRs of ``c(4k)`` to
  ``c(4k+3)``; every configuration uses the file. The specification's
  pairing section and its equal-gain identity, the model, the lane unit
  bench, the model tests and the case generator follow, and every case is
  regenerated.
- Bench: the ``pairing`` case holds each LLR's sign to the bit that the
  standard's matrix mapped, from a bits file that the generator writes
  with the interleaver's formula written out (5,380 signs); it failed on
  the RTL before the mend. The ``rounding`` case sets every channel gain at
  a rounding step of the MRC's energy term and catches the mutant that the
  new draw left (lane 2's ``square_i[2]`` inverted). Both are runs of all
  four design files, and revisions C's and D's patches carry their cases.
- Layout flow: the base keeps its released outline (47.97% at start, one
  site wider than the outline rule now gives), so revision B's pins and
  every view's abstract are unchanged; the block's M7 straps stand at
  5.4 um and the core straps 1 um from each macro (ground drop 3.07% before,
  2.88% after); the speed grade takes the router's closing step and stops
  on a clock-net loop; the speed grade and the compact derivatives repair
  the scan-enable tree at global route with 10% of each slew limit in hand;
  the compact derivative's spares stand on a 17 um grid, and the wide
  channel store keeps 18 um; the tree stage puts sinks on a clock's root net
  behind a buffer of their own; revision C's negation cells start in the
  empty rows north of the output register column.
- Checks and configurations: the spare check reads the settings files in
  the layout's order; revision B's frozen exceptions name the new netlist's
  cells; the planted utilization fault widens the fixed outline; the speed
  grade's trunk fault and revision C's unnegated-model fault expect the
  failure lines that their checks now print first.
- Documents: the interface and integration notes state the minimum reset
  pulse in cycles of both clocks, the LLR bus between codewords and under a
  toggling ``llr_ready``, the first beat's latency, withdrawn tone beats and
  ``scan_in`` in function, and the latency from a tone's accepting edge to
  its bank write as 9.78 ns (9.6 ns in the speed grade).

No ECO script or patch became unused: revision B's, C's and D's scripts run
on the new layouts, and revision C's and D's patches are made again on the
new sources.

Figures
~~~~~~~

=============  ===========  =========  ========  ===========  =============  ============
layout         setup (SS)   hold (FF)  power     drop VDD /   faults         mutants
                                                 VSS
=============  ===========  =========  ========  ===========  =============  ============
base           +32.6 ps     +4.9 ps    100.9 mW  1.96 / 2.88  12 of 12       28/30, 19/20
revb           +32.6 ps     +4.8 ps    101.0 mW  1.96 / 2.88  13 of 13       28/30, 19/20
revc           +32.6 ps     +4.9 ps    101.0 mW  1.96 / 2.88  15 of 15       28/30, 19/20
1250           +38.5 ps     +5.3 ps    110.8 mW  2.09 / 2.62  14 of 14       28/30, 19/20
1250d          +38.5 ps     +5.3 ps    110.8 mW  2.09 / 2.62  16 of 16       28/30, 19/20
compact        +29.6 ps     +7.0 ps    101.0 mW  1.97 / 1.73  16 of 16       28/30, 19/20
compact_lp     +43.7 ps     +6.9 ps    82.07 mW  1.23 / 1.29  20 of 20       27/30, 19/20
compact_wide   +28.4 ps     +6.8 ps    75.20 mW  1.22 / 1.08  21 of 21       27/30, 19/20
=============  ===========  =========  ========  ===========  =============  ============

Power is the sign-off's: the whole workload for the first six, the window
of the workload's data symbols for the gated two (goals 85.0 and 78.0 mW);
the compact derivative draws 104.37 mW over that window, and the gated two
70.41 and 64.63 mW over the whole run.

Closed in 1.8
~~~~~~~~~~~~~

- The pairing order, in every configuration.
- The speed grade's (and revision D's) loops on clock leaf nets: the speed
  grade's route now takes the closing step.
- The 15 global-route edges over capacity of the first two compact
  layouts: every compact layout of release 1.8 routes globally with none.
- Revision D's valid-register hold arc is now compared by the view check;
  two of its setup arcs stay uncompared.

Open in 1.8
~~~~~~~~~~~

Releases 1.0 to 1.7's open items hold, but for those closed above, with the
figures of release 1.8 (README, "Closed and open"). Release 1.8 adds these:

- The further DRC window draws (``--seed``) were not run on the new
  layouts.
- The interface's first-beat latency, the bound on empty cycles under a
  toggling ``llr_ready`` and the reset-pulse rule have no bench assertion
  of this project.
- Hold at FF has 4.8 ps to spare in the base and revisions B and C (7.6 ps
  in release 1.7), on ``scan_in[7]`` to a reset synchronizer's scan input.


After release 1.7
-----------------

No release: these commits change no layout, view, constraint, limit copy or
sign-off configuration, so release 1.7's layouts and hand-off stand.

- The four-state bench target runs every configuration's bench from its own
  design file, macro models and plus arguments (base, speed grade, both
  gated variants with the gates' checker and ``+macro_clock_check``, and
  the patched copies of revisions C and D), and passes a run only on exit
  status 0, a readable log ending in ``BENCH PASS`` with no error line, and
  an end within the bench time. It fails on four bad inputs, among them a
  gated run with every bank's read gate held open and the checker bound,
  which the earlier last-line rule passed (``runs/four_state.rst``). Both
  targets are CI steps. This closes release 1.7's open item on the target.
- The records speak of what was run, read or changed, not in the first
  person, with no figure changed; three tables that the reST reader
  rejected are realigned.
- The README opens with a table of the eight layouts; the release history
  it held is the summary above.

Open after these commits, besides release 1.7's other items: the four-state
target's error-line rule is a word match (``error``, ``fatal``, ``fail``,
``assert`` in any case), so a bench line holding one of these words without
being an error would fail a run; none of the 61 runs holds one.

Summary
-------

This summary stood at the head of the README up to release 1.7; each
release's section below gives its figures and runs.

Four revisions, one speed grade and three compact derivatives are signed
off. The base revision, revision B, the I/O ECO that moves the LLR bus to
the south edge, revision C, the functional ECO on revision B that sends
every LLR negated for a decoder of the opposite sign convention, the 1.25
GHz speed grade, revision B's function at an 800 ps demap clock laid out
afresh in revision B's outline and pins and, from release 1.3, with spare
cells, and revision D, the speed grade with idle beats (``tone_kind`` 3)
ignored, made as a metal-only ECO on the speed grade's spare cells, and the
compact derivative, revision B's function laid out afresh with spare cells
in the top's 139.968 x 99.900 um slot (15% smaller), and the compact
derivative at lower power, the same in the same slot with each macro clock
pin gated on its accesses (81.89 mW under sustained traffic against 104.56
mW, goal at most 85.0 mW), and the compact derivative with the wide channel
store, the latter with its channel store on two 256x64 macros in place of
four 256x32 (75.34 mW under sustained traffic, goal at most 78.0 mW, on the
views' figure for the 256x64's clock), each end the whole sign-off run with
SIGNOFF PASS under their locked limits. The compact derivative starts at 57%
utilization against the 48% that sizes the block: it departs from 48% by the
slot's design, while the released revisions keep theirs. From the same work,
every revision's hand-off SPEF comes from the sign-off's extraction. Release
1.7 is commit 33c6b25 (``runs/release.rst``). It changes no layout. It
reissues the timing views of all eight revisions, now within 1.2 ps
pessimistic and 1.4 ps optimistic of the sign-off (``runs/views.rst``), and
the gated variants' bench checks the gating rule in its macro models
(``runs/mutants.rst``). A clean clone of it rebuilt all eight layouts byte
for byte, and its ``make signoff`` passed every step, own checks and view
checks included, with exit status 0; the release runs of all eight ended
SIGNOFF PASS with every planted fault caught. Release 1.6 is commit beebe54.
It adds the compact derivative with the wide channel store
(``runs/compact_wide.rst``); the seven released layouts are unchanged, byte
for byte. Its ``make signoff`` ended on the variant's view check, which
missed its 8 ps limit on ``llr_ready``'s hold at SS by 0.3 ps, the miss that
release 1.7 closes. Release 1.5 is commit 9f7b544 (``runs/release.rst``). It
adds the compact derivative at lower power (``runs/power_compact_lp.rst``);
the six released layouts are unchanged, byte for byte. Release 1.4 is commit
e64783f (``runs/release.rst``). It adds the compact derivative and reissues
every revision's SPEF, with the constraints views and manifests that follow
from it; the five released layouts are unchanged, byte for byte. Release 1.3
is commit 691e17b. It lays the speed grade out again with spare cells, adds
revision D, and reissues every revision's timing views from the sign-off's
extraction and derates; the 1.125 GHz revisions have no spare cells and
their layouts are unchanged, byte for byte. Release 1.2 (commit d02ffba)
added the speed grade, release 1.1 (commit 5c8f527) revision C, and release
1.0 (commit 9c2bcf0) holds the base revision and revision B. The RTL is
frozen at commit 37f6863 for the 1.125 GHz revisions; the speed grade's
split of E9 stands under a define (commit 4b341a7), and the changes of
revisions C and D are patches in ``eco/revc`` and ``eco/revd``.

Release 1.7
-----------

Release 1.7 changes no layout. It reissues the timing views of all eight
revisions and strengthens the bench of the gated variants, so that the
compact derivative with the wide channel store passes every own check and
``make signoff`` ends with exit status 0. The base revision, revisions B, C
and D, the spare-cell speed grade and the three compact derivatives stand as
released: their layouts rebuild byte for byte and keep signing off.

Release 1.7 is commit 33c6b25; the commits after it change records only.
A clean clone of it with an empty home folder ran ``make signoff`` at
8 threads (105 minutes): every step passed and it ended with exit status 0.
The GDS, netlists and SPEFs of all eight layouts matched the 24 committed
manifest files, all eight ended SIGNOFF PASS, and all eight view checks
passed. The ``--release`` runs of all eight, on a second clean clone,
ended SIGNOFF PASS with nothing open and every planted fault caught (12,
13, 15, 14, 16, 16, 20 and 21), each comparing its record and holding the
reissued views to those it built (``runs/release.rst``). The power runs gave release
1.6's figures again (104.56, 81.89 and 75.34 mW over the window, 70.25 and
64.75 mW over the whole run), and each release run held its main figures
within 2% of the recorded ones, so the targets tables of release 1.6 stand.
Only the views' agreement with the sign-off moved (below).

Reissued views
~~~~~~~~~~~~~~

The timing views (``demap_ss.lib``, ``demap_tt.lib``, ``demap_ff.lib``) of
all eight revisions are written again, and a top must reload them. The
layout tool had timed the inputs of a gate that carry one signal as
switching together, which the sign-off does not, and that took up to 8.6 ps
off early arcs through such a gate. The views' sessions now time those
inputs one at a time (``runs/views.rst``). The abstract, netlist, SPEF,
GDS, constraints, pin order, manifests and the note that heads them are
unchanged, byte for byte.

==============================  =================================  ===============================
revision                        release 1.6 views, worst arcs      release 1.7 views, worst arcs
==============================  =================================  ===============================
base, revisions B and C         -4.5 ps (``llr_ready`` setup SS)   -1.1 / +1.3 ps
                                / +1.2 ps
1.25 GHz, revision D            -5.4 ps (``llr_ready`` setup SS)   -1.2 / +1.2 ps
                                / +1.2 ps
compact                         -2.2 / +1.4 ps                     -1.1 / +1.4 ps
compact at lower power          -1.2 / +1.3 ps                     -1.2 / +1.3 ps
wide channel store              -8.3 ps (``llr_ready`` hold SS,    -1.2 / +1.2 ps
                                fails) / +1.2 ps
==============================  =================================  ===============================

Implied minus signed-off slack, limits -8 and +5 ps. Revision D's three
uncompared input arcs stay uncompared (open, as before).

Test changes
~~~~~~~~~~~~

- The bench's macro models check the gating rule themselves under
  ``+macro_clock_check``, which only the gated variants' design files pass,
  so it runs in the sign-off's gate-level and mutant runs too. Four planted
  faults hold the banks' read or write gates open with the bound checker
  taken out; only this check catches them.
- The first mid-run reset of each run meets a stalled decoder, which
  catches the speed grade's and revision D's surviving reset mutant.
- Mutants at the default seed: 28 of 30 and 19 of 20 in every ungated
  configuration (the speed grade and revision D were at 18 of 20 in
  control), 27 of 30 and 19 of 20 in both gated variants (the wide channel
  store was at 26 of 30; bank 0's read gate held open is now caught). Every
  survivor is listed with its reason in ``tb/README.rst``
  (``runs/mutants.rst``).
- The ECO patches of revisions C and D are rebased on the bench's line
  shift, their RTL hunks unchanged; both copies build and pass.
- ``make signoff`` runs every step to the end and then fails naming each
  failed step; ``make signoff-steps-bad`` in CI plants a failed step.

Closed in 1.7
~~~~~~~~~~~~~

- The wide channel store's view check (the cause found and fixed).
- The surviving read-gate mutant of the wide channel store, and the speed
  grade's and revision D's reset mutant.
- The write side's address comparison survivor, worked through: no input
  can show it (``tb/README.rst``).
- The design review's L1 to L5 each have their run.

Open in 1.7
~~~~~~~~~~~

Releases 1.0 to 1.6's open items hold, but for those closed above. Release
1.7 adds these:

- The gated clock check is never disarmed, and a bench that raises
  ``scan_en`` must not pass its plus argument, since scan shift opens every
  gate.
- The four-state bench target reads only the last line of a run, and
  ``$error`` does not end a four-state run, so an error of the gates' bound
  checker alone would leave ``BENCH PASS`` there.
- Bank 6's ``wen_in`` stuck at 1 in the gated variants is argued
  equivalent, not proved; the mutation analysis leaves it a survivor.

Release 1.6
-----------

Release 1.6 adds the compact derivative with the wide channel store
(``demap-compact-wide``): the compact derivative at lower power's function,
slot, pins and bumps, with its channel store on two 256x64 macros
(``fakeram_256x64``, 16 kbit each) in place of four 256x32, under the
define ``DEMAP_CHAN_STORE_WIDE`` and its own locked limits
(``signoff/demap_compact_wide.toml``, power at most 78.0 mW over the
workload's data symbols). Twelve macros stand in the slot; the floorplan
keeps the banks and pair macros and puts the two channel macros in one
column in the channel store's place (the choice and the other floorplan
judged are in ``runs/compact_wide.rst``). The base revision, revisions B,
C and D, the spare-cell speed grade, the compact derivative and the compact
derivative at lower power stand as released: their layouts rebuild byte
for byte and keep signing off.

Release 1.6 is commit beebe54; the commits after it change records only.
A clean clone of it with an empty home folder rebuilt all eight layouts
with ``make signoff`` at 8 threads (102 minutes): their GDS, netlists and
SPEFs matched all 24 committed manifest files, so the seven released
layouts came out byte for byte, and all eight ended SIGNOFF PASS. Its last
step, the variant's view check, fails on one arc (open, below); every other
own check passed. The ``--release`` runs of all eight on that clone ended
SIGNOFF PASS with nothing open and every planted fault caught (12, 13, 15,
14, 16, 16, 18 and 19), each comparing its record (``runs/release.rst``).
Figures that rest on the macros' typical-only views are estimates.

The compact derivative with the wide channel store against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ======================  ==============================
target (limit)                                 wide channel store      run
=============================================  ======================  ==============================
power over the data symbols (goal at most      75.34 mW (at lower      sign-off ``power``, ``goals``
78.0 mW; 352.489 to 2787.459 ns)               power 81.89 mW)
power over the whole run (stated)              64.75 mW (70.25 mW)     ``make compact-wide-power-whole-run``
die area, outline, keep-out (the slot;         13,982.8 um2, as the    sign-off ``goals``,
at most 14,000 um2)                            compact derivative      ``make check-layout-compact-wide``
pins at the compact derivative's places,       206 pins, 12 macros,    ``make check-layout-compact-wide``
macros at the specification's, none under a    none under a pin
pin
setup, all modes and corners (>= 0)            +38.4 ps                sign-off ``slack``
hold, all modes and corners (>= 0)             +8.2 ps                 sign-off ``slack``
clock-gate enables, setup SS / hold FF (>= 0)  +247.9 / +95.4 ps       sign-off ``slack`` (endpoints)
channel read, setup SS / hold FF               +596.9 / +150.0 ps      sign-off endpoint tables
tone inputs, SS setup (budget 445 ps)          +241.7 ps               sign-off, per port
``tone_ready``, SS setup (budget 356 ps)       +315.8 ps               sign-off, per port
LLR outputs, SS setup (budget 520 ps)          +230.3 ps               sign-off, per port
``llr_ready``, SS setup (budget 400 ps)        +278.9 ps               sign-off, per port
static drop, VDD / VSS (3%)                    1.22% / 1.08% (window;  sign-off ``ir``;
                                               under burst 1.72% /     ``make compact-wide-burst-run``
                                               1.53%)
tone rate (goal 4,400 Mtones/s)                4,487                   bench ``workload``
latency (13 demap cycles)                      12                      the variant's latency probe
macro clock transition (clock slew 60 ps, TT)  40.3 to 41.7 ps at SS   ``make compact-wide-macro-clocks``
SLVT share (28%)                               12.61%                  own checks
clock skew SS (80 ps)                          57.7 / 15.7 ps          own checks
global route overflow                          0                       the route stage
DRC, LVS, routing (clean)                      pass                    sign-off
=============================================  ======================  ==============================

Skews are ``demap_clk`` then ``dec_clk``. Each figure is that of the
release runs of commit beebe54, which equal the recorded run of the layout
of commit 3bd76e3 (the layout is the same byte for byte).

Closed in 1.6
~~~~~~~~~~~~~

- The compact derivative with the wide channel store: its RTL under
  ``DEMAP_CHAN_STORE_WIDE`` (tone ``k`` in macro ``(k mod 4) div 2`` at
  address ``k div 4``, lane half ``k mod 2``), the project's own 256x64
  model outside the bench, the simulation scripts taking a models folder,
  its file list and design file, its constraints with the doubled derate on
  its own three typical-only masters and their check, the floorplan with
  one channel column and its layout check, the route stage's scan-enable
  repair in its settings, its sign-off configuration with 19 planted faults
  (the lane-half swap and the channel gate on the 256x64 wrapper among
  them), own checks, burst run, power breakdown, macro clock report, views
  in ``handoff/compact_wide``, scan table, spare map, integration note and
  run record. CI runs its lock, design and bench checks, its flow through
  detailed placement and its layout check, in two lanes.
- The design review's K1 to K5 each have their run; R7.1 (the gates one
  level higher) was tried and is answered in the run record.

Open in 1.6
~~~~~~~~~~~

Releases 1.0 to 1.5's open items hold. Release 1.6 adds these:

- The power goal is met on the views' clock energy for a 256x64 macro,
  which is the 256x32's; a real 256x64 draws more a cycle than a 256x32 and
  less than two. At 3.87 pJ a cycle (1.44 times a 256x32's) the variant
  reaches 78.0 mW; at twice a 256x32's (5.38 pJ) it draws 81.39 mW.
- The variant's view check fails on one arc: ``llr_ready``'s hold at SS is
  8.3 ps pessimistic against the check's 8 ps (implied 39.9 ps, signed off
  48.2 ps). The layout tool's model writer puts about 8.7 ps more into that
  arc's falling hold table than OpenSTA finds; why was not found. The view
  errs on the safe side. ``make signoff`` ends on it, as its last step.
- A new surviving mutant, bank 0's read gate with its enable stuck at 1,
  changes no output; the gates' checker that fails on it is bound into the
  memory wrappers, which the mutation analysis's flattened netlist lacks.
- Hold buffers rose to 1,061 (943 in the compact derivative at lower power).

Release 1.5
-----------

Release 1.5 adds the compact derivative at lower power
(``demap-compact-lp``): the compact derivative's function, slot, pins,
floorplan, bumps, grid and spare cells, with each of its 22 macro clock pins
behind a clock gate of its own that opens only in cycles that access that
port, under its own locked limits (``signoff/demap_compact_lp.toml``, power
at most 85.0 mW under sustained traffic). The base revision, revisions B, C
and D, the spare-cell speed grade and the compact derivative stand as
released: their layouts rebuild byte for byte and keep signing off.

Release 1.5 is commit 9f7b544. A clean clone of it with an empty home
folder rebuilt all seven layouts; their GDS, netlists and SPEFs matched the
committed manifests, so the six released layouts came out byte for byte.
Its ``make signoff`` signed off all seven and passed the project's own
checks, and the ``--release`` runs of all seven ended SIGNOFF PASS with
nothing open and every planted fault caught (12, 13, 15, 14, 16, 16 and 18),
each comparing its record (``runs/release.rst``). Figures that rest on
the macros' typical-only views are estimates.

The compact derivative at lower power against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ======================  ==============================
target (limit)                                 at lower power          run
=============================================  ======================  ==============================
power under sustained traffic (goal at most    81.89 mW (the compact   sign-off ``power``, ``goals``;
85.0 mW; 352.489 to 2787.459 ns)               derivative 104.56 mW)   ``make compact-power-window-run``
power over the whole run (stated)              70.25 mW (101.19 mW)    ``make compact-lp-power-whole-run``
die area, outline, keep-out (the slot)         13,982.8 um2, as the    sign-off ``goals``,
                                               compact derivative      ``make check-layout-compact-lp``
pins and macros at the compact derivative's    206 pins, 14 macros     ``make check-layout-compact-lp``
places
setup, all modes and corners (>= 0)            +29.9 ps                sign-off ``slack``
hold, all modes and corners (>= 0)             +5.3 ps                 sign-off ``slack``
clock-gate enables, setup SS / hold FF (>= 0)  +190.9 / +127.1 ps      sign-off ``slack`` (endpoints)
tone inputs, SS setup (budget 445 ps)          +235.1 ps               sign-off, per port
``tone_ready``, SS setup (budget 356 ps)       +307.1 ps               sign-off, per port
LLR outputs, SS setup (budget 520 ps)          +255.8 ps               sign-off, per port
``llr_ready``, SS setup (budget 400 ps)        +258.9 ps               sign-off, per port
static drop, VDD / VSS (3%)                    1.22% / 1.09% (window;  sign-off ``ir``
                                               bound under burst
                                               1.97% / 1.74%)
tone rate (goal 4,400 Mtones/s)                4,487                   bench ``workload``
latency (13 demap cycles)                      12                      ``make compact-lp-latency``
macro clock transition (clock slew 60 ps, TT)  40.1 to 41.6 ps at SS   ``make compact-lp-macro-clocks``
SLVT share (28%)                               17.67%                  own checks
clock skew SS (80 ps)                          47.3 / 20.8 ps          own checks
scan: 8 chains, every flop                     4,367 shifted           own checks
no unknown control output after reset          none (RTL, netlist)     own checks
spare cells                                    45 groups, all checks   ``make check-spares-compact-lp``
                                               pass
loops on clock nets (none)                     none of 319 nets        the route stage
views against the sign-off (8 / 5 ps)          -1.2 / +1.3 ps          ``make handoff-views-check``
DRC, LVS, routing (clean)                      pass; DRC also on       sign-off (``drc`` also
                                               seeds 1 and 2           ``--seed 1``, ``--seed 2``)
=============================================  ======================  ==============================

Skews are ``demap_clk`` then ``dec_clk``. The run record
(``runs/power_compact_lp.rst``) gives where the power goes, the gates'
saving and what else was weighed, the macro clock pins against their
registers, the clock tree against the compact derivative's and the figures
against it.

Closed in 1.5
~~~~~~~~~~~~~

- The compact derivative at lower power: the macro clock gates under
  ``DEMAP_MACRO_CLOCK_GATE`` behind their own wrapper (ICGx8DC, ``scan_en``
  as test enable), its file list and design file, the checker bound into
  every macro wrapper and run in every bench run, the tree stage's handling
  of a gated macro (the gate in the buffer's place; the released layouts'
  tree databases rebuild byte for byte), its layout in the compact
  derivative's floorplan, its sign-off configuration with the power window
  and 18 planted faults (two of them the gates'), its own checks, macro
  clock report, views in ``handoff/compact_lp``, scan table, spare map,
  integration note and run record. CI runs its lock, design and bench
  checks, its flow through placement and its layout check.
- The power window read from the workload run (``make
  compact-lp-power-window``), the compact derivative's power over it from a
  run of its own, and the power breakdown by unit, kind and threshold
  voltage, held to each run's ``power_mw`` within 1%.
- The design review's J1 to J5 each have their run; R6.1 and R6.2 are
  answered in the run record.

Open in 1.5
~~~~~~~~~~~

Releases 1.0 to 1.4's open items hold. Release 1.5 adds these:

- The saving rests on the macros' typical-only views, which charge a macro
  clock pin's full energy on every edge, enabled or not; a real memory
  gated this way saves less.
- The variant's hold at FF has 5.3 ps to spare, on a scan input of a joint
  demapper.
- A fourth surviving mutant, bank 6's ``wen_in`` stuck at 1 at the macro's
  pin, is equivalent behind the write clock's gate; no test can catch it.
- The variant's global route, as the compact derivative's, starts with 15
  edges over the adjusted capacity over the east channel macro's north end
  (the cause is in the run record); the detailed route closes there with no
  marker.

Release 1.4
-----------

Release 1.4 adds the compact derivative: revision B's function laid out
afresh in the top's 139.968 x 99.900 um slot (13,982.8 um2, 15% below the
block's 16,500 um2), with revision B's RTL, constraints, budgets and pin
edges and the speed grade's spare cells, under its own locked limits
(``signoff/demap_compact.toml``). It starts at 56.97% utilization against
the block's 48%, by the slot's design. The release also gives every
revision a hand-off SPEF from the sign-off's extraction. The base revision,
revisions B, C and D and the spare-cell speed grade stand as released: their
GDS, DEF and netlists rebuild byte for byte. For each of them the SPEF, the
constraints views (written after reading it, with another reference
register) and the manifest (the SPEF's sum) were reissued; their abstracts,
timing views and pin orders did not change.

Release 1.4 is commit e64783f. Every figure below comes from the layouts
of its parent ae77811, which changes no file that the build reads: a clean
clone of ae77811 was built with ``make signoff`` (106 minutes, all six
SIGNOFF PASS, every own check passing, no changed file afterwards) and
checked by the release runs of all six, which ended with SIGNOFF PASS,
nothing open and every planted fault caught: 12, 13 and 15 for the base
revision and revisions B and C, 14 for the speed grade, 16 for revision D
and 15 for the compact derivative. Commit e64783f adds a sixteenth planted
fault to the compact derivative's configuration (an LLR pin off its edge),
and the compact derivative's release run was repeated on it (the release
record). The release record, these notes and the README were committed
after it and change no other file. Figures that rest on the macros'
typical-only views are estimates.

The compact derivative against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ======================  ==========================
target (limit)                                 compact derivative      run
=============================================  ======================  ==========================
die area (the slot; goal at most 14,000 um2)   13,982.8 um2,           sign-off ``goals``,
                                               139.968 x 99.900 um     ``make check-layout-compact``
pins: revision B's edges, layers and order;    206 of 206; LLR bus     ``make check-layout-compact``
LLR bus on the south edge's east half          70.33 to 123.94 um
keep-out empty; 14 macros as planned           pass                    ``make check-layout-compact``
setup, all modes and corners (>= 0)            +40.7 ps                sign-off ``slack``
hold, all modes and corners (>= 0)             +6.6 ps                 sign-off ``slack``
tone inputs, SS setup (budget 445 ps)          +224.6 ps               sign-off, per port
``tone_ready``, SS setup (budget 356 ps)       +329.7 ps               sign-off, per port
LLR outputs, SS setup (budget 520 ps)          +253.3 ps               sign-off, per port
``llr_ready``, SS setup (budget 400 ps)        +290.1 ps               sign-off, per port
static drop, VDD / VSS (3%)                    1.97% / 1.74%           sign-off ``ir``
power, workload at TT                          101.2 mW                sign-off ``power``
tone rate (goal 4,400 Mtones/s)                4,487                   bench ``workload``
latency (13 demap cycles)                      12                      ``make compact-latency``
start utilization in the slot                  56.97% (stated, not     ``make compact-utilization``
                                               the block's 48%)
SLVT share (28%)                               13.94%                  own checks
clock skew SS / FF (80 ps)                     32.9 / 20.7 ps,         own checks
                                               10.1 / 7.6 ps
scan: 8 chains, every flop                     4,367 shifted           own checks
no unknown control output after reset          none (RTL, netlist)     own checks
spare cells: mix, places, ties, clocks, open   all ten checks pass,    ``make check-spares-compact``
outputs and stubs, chains, reach (15 um)       45 groups, 12.0 um
loops on clock nets (none)                     none of 322 nets        the route stage
views against the sign-off (8 / 5 ps)          -2.2 / +1.4 ps          ``make handoff-views-check``
DRC, LVS, routing (clean)                      pass; DRC also on       sign-off (``drc`` also
                                               two further draws       with ``--seed 1``, ``2``)
=============================================  ======================  ==========================

Skews are ``demap_clk`` then ``dec_clk``. The run record gives the
floorplans judged on the way, the two sign-off failures of the first route
(a stub's end-of-line marker with three clock-net loops, and 3.09% VDD
drop) and their fixes, and the figures against revision B's.

Closed in 1.4
~~~~~~~~~~~~~

- The compact derivative: its floorplan derived for the slot, its grid for
  the slot's bump plan (VDD from (10, 10) um, VSS from (35, 35) um, M8 and
  M9 at 6.25 um pitch), its spare cells and spare map, its layout check,
  its sign-off configuration with 16 planted faults, its own checks, its
  views in ``handoff/compact`` and its integration note. CI runs its lock,
  design and bench checks, its flow through placement and its layout check.
- The speed grade's four clock-net loops: found and their cause recorded
  (a route with the stub-end blockages never closes, so the router skips
  the closing step that opens rings of wire at clock-gate pins). The route
  stage now takes that step once the blockages are gone and stops on any
  loop on a clock net where a layout's settings ask, as the compact
  derivative's do; the stop is seen to fail on the speed grade's routed
  database. The released layouts' route stages give the same databases.
- The hand-off SPEF of every revision from the sign-off's extraction
  (OpenROAD's extractor with the kit's rules and via resistances on the
  routed DEF). Apart from its first comment line and header it is the SPEF
  of the revision's sign-off run, so the ratio to the sign-off's
  capacitance is one on every net.
- The design review's I1 to I5 each have their run.

Open in 1.4
~~~~~~~~~~~

Releases 1.0 to 1.3's open items hold, but for the hand-off SPEF, now the
sign-off's. Release 1.4 adds these:

- The speed grade and revision D keep their four clock-net loops, since
  their layouts are not routed again; the sign-off's routing check passes on
  them.
- The compact derivative's hold at FF has 6.6 ps to spare, on a scan input
  in the pair buffer's bypass registers.

Release 1.3
-----------

Release 1.3 makes the 1.25 GHz speed grade ready for changes after its base
layers are frozen, and makes the first such change. The speed grade is laid
out again with 46 groups of spare cells, and revision D, which ignores
idle beats (``tone_kind`` 3) on the tone bus, is a metal-only ECO on those
spares: no cell added, removed, moved or resized, fill included, and M1 and
the base layers as they were. Every revision's timing views are reissued,
written from the sign-off's extraction and carrying its derates; the
layouts, SPEF and manifests of the base revision and revisions B and C are
unchanged, byte for byte. The 1.125 GHz revisions have no spare cells.
Release 1.2's layout of the speed grade, without spares, rebuilds from
commit d02ffba.

Release 1.3 is commit 691e17b. Every figure below comes from that commit's
layouts, built in a clean clone with ``make signoff`` (84 minutes) and
checked by the release runs of all five, which ended with SIGNOFF PASS,
nothing open and every planted fault caught: 12, 13 and 15 for the base
revision and revisions B and C, 14 for the speed grade and 16 for revision
D (the release record). The release record, these notes and the README
were committed after it and change no other file. Figures that
rest on the macros' typical-only views are estimates.

The spare-cell speed grade and revision D against their targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==================  ==================  =========================
target (limit)                                 speed grade         revision D          run
=============================================  ==================  ==================  =========================
setup, all modes and corners (>= 0)            +39.2 ps            +39.2 ps            sign-off ``slack``
hold, all modes and corners (>= 0)             +7.7 ps             +7.7 ps             sign-off ``slack``
tone inputs, SS setup (budget 445 ps)          +138.0 ps           +80.5 ps            sign-off, per port
LLR outputs, SS setup (budget 520 ps)          +254.8 ps           +254.8 ps           sign-off, per port
static drop, VDD / VSS (3%)                    2.09% / 2.67%       2.09% / 2.67%       sign-off ``ir``
power, workload at TT                          110.5 mW            110.5 mW            sign-off ``power``
cells added, removed, resized, moved (0)       not judged          0, 0, 0, 0          sign-off ``goals``
nets rerouted (at most 6)                      not judged          6                   sign-off ``goals``
clock tree, outline, pins, pin order, base     not judged          unchanged           sign-off ``frozen``
layers and M1 (unchanged)
equivalence                                    proved              proved against the  sign-off ``equiv``,
                                                                   patched RTL         ``make revd-equiv``
spare cells: mix, places, ties, clocks, open   all ten checks      2 used, the rest    ``make check-spares-1250``
outputs and stubs, chains, reach (15 um)       pass, 13.2 um       as inserted         and ``-1250d``
start utilization in the fixed outline         49.54% (stated)     as the speed grade  ``make speed-utilization``
SLVT share (28%)                               17.78%              17.78%              own checks
clock skew SS / FF (80 ps)                     34.9 / 21.1 ps,     the speed grade's   own checks
                                               15.9 / 17.3 ps      tree
scan: 8 chains, every flop                     4,557 shifted       4,557 shifted       own checks
latency (13 demap cycles)                      13                  13                  latency probe
routing against the speed grade                not judged          6 nets, 0 clock     ``make
                                                                   nets                revd-compare-routing``
views against the sign-off (8 / 5 ps)          -5.4 / +1.2 ps      -5.4 / +1.2 ps      ``make
                                                                                       handoff-views-check``
DRC, LVS, routing (clean)                      pass; DRC also on   pass; DRC also on   sign-off (``drc`` also
                                               two further draws   two further draws   with ``--seed 1``, ``2``)
=============================================  ==================  ==================  =========================

Skews are ``demap_clk`` then ``dec_clk``. The view figures are the most
pessimistic and the most optimistic port at any corner. The run records of
the spare insertion and of revision D give the path there and the figures
against release 1.2.

Closed in 1.3
~~~~~~~~~~~~~

- Spare cells in the speed grade: a stage after global placement and scan
  stitching places 46 fixed groups of 14 cells (644, 2.1% of the
  instances) on a grid of 19.00 x 18.09 um, every input tied, every output
  open on a stub net with a VIA12 and M2, each spare flop on an ungated leaf
  of its area's clock; the spare check and its planted fault; the spare map
  in the integration notes.
- Revision D: its patch (RTL, model, an ``idle`` case, the regenerated
  ``abandon`` case, model tests, front-end unit bench), its ECO on the
  spares in M2 to M4 with every pin's start via kept, its sign-off
  configuration (``signoff/demap_1250d.toml``) with the frozen base layers
  and M1, its own checks and 16 planted faults, its views in
  ``handoff/1250d`` and its integration note.
- Timing views of every revision reissued from the sign-off's extraction,
  with the sign-off's derates on the clock-to-output and clock tables; the
  integrator's check reads the reference register's early and late arrival
  and holds the views to 8 ps pessimistic and 5 ps optimistic. Release 1.2's
  views read up to 23.2 ps (1.125 GHz revisions) and 25.8 ps (speed grade)
  optimistic; the reissued ones at most 1.2 ps.
- The design review's H1 to H5 each have their run.

Open in 1.3
~~~~~~~~~~~

Releases 1.0 to 1.2's open items hold, but for the view-check tolerance
(now 5 ps) and the speed grade's drop margin (now 2.67% against 3%). Release
1.3 adds these:

- The view check does not compare three of revision D's input arcs, whose
  worst paths end at the valid register that the sign-off reports from
  another kind bit; the sign-off reports only each end point's worst start
  point.
- The hand-off SPEF still comes from the layout tool's extraction, 0.86 to
  1.6 times the sign-off's capacitance net by net; only the timing views
  rest on the sign-off's.
- The layout tool's wiring check reports four loops on clock leaf nets at
  M1 in the spare-cell speed grade and revision D, which appeared with the
  stub-end blockages; the sign-off's routing check passes.

Release 1.2
-----------

Release 1.2 adds the 1.25 GHz speed grade to the three revisions of
releases 1.0 and 1.1, which stand as released and rebuild byte for byte.
The speed grade is revision B's function at an 800 ps demap clock for the
chip's faster bin: the joint demappers' E9 stage split in two under a
define, synthesized at 800 ps and laid out afresh in revision B's outline,
with every pin of revision B, revision B's port budgets in ps and a finer
power grid. It signs off under its own locked limits
(``signoff/demap_1250.toml``).

Release 1.2 is commit d02ffba. Every figure below comes from that commit,
built in a clean clone with ``make signoff`` and checked by the release runs
of all four, which ended with SIGNOFF PASS, nothing open and every planted
fault caught (the release record). The speed grade's run record, these
notes and the README were committed after it and change no other file.
Figures that rest on the macros' typical-only views are estimates.

The speed grade against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ======================  ======================
target (limit)                                 speed grade             run
=============================================  ======================  ======================
setup, all modes and corners (>= 0)            +25.0 ps                sign-off ``slack``
hold, all modes and corners (>= 0)             +7.6 ps                 sign-off ``slack``
tone inputs, SS (budget 445 ps)                +132.3 ps               sign-off, per port
``tone_ready``, SS (budget 356 ps)             +200.8 ps               sign-off, per port
``llr_ready``, SS (budget 400 ps)              +280.0 ps               sign-off, per port
LLR outputs, SS (budget 520 ps)                +264.9 ps               sign-off, per port
static drop, VDD / VSS (3%)                    2.09% / 2.90%           sign-off ``ir``
power, workload at TT                          110.2 mW                sign-off ``power``
DRC, LVS, routing (clean)                      pass; DRC also on       sign-off (``drc`` also
                                               two further draws       with ``--seed 1``, ``2``)
die area (goal 16,500 um2)                     16,499.2 um2            sign-off ``goals``
tone rate at 0.8 ns (goal 4,890 Mtones/s)      4,986                   bench ``workload``
latency (13 demap cycles)                      13 (9.6 ns)             ``make speed-latency``
outline, pins and keep-out as revision B       pass, no macro moved    ``make check-layout-1250``
start utilization in the fixed outline         49.12% (stated)         ``make speed-utilization``
SLVT share (28%)                               17.82%                  own checks (below)
clock skew SS / FF (80 ps)                     29.6 / 21.6 ps,         own checks
                                               16.3 / 17.3 ps
scan: 8 chains, every flop                     4,557 flops shifted     own checks
no unknown control output after reset          none (RTL, netlist)     own checks,
                                                                       ``make speed-xcheck-rtl``
equivalence with the speed grade's RTL         proved                  sign-off ``equiv``, ``rtl``
coverage, lines and branches (90%)             100% / 100%             sign-off ``coverage``
mutants caught, all and control                93% / 90%               sign-off ``mutants``
=============================================  ======================  ======================

Skews are ``demap_clk`` then ``dec_clk``. The own checks are ``make
speed-own-checks-final`` on the final netlist and database. The run record
gives the path from revision B's layout timed at 800 ps (439 endpoints
failing, worst -57.2 ps) to the sign-off, and the figures against revision
B's.

Closed in 1.2
~~~~~~~~~~~~~

- The speed grade's RTL under ``DEMAP_SPEED_1250`` (E9 split, tag line one
  stage longer), its file list, design file, constraints with the crossing
  bound set in each mode's file (the released revisions keep 888.88 ps and
  their views), its layout settings (revision B's outline, pins and band, a
  finer grid) and its sign-off configuration with 13 planted faults, its own
  layout check and a fault for it and for its fixed outline.
- Sign-off of the speed grade under its locked limits, with the record
  compared, and its release run with nothing open and every fault caught.
  The three 1.125 GHz revisions signed off again from the same clean clone,
  with their committed views, manifests and recorded figures unchanged.
- The speed grade's hand-off views in ``handoff/1250``, held to a fresh
  build, with their manifest and the integrator's view check. The design
  review's G1 to G6 each have their run.

Open in 1.2
~~~~~~~~~~~

Releases 1.0 and 1.1's open items hold. The speed grade adds these:

- Drop margin. The ground drop is 2.90% against 3%, at one macro clock
  buffer whose rail row ends against the southwest channel macro's grid,
  2.7 um from the nearest core strap; the next point reads 18.0 mV
  (2.57%). A denser M6 grid gave 2.46% but adds supply pin shapes at the
  west and east edges, which would change revision B's abstract.
- View-check tolerance. The integrator's check now allows 27 ps of
  optimism (25 ps before): the speed grade's views read up to 25.8 ps
  better than its sign-off on the hold of three tone inputs at SS, whose
  reference register sits 18.1 ps below the mean clock arrival.
- DRC windows. Besides the default draw, DRC ran on two further draws
  (``--seed 1``, ``2``), not five as for revision C.
- The exploration builds of the grid were made at 4 threads and are not
  reproduced by make; only their settings are recorded.

Release 1.1
-----------

Release 1.1 adds revision C to the two revisions of release 1.0, which stand
as released and rebuild unchanged. Revision C sends every LLR negated, for
an LDPC decoder that reads a positive LLR as favouring a zero. It is a
functional ECO on revision B's routed database: 144 cells in front of the
LLR output register, only their nets routed, revision B's pins, macros,
clock tree and placement kept. Its RTL, model, bench and cases are a patch
that make applies to a copy, and it signs off with that copy.

Release 1.1 is commit 5c8f527. Every figure below comes from that commit,
built in a clean clone with ``make signoff`` and checked by the release runs
of all three revisions, which ended with SIGNOFF PASS, nothing open and
every planted fault caught (the release record). Revision C's run record,
these notes and the README were committed after it and change no other
file. Figures that rest on the macros' typical-only views are estimates.

Revision C against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ======================  ======================
target (limit)                                 revision C              run
=============================================  ======================  ======================
setup, all modes and corners (>= 0)            +38.9 ps                sign-off ``slack``
hold, all modes and corners (>= 0)             +7.6 ps                 sign-off ``slack``
tone inputs, SS (budget 445 ps)                +247.7 ps               sign-off, per port
``llr_ready``, SS (budget 400 ps)              +290.7 ps               sign-off, per port
LLR outputs, SS (budget 520 ps)                +204.9 ps               sign-off, per port
static drop, VDD / VSS (3%)                    2.23% / 2.91%           sign-off ``ir``
power, workload at TT                          101.1 mW                sign-off ``power``
DRC, LVS, routing (clean)                      pass; DRC also on       sign-off (``drc`` also
                                               five further draws      with ``--seed 1`` to ``5``)
cells added or moved by the ECO (1%)           0.47% (144 added)       sign-off ``goals``
frozen tree, outline, pins, placement          unchanged               sign-off ``frozen``
nets rerouted, clock nets among them           262, 0                  ``make revc``
pins and macros as revision B, keep-out free   pass                    ``make revc-check-layout``
equivalence with the patched RTL               proved                  ``make revc-equiv``;
                                                                       sign-off ``equiv``, ``rtl``
bench, coverage, mutants on the patched RTL    pass; 100% / 100%;      sign-off
                                               93% / 95%
unpatched bench on the patched RTL             fails every run         ``make revc-bench-unpatched``
SLVT share (28%)                               13.64%                  ``make slvt-share``
scan: 8 chains, every flop                     4,367 flops shifted     ``make scan-shift``
no unknown control output after reset          none                    ``make xcheck``
=============================================  ======================  ======================

The ECO's run record gives the slack of the paths it joins (setup into the
output register inputs +397.9 ps before and +177.4 ps after, hold +34.4 ps
and +41.9 ps) and why the negation went on ``dec_clk``.

Closed in 1.1
~~~~~~~~~~~~~

- Revision C's patch (RTL, model, bench case paths, generated cases, model
  tests, deinterleaver unit bench), applied by make to a copy, whose bench,
  model tests and case regeneration pass in CI.
- Revision C's layout as a scripted ECO on revision B's routed database,
  with its layout check and routing comparison against revision B.
- Sign-off of revision C under the locked limits through the copy's design
  file, with the record compared, and its release run with nothing open and
  all 15 planted faults caught. The base revision and revision B signed off
  again from the same clean clone with their committed views, manifests and
  recorded figures unchanged.
- Revision C's hand-off views in ``handoff/revc``, held to a fresh build,
  with their manifest and the integrator's view check.

Open in 1.1
~~~~~~~~~~~

Release 1.0's open items hold for every revision. Revision C adds these:

- Metal-only. The base layout has no spare cells, so revision C changes
  every layer. A metal-only version would have needed 80 XOR2 and 64 OR2
  spare cells beside the LLR output registers.
- Latency probe. The probe reads the model's bank words, which revision C's
  model negates before the banks, so it was not run on revision C. The
  negation adds no register.
- Gate-level runs with revision B's cases. No run drives revision C's final
  netlist with the unpatched bench. The unpatched bench fails on the patched
  RTL, and the ECO equivalence run proves the netlist equal to that RTL.
- Patch upkeep. The generated cases are hunks of the patch, so any later
  change to revision B's model or cases must be followed by a new patch.

Release 1.0
-----------

Release 1.0 hands over both revisions of the demapper: the base revision,
with the LLR bus on the east edge, and revision B, the I/O ECO that moves
the bus to the east half of the south edge. Both are signed off against the
specification's locked limits in the functional and shift modes at the
slow, typical and fast corners.

Release 1.0 is commit 9c2bcf0. Every figure below comes from that commit,
built in a clean clone with ``make signoff`` and checked by the sign-off's
release bars for both revisions, which ended with SIGNOFF PASS, nothing
open and every planted fault caught (the release record). Its layouts are
those of commit 4401ca7, whose recorded runs gave the same figures. Figures that
rest on the macros' typical-only views (timing through the macros, power,
static drop) are estimates.

Targets and results
~~~~~~~~~~~~~~~~~~~

=============================================  ======================  ======================  ======================
target (limit)                                 base                    revision B              run
=============================================  ======================  ======================  ======================
setup, all modes and corners (>= 0)            +38.9 ps                +38.9 ps                sign-off ``slack``
hold, all modes and corners (>= 0)             +7.6 ps                 +7.6 ps                 sign-off ``slack``
tone inputs, SS (budget 356 / 445 ps)          +337.0 ps               +247.7 ps               sign-off, per port
``llr_ready``, SS (budget 400 ps)              +301.3 ps               +290.8 ps               sign-off, per port
LLR outputs, SS (budget 400 / 520 ps)          +396.4 ps               +206.8 ps               sign-off, per port
port registers around the mean (30 ps, 5%)     10.7 / 12.8 ps          10.7 / 13.5 ps          sign-off ``clocks``
clock skew at SS (80 ps)                       20.1 / 19.6 ps          20.1 / 20.2 ps          ``make clock-tree``
static drop, VDD / VSS (3%)                    2.23% / 2.91%           2.23% / 2.91%           sign-off ``ir``
power, workload at TT                          101.0 mW                101.0 mW                sign-off ``power``
DRC, LVS, routing (clean)                      pass                    pass                    sign-off
die area (goal 16,500 um2)                     16,499.2 um2            16,499.2 um2            sign-off ``goals``
tone rate (goal 4,400 Mtones/s)                4,487                   4,487                   bench ``workload``
latency (13 demap cycles)                      12                      12                      ``make latency``
SLVT share (28%)                               13.60%                  13.70%                  ``make slvt-share``
scan: 8 chains, every flop                     4,367 flops shifted     4,367 flops shifted     ``make scan-shift``
no unknown control output after reset          none                    none                    ``make xcheck``
equivalence with the RTL                       proved                  proved                  sign-off ``equiv``
coverage, lines and branches (90%)             100% / 100%             100% / 100%             sign-off ``coverage``
mutants caught, all and control (85%, 70%)     93% / 95%               93% / 95%               sign-off ``mutants``
cells added or moved by the ECO (3%)           -                       0.45%                   sign-off ``goals``
frozen tree, outline, logic, placement, pins   -                       unchanged but the bus   sign-off ``frozen``
clock nets rerouted by the ECO                 -                       0                       ``make revb``
=============================================  ======================  ======================  ======================

The two clocks' figures are given as ``demap_clk`` / ``dec_clk``. Port
slacks are the sign-off's own at SS, read by the hand-off view check, with
the budgets outside the block that each revision's constraints give.

Closed
~~~~~~

- The specification, interface, design review, RTL (frozen at commit
  37f6863), reference model, generated cases, testbench and unit benches.
- Layout to GDS of the base revision, and revision B as a scripted ECO on
  it that routes only its own nets.
- Sign-off of both revisions under the locked limits, with the record
  compared, and the release runs (``--release``) with nothing open and every
  planted fault caught: 12 in the base run and 13 in revision B's.
- The project's own checks on both final netlists and databases, each also
  planted as a fault in the sign-off configuration.
- Hand-off views of both revisions, committed and held to a fresh build,
  with manifests of the GDS, netlist and SPEF, and checked as an integrator
  reads them.

Open
~~~~

- Size. The first synthesis gave 27,733 instances and the base revision
  places 30,482, against the first estimate of 50,000. The estimate had
  counted on 7,000 um2 of cells, where synthesis found 3,921 um2. The plan
  was corrected to about 32,000, and the design was neither padded nor cut.
- Macro views. The three SRAM masters have typical-only Liberty views,
  used at every corner, and empty layouts. Timing through the macros, their
  power and the static drop are estimates, and DRC and LVS treat the macros
  as their LEF pins.
- Hold margin. The worst hold path keeps +7.6 ps at FF, from the input
  ``tone_data[66]`` into its register against a minimum input delay of zero;
  the worst ``dec_clk`` path, a scan connection, keeps +11.0 ps. Both have
  over 360 ps of setup slack, so more margin would cost no setup.
- Bump model. The static drop assumes the chip's bumps on 50 um grids, one
  for each rail, as the integration notes give them. The sign-off also adds
  the specification's macro power to the macros' own Liberty power, so the
  macros draw about 85 mW in the drop. A top with other bumps over the block
  must check the drop again.
- Mutants. Three mutants survive that no legal input can show; the reasons
  are in the testbench notes.
- Equivalence with the RTL. The sign-off's ``rtl`` check rests 1,039 of
  14,673 compare points on 20,000 random cycles rather than a proof; the
  netlist-to-netlist ``equiv`` check is a full proof.
- View check tolerance. The integrator's check of the timing views allows a
  port's implied slack to be 8 ps worse or 25 ps better than the sign-off's,
  because the views cannot hold the reference register's early and late
  clock arrivals. An optimistic error of about 20 ps on a single port that
  is not part of a bus would pass it.
- DRC sample. Each sign-off run applies the DRC deck to 36 of the die's 176
  windows, drawn anew by ``--seed``. Five further draws of each revision
  passed on the final layouts, after two had found a via rule broken by M1
  wiring, since removed (the closure record). How many windows the draws
  covered together was not counted.
- Router check. The router's own DRC check reports one end-of-line keep-out
  marker of zero height on the VSS rail of M2 at the south edge, in both
  revisions. The sign-off's DRC passes.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Every view is rebuilt from the committed files with the installed tools:

==========================================  ==================================================
command                                     result
==========================================  ==================================================
``make gds``                                base layout to ``build/demap/6_final.gds`` and
                                            ``.v``
``make revb``                               revision B to ``build/demap_revb/``, with its
                                            layout check and the comparison of its routing
                                            with the base's
``make handoff``                            base views in ``build/handoff/base/``, each read
                                            back
``make handoff HANDOFF_REVISION=revb``      revision B's views in ``build/handoff/revb/``
``make handoff-commit``                     the text views and manifest copied into
                                            ``handoff/`` (with ``HANDOFF_REVISION`` as above)
``make signoff``                            all of the above, both sign-off runs, the own
                                            checks, the view checks, the manifest checks and
                                            the worst paths
==========================================  ==================================================

Each layout stage runs at a pinned thread count (8, and 4 for the views),
so that two builds give the same bytes in every view, the GDS included.
