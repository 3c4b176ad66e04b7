Releases
========

Release 1.8
-----------

Release 1.8 makes all eight layouts again from the mended pairing
(``runs/pairing.rst``). A clean clone of commit 21bfa91 with the locked
limits beside it and an empty home folder built the eight layouts and their
views with the layout steps of ``make signoff`` (18 minutes); every routed
DEF equalled the working tree's by sha256, and the GDS, netlist and SPEF of
each matched its committed manifest. The clone was then updated to commit
e07d76b, which merges the rounding packets into the pairing run (the
sign-off allows twelve bench runs, and revision D had thirteen) and changes
no layout, and ran the sign-off's release bars for each of the eight, each
with its own ``--out``, at 4 threads, two at a time. Revision C's and D's
copies were made again (``make revc-source revd-source``) before their runs,
which were repeated, since their first release runs had read the copies of
commit 21bfa91 (revision D's then failed ``design``: 13 bench runs, at most
12).

===================================================  =======  ==========================================
step                                                 time     result
===================================================  =======  ==========================================
``signoff run signoff/demap.toml --release``         13 min   SIGNOFF PASS demap-base, 31 passed, 12 of
                                                              12 faults
the same with ``-D variant=revb``                    13 min   SIGNOFF PASS demap-revb, 32 passed, 13 of
                                                              13 faults
the same with ``-D variant=revc``                    14 min   SIGNOFF PASS demap-revc, 32 passed, 15 of
                                                              15 faults (repeated on the new copy)
``signoff run signoff/demap_1250.toml --release``    14 min   SIGNOFF PASS demap-1250, 31 passed, 14 of
                                                              14 faults
``signoff run signoff/demap_1250d.toml --release``   15 min   SIGNOFF PASS demap-1250d, 32 passed, 16
                                                              of 16 faults (repeated on the new copy)
the same with ``signoff/demap_compact.toml``         13 min   SIGNOFF PASS demap-compact, 31 passed, 16
                                                              of 16 faults
the same with ``signoff/demap_compact_lp.toml``      13 min   SIGNOFF PASS demap-compact-lp, 31 passed,
                                                              20 of 20 faults
the same with ``signoff/demap_compact_wide.toml``    14 min   SIGNOFF PASS demap-compact-wide, 31
                                                              passed, 21 of 21 faults
===================================================  =======  ==========================================

Each release run ended with nothing open, compared its record
(``runs/signoff.csv``, written by the recorded runs of the same layouts)
and held the committed views to those it built. ``make signoff`` was not
run whole on either commit: a clean clone of 21bfa91 began it and passed
the sign-off of base, revisions B and C, the speed grade and the compact
derivative before revision D's failed ``design`` as above, and it was
stopped. The own checks, power runs, power breakdowns, view checks,
manifests and worst paths ran as make targets on the same layouts in the
working tree, and passed. CI from a clean clone of e07d76b, empty home
folder, 8 threads, beside the release runs: 39 passed, 0 failed, 8 minutes.

Release 1.7
-----------

Release 1.7 changes no layout; it reissues the timing views and changes the
bench. Its trial is two clean clones of commit 33c6b25 with the locked
limits beside them and empty home folders, run side by side: one ran ``make
signoff THREADS=8``, the other built the eight layouts and their views with
the same make targets (19 minutes) and then the sign-off's release bars for
each of the eight, each with its own ``--out``, at 4 threads, two at a time.

===================================================  =======  ==========================================
step                                                 time     result
===================================================  =======  ==========================================
``make signoff THREADS=8`` (33c6b25)                 105 min  every step passed, exit status 0; all eight
                                                              SIGNOFF PASS (base 31 passed, revb 32,
                                                              revc 32, 1250 31, 1250d 32, compact 31,
                                                              compact-lp 31, compact-wide 31; planted
                                                              faults 11, 12, 14, 13, 15, 15, 19 and 20
                                                              of as many caught); all 24 manifest files
                                                              match, so all eight layouts rebuilt byte
                                                              for byte; all eight view checks pass;
                                                              own checks, layout and spare checks,
                                                              power runs and breakdowns, macro clock
                                                              reports and the equivalence of revisions
                                                              C and D pass (the bad-input runs fail as
                                                              they must); no file of the clone changed
``signoff run signoff/demap.toml --release``         14 min   SIGNOFF PASS demap-base, 31 passed, 12 of
                                                              12 faults
the same with ``-D variant=revb``                    15 min   SIGNOFF PASS demap-revb, 32 passed, 13 of
                                                              13 faults
the same with ``-D variant=revc``                    15 min   SIGNOFF PASS demap-revc, 32 passed, 15 of
                                                              15 faults
``signoff run signoff/demap_1250.toml --release``    15 min   SIGNOFF PASS demap-1250, 31 passed, 14 of
                                                              14 faults
``signoff run signoff/demap_1250d.toml --release``   17 min   SIGNOFF PASS demap-1250d, 32 passed, 16
                                                              of 16 faults
the same with ``signoff/demap_compact.toml``         16 min   SIGNOFF PASS demap-compact, 31 passed, 16
                                                              of 16 faults
the same with ``signoff/demap_compact_lp.toml``      14 min   SIGNOFF PASS demap-compact-lp, 31 passed,
                                                              20 of 20 faults
the same with ``signoff/demap_compact_wide.toml``    14 min   SIGNOFF PASS demap-compact-wide, 31
                                                              passed, 21 of 21 faults
===================================================  =======  ==========================================

Each release run ended with nothing open, compared its record and held the
committed views, reissued timing views included, to those it had just built
(``rebuilt``). The two gated variants' four new faults (a bank read or write
gate held open with the bound checker taken out) are among their 20 and 21.
The release runs' times are at 4 threads, two at a time beside the ``make
signoff``. CI from a clean clone of the same commit, empty home folder, 8
threads, beside the ``make signoff`` for its first minutes: 37 passed, 0
failed, 8 minutes.

Release 1.6
-----------

Release 1.6 adds the compact derivative with the wide channel store. Its
trial is a clean clone of commit beebe54 with the locked limits beside it
and an empty home folder, ``make signoff THREADS=8`` alone on the machine,
then the sign-off's release bars for each of the eight, each with its own
``--out``, at 4 threads, four at a time.

===================================================  =======  ==========================================
step                                                 time     result
===================================================  =======  ==========================================
``make signoff THREADS=8`` (beebe54)                 102 min  all eight SIGNOFF PASS (base 31 passed,
                                                              revb 32, revc 32, 1250 31, 1250d 32,
                                                              compact 31, compact-lp 31, compact-wide
                                                              31; planted faults 11, 12, 14, 13, 15,
                                                              15, 17 and 18 of as many caught); all 24
                                                              manifest files match, so all eight
                                                              layouts rebuilt byte for byte; own
                                                              checks, layout and spare checks, power
                                                              runs and breakdowns, macro clock
                                                              reports, equivalence of revisions C and
                                                              D, and the seven released view checks
                                                              pass (the bad-input runs fail as they
                                                              must); no file of the clone changed. It
                                                              ends with exit status 2 on its last
                                                              step, the variant's view check:
                                                              ``llr_ready`` hold at SS 8.3 ps
                                                              pessimistic against 8 ps, as listed
                                                              (``runs/compact_wide.rst``)
``signoff run signoff/demap.toml --release``         24 min   SIGNOFF PASS demap-base, 31 passed, 12 of
                                                              12 faults
the same with ``-D variant=revb``                    25 min   SIGNOFF PASS demap-revb, 32 passed, 13 of
                                                              13 faults
the same with ``-D variant=revc``                    25 min   SIGNOFF PASS demap-revc, 32 passed, 15 of
                                                              15 faults
``signoff run signoff/demap_1250.toml --release``    20 min   SIGNOFF PASS demap-1250, 31 passed, 14 of
                                                              14 faults
``signoff run signoff/demap_1250d.toml --release``   21 min   SIGNOFF PASS demap-1250d, 32 passed, 16
                                                              of 16 faults
the same with ``signoff/demap_compact.toml``         20 min   SIGNOFF PASS demap-compact, 31 passed, 16
                                                              of 16 faults
the same with ``signoff/demap_compact_lp.toml``      20 min   SIGNOFF PASS demap-compact-lp, 31 passed,
                                                              18 of 18 faults
the same with ``signoff/demap_compact_wide.toml``    25 min   SIGNOFF PASS demap-compact-wide, 31
                                                              passed, 19 of 19 faults
===================================================  =======  ==========================================

Each release run ended with nothing open and compared its record. The
variant's figures from the trial (power 75.342 mW over the window, 64.747
mW over the whole run, 94.303 mW under burst, setup +38.4 ps, hold +8.2 ps)
equal those of its recorded run; the seven released layouts' equal their
release records. The release runs' times are at 4 threads, four at a time.

These runs were made on the way, each from a clean clone with an empty
home folder:

=====================================================  =======  ==========================================
step                                                   time     result
=====================================================  =======  ==========================================
``make signoff THREADS=8``, commit 790e8b7 (the seven  217 min  all seven SIGNOFF PASS (base 30 passed,
released layouts, with the wide channel store's                 revb 31, revc 31, 1250 30, 1250d 32,
changes to the RTL, floorplan and clock-tree stages;            compact 31, compact-lp 31); all 21
its ``make signoff`` did not yet build the variant)             manifest files match, so the seven
                                                                layouts rebuilt byte for byte; own
                                                                checks, view checks and power
                                                                breakdowns pass (the two bad-input runs
                                                                fail as they must); no file changed
``--release`` on that clone, ``-D variant=base``,      -        SIGNOFF PASS each: 12 of 12, 13 of 13
``revb``, ``revc`` (``-j 4``, three at a time)                  and 15 of 15 faults
``--release``, ``signoff/demap_1250.toml``             -        SIGNOFF PASS, 14 of 14 faults
``--release``, ``signoff/demap_1250d.toml``            -        SIGNOFF PASS, 16 of 16 faults
``--release``, ``signoff/demap_compact.toml``          -        SIGNOFF PASS, 16 of 16 faults
``--release``, ``signoff/demap_compact_lp.toml``       -        SIGNOFF PASS, 18 of 18 faults
compact derivative with the wide channel store,        7 min,   the layout and views rebuilt with all 3
commit a9f70aa: ``make compact-wide-gds``              25 min   manifest files matching the committed
``compact-wide-final compact-wide-floorplan-def``               ones; SIGNOFF PASS demap-compact-wide,
``compact-wide-handoff-handoff``, then                          31 passed, 19 of 19 faults
``signoff run signoff/demap_compact_wide.toml``
``--release -j 6``
=====================================================  =======  ==========================================

The release runs on the trial's clone ran at 3 or 4 threads, two or three
at a time, beside the rest of its ``make signoff`` and other runs, so their
times are not given; all seven ended SIGNOFF PASS with every planted fault
caught, at the commit that preceded the variant's last flow changes. Between commit 790e8b7 and the later ones, the released layouts'
stages changed in one place only: the global route stage gained the
variant's options, which the released settings leave unset. The compact
derivative at lower power's layout from the trial, taken through that stage
again as commit 3bd76e3 has it (unchanged since), gave the same database
and so the same layout byte for byte. CI from a clean clone of commit a119f28, alone at 8 threads: 36
steps passed in 15.5 minutes.

Release 1.5
-----------

Release 1.5 was built as release 1.4 was: a clean clone of commit 9f7b544
with the locked limits beside it and an empty home folder, ``make signoff``
at 8 threads, then the sign-off's release bars for each of the seven, each
with its own ``--out``, two at a time at 4 threads beside the rest of
``make signoff``, once its layouts and views were built. A clean-clone CI
of the same commit ran beside them at 4 threads (32 passed, 0 failed,
30 min on the loaded machine). Alone at 8 threads, a clean-clone CI of
808073e, whose CI steps and their inputs are those of 9f7b544, took 12
minutes (32 passed, 0 failed).

===================================================  =======  ==========================================
step                                                 time     result
===================================================  =======  ==========================================
``make signoff`` (9f7b544)                           258 min  all seven SIGNOFF PASS, own checks, the
                                                              spare checks of the speed grade,
                                                              revision D and both compact derivatives,
                                                              their layout checks, the macro clock
                                                              report, the power runs and breakdowns,
                                                              the equivalence of revisions C and D,
                                                              revision D's routing comparison, view
                                                              checks and manifests pass
``signoff run signoff/demap.toml --release``         37 min   SIGNOFF PASS demap-base, 12 of 12 faults
the same with ``-D variant=revb``                    39 min   SIGNOFF PASS demap-revb, 13 of 13 faults
the same with ``-D variant=revc``                    53 min   SIGNOFF PASS demap-revc, 15 of 15 faults
``signoff run signoff/demap_1250.toml --release``    52 min   SIGNOFF PASS demap-1250, 14 of 14 faults
``signoff run signoff/demap_1250d.toml --release``   61 min   SIGNOFF PASS demap-1250d, 16 of 16 faults
the same with ``signoff/demap_compact.toml``         58 min   SIGNOFF PASS demap-compact, 16 of 16
                                                              faults
the same with ``signoff/demap_compact_lp.toml``      45 min   SIGNOFF PASS demap-compact-lp, 18 of 18
                                                              faults
``--only drc --seed 1`` and ``--seed 2``, compact    17, 20   each PASS (3 of 3 items), at 3 threads on
derivative at lower power                            min      the clone's layout
===================================================  =======  ==========================================

The release runs took longer than release 1.4's (23 to 25 minutes each)
because three sign-off runs shared the 15 cores for most of their time.
All seven layouts, once built, matched the committed manifests (GDS,
netlist and SPEF of each, 21 of 21 files), and every release run compared
its record. The six released layouts therefore rebuilt byte for byte, and
the compact derivative at lower power's rebuilt byte for byte as in the
working tree where its recorded run was made. The clone had no changed
file after ``make signoff``: the committed views of all seven, the scan tables, the
spare maps and the worst-path excerpts came out the same. ``make signoff``
took 258 minutes against release 1.4's 106, with the release runs, a CI run
and the two DRC draws beside it; its two lines marked FAIL are the power
breakdown's runs on a cut line and an inflated row, which must fail and
did.

Commit 9f7b544, ``signoff run signoff/demap_compact_lp.toml --release -j 4``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1144 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  bench        14 of 14 items passed, 1661 s
    PASS  power        4 of 4 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 1887 s
    PASS  drc          3 of 3 items passed, 1982 s
    PASS  mutants      2 of 2 items passed, 2170 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       18 of 18 items passed, 521 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_rate_mtps=4487 synth_cells=27725 die_area_um2=13983 core_area_um2=13983
      cell_area_um2=4591.3 wire_length_um=1.7273e+05 power_mw=81.89 period_ns=0.88888
      setup_slack_ns=0.029922 hold_slack_ns=0.00532 timed_endpoints=20564 exceptions=7
      excepted_endpoints=40 max_delays_ns=0.88888
    SIGNOFF PASS demap-compact-lp: 31 passed; not applicable: frozen, antenna, levels

(Lines of the other 19 checks, all PASS, and of ``frozen``, ``antenna`` and
``levels``, N/A, left out.) The base run ended ``SIGNOFF PASS demap-base:
31 passed``, revision B's and C's ``32 passed``, the speed grade's ``31
passed``, revision D's ``32 passed`` and the compact derivative's ``31
passed``, each with the figures of its release. The power run of the
compact derivative over the variant's window in ``make signoff`` gave
``power_mw=104.56``, as recorded.

Release 1.4
-----------

Release 1.4 was built as release 1.3 was: a clean clone of commit ae77811
with the locked limits beside it and an empty home folder, ``make signoff``,
then the sign-off's release bars for each of the six, each with its own
``--out``, two at a time at 4 threads beside the rest of ``make signoff``.
A clean-clone CI of the same commit ran beside it at 4 threads (29 passed,
0 failed, 13 min), and one of 6ff29e6, which adds the release notes to
e64783f, alone at 8 threads (29 passed, 0 failed, 11 min).

===================================================  =======  ==========================================
step                                                 time     result
===================================================  =======  ==========================================
``make signoff`` (ae77811)                           106 min  all six SIGNOFF PASS, own checks, the
                                                              spare checks of the speed grade,
                                                              revision D and the compact derivative,
                                                              its layout check, the equivalence of
                                                              revisions C and D, revision D's routing
                                                              comparison, view checks and manifests
                                                              pass
``signoff run signoff/demap.toml --release``         23 min   SIGNOFF PASS demap-base, 12 of 12 faults
the same with ``-D variant=revb``                    25 min   SIGNOFF PASS demap-revb, 13 of 13 faults
the same with ``-D variant=revc``                    24 min   SIGNOFF PASS demap-revc, 15 of 15 faults
``signoff run signoff/demap_1250.toml --release``    23 min   SIGNOFF PASS demap-1250, 14 of 14 faults
``signoff run signoff/demap_1250d.toml --release``   24 min   SIGNOFF PASS demap-1250d, 16 of 16 faults
the same with ``signoff/demap_compact.toml``         23 min   SIGNOFF PASS demap-compact, 15 of 15
(ae77811)                                                     faults
the same on e64783f, which adds one planted fault    14 min   SIGNOFF PASS demap-compact, 16 of 16
to the compact derivative's configuration                     faults (at 8 threads, once the rest
                                                              had ended)
``--only drc --seed 1`` and ``--seed 2``, compact    14, 14   each PASS (3 of 3 items), on the working
derivative                                           min      tree's layout of 0144fda, which the
                                                              clone rebuilt byte for byte
``make clock-loops-stops-1250``                      1 min    the stop fails on the speed grade's four
                                                              loops, as it must
===================================================  =======  ==========================================

The clone had no changed file after ``make signoff``: the committed views
of all six, the scan tables, the spare maps and the worst-path excerpts came
out the same. The compact derivative's layout came out byte for byte as in
the working tree where its recorded run was made (GDS, DEF, netlist and
database), and every release run compared its record. The five released
layouts rebuilt byte for byte: their GDS and netlists matched the committed
manifests, and their SPEFs the reissued ones. The clone was then brought to
e64783f, which changes the compact derivative's configuration and
documents only, and its release run was repeated there.

Commit e64783f, ``signoff run signoff/demap_compact.toml --release -j 8``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        36 of 36 items passed, 137 s
    PASS  routing      6 of 6 items passed, 247 s
    PASS  drc          3 of 3 items passed, 470 s
    PASS  ir           2 of 2 items passed, 584 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       16 of 16 items passed, 226 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_rate_mtps=4487 synth_cells=27481 die_area_um2=13983 core_area_um2=13983
      cell_area_um2=4557.7 wire_length_um=1.7171e+05 power_mw=101.19 period_ns=0.88888
      setup_slack_ns=0.040673 hold_slack_ns=0.006577 timed_endpoints=20520 exceptions=7
      excepted_endpoints=40 max_delays_ns=0.88888
    SIGNOFF PASS demap-compact: 31 passed; not applicable: frozen, antenna, levels

(Lines of the other 22 checks, all PASS, and of ``frozen``, ``antenna`` and
``levels``, N/A, left out.) The base run ended ``SIGNOFF PASS demap-base:
31 passed``, revision B's and C's ``32 passed``, the speed grade's ``31
passed`` and revision D's ``32 passed``, each with the figures of its
release.

Release 1.3
-----------

Release 1.3 is commit 691e17b. It was built as for release 1.2, on a
machine whose build cache was empty: a clean clone with the locked limits
beside it and an empty home folder, ``make signoff``, then the sign-off's
release bars for each of the five, each with its own ``--out``. The trial of an
earlier candidate, e0ec72e, stopped with its machine after the base
revision's release run had passed; 691e17b adds the spare check's broken
copy with a stub but no VIA12, and the documents. Its
clean-clone CI, beside the ``make signoff`` at 8 threads, passed (26
passed, 0 failed, 11 min at 4 threads).

===================================================  =======  ==========================================
step                                                 time     result
===================================================  =======  ==========================================
``make signoff`` (691e17b)                           84 min   all five SIGNOFF PASS, own checks,
                                                              the spare checks of the speed grade
                                                              and revision D, the equivalence of
                                                              revisions C and D, revision D's routing
                                                              comparison, view checks and manifests
                                                              pass
``signoff run signoff/demap.toml --release``         22 min   SIGNOFF PASS demap-base, 12 of 12 faults
the same with ``-D variant=revb``                    22 min   SIGNOFF PASS demap-revb, 13 of 13 faults
the same with ``-D variant=revc``                    24 min   SIGNOFF PASS demap-revc, 15 of 15 faults
``signoff run signoff/demap_1250.toml --release``    24 min   SIGNOFF PASS demap-1250, 14 of 14 faults
``signoff run signoff/demap_1250d.toml --release``   24 min   SIGNOFF PASS demap-1250d, 16 of 16 faults
``--only drc --seed 1`` and ``--seed 2``, speed      12, 14   each PASS (3 of 3 items)
grade and revision D                                 min
===================================================  =======  ==========================================

The release runs started once the layouts were built, beside the rest of
``make signoff``, at 4 threads each; the further DRC draws ran at 2 threads
each. The clone had no changed file after ``make signoff``: the committed
views of all five, the scan tables, the spare map and the worst-path
excerpts came out the same, the GDS, netlist and SPEF of each matched the
committed manifests, and every run compared its record. The speed grade's
release run caught 14 faults: its 13 and the write-pointer synchronizer
fault, which only a release run plants; revision D's caught its 16.

Commit 691e17b, ``signoff run signoff/demap_1250d.toml --release -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  frozen       6 of 6 items passed, 138 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  bench        15 of 15 items passed, 501 s
    PASS  routing      6 of 6 items passed, 681 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       16 of 16 items passed, 296 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_rate_mtps=4986 synth_cells=29941 die_area_um2=16499 core_area_um2=16499
      cell_area_um2=4799.4 wire_length_um=1.8294e+05 power_mw=110.51 period_ns=0.8
      setup_slack_ns=0.039167 hold_slack_ns=0.007684 timed_endpoints=21288 exceptions=7
      excepted_endpoints=40 max_delays_ns=0.8
    SIGNOFF PASS demap-1250d: 32 passed; not applicable: antenna, levels

(Lines of the other 18 checks, all PASS, left out.) The speed grade's run
ended ``SIGNOFF PASS demap-1250: 31 passed; not applicable: frozen,
antenna, levels`` with setup +39.2 ps, hold +7.7 ps, 110.51 mW and
4,799.4 um2, the figures of its recorded run. The base run ended
``SIGNOFF PASS demap-base: 31 passed; not applicable: frozen, antenna,
levels``, revision B's ``SIGNOFF PASS demap-revb: 32 passed; not
applicable: antenna, levels`` and revision C's ``SIGNOFF PASS demap-revc:
32 passed; not applicable: antenna, levels``, with the figures of releases
1.0 and 1.1.

Two lines in the layout logs that the sign-off does not judge: the
speed grade's detailed route ends with 1,379 router markers on M2, every
one between a spare's stub or tie wire and the stub-end blockages
(``6_2_route_drc.rpt``: 1,288 on stub nets, 91 on tie nets, each against
an obstruction), which the routing stage removes after the route; and the
layout tool's final rule check lists one zero-height end-of-line marker
between the VSS rail and the keep-out's obstruction at (137.0, 0.0) um, in
all five layouts. The sign-off's ``drc`` and ``routing`` pass on each.

Release 1.2
-----------

Release 1.2 is commit d02ffba. It was built as for release 1.1, from a
clean clone with the locked limits beside it and an empty home folder:
``make signoff``, then the sign-off's release bars for each of the three
revisions and the speed grade, each with its own ``--out``. An earlier
candidate, cb2ac77, stopped in ``make signoff`` at the speed grade's
floorplan DEF, which a pattern rule could not make (fixed in d02ffba);
its clean-clone CI passed (19 passed, 0 failed, 8 min).

==================================================  =======  ==========================================
step                                                time     result
==================================================  =======  ==========================================
``make signoff`` (d02ffba)                          68 min   all four SIGNOFF PASS, own checks,
                                                             revision C's equivalence, the speed
                                                             grade's layout check, view checks and
                                                             manifests pass
``signoff run signoff/demap.toml --release``        19 min   SIGNOFF PASS demap-base, 12 of 12 faults
the same with ``-D variant=revb``                   20 min   SIGNOFF PASS demap-revb, 13 of 13 faults
the same with ``-D variant=revc``                   23 min   SIGNOFF PASS demap-revc, 15 of 15 faults
``signoff run signoff/demap_1250.toml --release``   17 min   SIGNOFF PASS demap-1250, 13 of 13 faults
==================================================  =======  ==========================================

The release runs started as soon as their layouts were built, beside the
rest of ``make signoff``, at 4 to 6 threads each. The clone had no changed
file after ``make signoff``: the committed views of all four, the scan
tables and the worst-path excerpts came out the same, the GDS, netlist and
SPEF of each matched the committed manifests, and every run compared its
record. The speed grade's runs caught the write-pointer synchronizer fault
and the bank-address fault in its own build, as well as its own faults.

Commit d02ffba, ``signoff run signoff/demap_1250.toml --release -j 6``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  rtl          7 of 7 items passed, 490 s
    PASS  bench        14 of 14 items passed, 571 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 800 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       13 of 13 items passed, 203 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_rate_mtps=4986 synth_cells=29145 die_area_um2=16499 core_area_um2=16499
      cell_area_um2=4701.4 wire_length_um=1.817e+05 power_mw=110.17 period_ns=0.8
      setup_slack_ns=0.025039 hold_slack_ns=0.007611 timed_endpoints=21288 exceptions=7
      excepted_endpoints=40 max_delays_ns=0.8
    SIGNOFF PASS demap-1250: 31 passed; not applicable: frozen, antenna, levels

The base run ended ``SIGNOFF PASS demap-base: 31 passed; not applicable:
frozen, antenna, levels``, revision B's ``SIGNOFF PASS demap-revb: 32
passed; not applicable: antenna, levels`` and revision C's ``SIGNOFF PASS
demap-revc: 32 passed; not applicable: antenna, levels``, with the figures
of releases 1.0 and 1.1.

Release 1.1
-----------

Release 1.1 is commit 5c8f527. It was built as for release 1.0: a clean
clone with the locked limits beside it and an empty home folder, ``make
signoff``, then ``make handoff`` for each revision, then the sign-off's
release bars for each of the three revisions. The README of that commit
still gave release 1.0's commands. Revision C's took the same form with
``-D variant=revc`` and ``HANDOFF_REVISION=revc``, which the README now
gives.

================================================  =======  ==========================================
step                                              time     result
================================================  =======  ==========================================
``make signoff`` (5c8f527)                        47 min   all three revisions SIGNOFF PASS, own
                                                           checks, revision C's equivalence, view
                                                           checks and manifests pass
``make handoff`` for each revision                1 s      nothing to rebuild
``signoff run signoff/demap.toml --release``      23 min   SIGNOFF PASS demap-base, 12 of 12 faults
the same with ``-D variant=revb``                 22 min   SIGNOFF PASS demap-revb, 13 of 13 faults
the same with ``-D variant=revc``                 23 min   SIGNOFF PASS demap-revc, 15 of 15 faults
================================================  =======  ==========================================

The three release runs ran side by side at 5 threads each, each with its
own ``--out``. The clone had no changed file after ``make signoff``: the
committed views of all three revisions, the scan tables and the worst-path
excerpts came out the same, the GDS, netlist and SPEF of every revision
matched the committed manifests, and the base revision and revision B gave
the figures of release 1.0 with their record compared. Revision C's runs
caught the write-pointer synchronizer fault, whose netlist DEF is now
written for every revision, and the bank-address fault, whose build remakes
the patched copy, as well as its own five faults.

Commit 5c8f527, ``signoff run signoff/demap.toml -D variant=revc --release
-j 5``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 166 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  bench        14 of 14 items passed, 694 s
    PASS  rtl          7 of 7 items passed, 835 s
    PASS  drc          3 of 3 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       15 of 15 items passed, 390 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_tone_rate_mtps=4487 synth_cells=27771 die_area_um2=16499 core_area_um2=16499
      cell_area_um2=4554 wire_length_um=1.8119e+05 power_mw=101.06 period_ns=0.88888
      setup_slack_ns=0.03887 hold_slack_ns=0.007635 timed_endpoints=20520 exceptions=7
      excepted_endpoints=40 max_delays_ns=0.88888 eco_cells_pct=0.46968
    SIGNOFF PASS demap-revc: 32 passed; not applicable: antenna, levels

The base run ended ``SIGNOFF PASS demap-base: 31 passed; not applicable:
frozen, antenna, levels`` and revision B's ``SIGNOFF PASS demap-revb: 32
passed; not applicable: antenna, levels``, with the figures of release 1.0.
Five further DRC draws of revision C (``--only drc --seed 1`` to ``5``, on
the working tree's layout, which the manifest shows equal) passed.

Release 1.0
-----------

Release 1.0 is commit 9c2bcf0. It was built as a new user would build it,
following only the README: a clean clone with the locked limits beside it
and an empty home folder, ``make signoff``, then ``make handoff`` for each
revision, then the sign-off's release bars for each revision. Every figure
came out as in the closure record of commit 4401ca7, whose layouts it
holds.

New user
~~~~~~~~

================================================  =======  ==========================================
step                                              time     result
================================================  =======  ==========================================
``make signoff``, first candidate (df3f124)       16 min   SIGNOFF FAIL demap-base: two faults failed
                                                           without being planted
``make signoff``, second candidate (d22d095)      26 min   both revisions SIGNOFF PASS
release runs of d22d095                           16 min   SIGNOFF PASS; further DRC draws then
                                                           failed (the closure record)
``make signoff`` (9c2bcf0)                        28 min   both revisions SIGNOFF PASS, own checks,
                                                           view checks and manifests pass
``make handoff``                                  1 s      nothing to rebuild
``make handoff HANDOFF_REVISION=revb``            1 s      nothing to rebuild
``signoff run signoff/demap.toml --release``      15 min   SIGNOFF PASS demap-base
the same with ``-D variant=revb``                 15 min   SIGNOFF PASS demap-revb
================================================  =======  ==========================================

The two release runs ran side by side at 6 threads each. The first
candidate failed because two planted faults read files that only earlier
runs in the working tree had left. The utilization fault reads the
floorplan DEF that ``make utilization`` writes after the sign-off, and the
abstract fault ran the whole view check, which reads the port slacks of an
earlier sign-off run. ``make signoff`` now writes the floorplan DEF before
the sign-off runs, and the abstract fault runs the check's abstract part
alone. The second candidate passed its release runs, but two further draws
of the DRC windows found a via rule broken by the router's M1 wires, which
the closure then removed.

No other step needed more than the README says. The clone had no changed
file after ``make signoff``, so the committed views, scan tables and
worst-path excerpts came out the same, and the GDS, netlist and SPEF of
both revisions, built from scratch, matched the committed manifests.

Release runs
~~~~~~~~~~~~

Commit 9c2bcf0, ``signoff run signoff/demap.toml --release -j 6``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  ir           2 of 2 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 717 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       12 of 12 items passed, 163 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_rate_mtps=4487 synth_cells=27719 die_area_um2=16499 core_area_um2=16499
      cell_area_um2=4531.7 wire_length_um=1.7293e+05 power_mw=100.96 period_ns=0.88888
      setup_slack_ns=0.038874 hold_slack_ns=0.00761 timed_endpoints=20520 exceptions=7
      excepted_endpoints=40 max_delays_ns=0.88888
    SIGNOFF PASS demap-base: 31 passed; not applicable: frozen, antenna, levels

The same with ``-D variant=revb``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 135 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  drc          3 of 3 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 166 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=4534.4 wire_length_um=1.8073e+05 power_mw=101.03 period_ns=0.88888
      setup_slack_ns=0.038868 hold_slack_ns=0.007635 ... eco_cells_pct=0.45224
    SIGNOFF PASS demap-revb: 32 passed; not applicable: antenna, levels

Every other check passed in both runs, and nothing was open: neither
``signoff/pending`` nor ``tb/pending`` exists. ``frozen`` does not apply to
the base revision, which freezes nothing, ``antenna`` has no rules in the
kit, and ``levels`` has no hardened block to compare.

Planted faults
~~~~~~~~~~~~~~

Every planted fault turned its item from passing to failing. The base run
planted 12 and revision B's 13: the ten of both revisions, the two
hand-off checks of the base revision, and revision B's layout check, its
routing comparison and its manifest. The synchronizer fault rebuilds the
netlist and runs only at a release.

======================================  =====================================  =========================
fault                                   caught by                              revision
======================================  =====================================  =========================
one scan flop's enable tied low         ``make scan-shift``                    both
skid valid bits without reset           ``make xcheck-rtl``                    both
one register's clock pin on the trunk   ``make clock-tree``                    both
RVT cells swapped to SLVT               ``make slvt-share``                    both
starting utilization 45%                ``make utilization``                   both
two stages before the deinterleaver     ``make latency``                       both
an inverter in the keep-out             ``make check-layout``                  both
model rounding moved one bit            ``make cases-check``                   both
bank address one codeword off           sign-off ``bench``                     both
write pointer synchronizer one stage    sign-off ``crossings``                 both, release only
placed netlist as the hand-off netlist  ``make handoff-manifest-check``        base
abstract pin moved by one track         ``make handoff-views-check-abstract``  base
one LLR pin back on the east edge       ``make revb-check-layout``             revision B
one clock wire dropped                  ``make revb-compare-routing``          revision B
base netlist as revision B's            ``make handoff-manifest-check``        revision B
======================================  =====================================  =========================

Not checked
~~~~~~~~~~~

- The DRC deck of a run covers 36 of the die's 176 windows, drawn anew by
  ``--seed``. The release runs drew the default windows. On the same
  layouts ``--seed 1`` and ``2`` passed (the closure record), and in the
  release clone ``--only drc`` with ``--seed 3``, ``4`` and ``5`` passed for
  both revisions. How many of the 176 windows the six draws covered
  together was not counted.
- The view check's timing part compares the views with the port slacks of
  the sign-off run before it, so it is not planted as a fault; its abstract
  part is.
