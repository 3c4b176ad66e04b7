Runs
====

One row for each run that decided something. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros, 25 ps of
uncertainty and ideal clocks, unless the row says otherwise. Figures that
rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS demap_clk / dec_clk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis
     - 0eb3323
     - synthesis
     - -79.0 / -13.9 (wires by fan-out, no repair)
     - not read
     - not run
     - not run
     - not run
     - 3,921.1
   * - floorplan A: channel macros facing east
     - work tree
     - global route
     - +29.4 / not read (placed); -10.4 (routed estimate)
     - not read
     - not run
     - not read
     - not run
     - 3,921.1 at start
   * - floorplan B: channel macros R0, facing west
     - work tree
     - global route
     - +37.8 placed; +21 routed estimate
     - not read
     - not run
     - 0
     - not run
     - 3,921.1 at start
   * - floorplan C: B with the east pair macro against the banks
     - 0eb3323
     - detailed placement (global route by hand)
     - +36.2 / +305.4 placed; +30 routed estimate
     - 0 / 0
     - not run
     - 0 (1,343 on the first pass)
     - not run
     - 3,921.1 at start
   * - routed, first sign-off run
     - 16b1fc5
     - sign-off (ir failed: 12.17% / 8.14%)
     - +41.0 (sign-off, all corners)
     - 0
     - +1.8 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,486.4
   * - routed, new power grid and feed points
     - c431979
     - sign-off, all checks pass but record
     - +41.1 (sign-off, all corners)
     - 0
     - +2.1 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,486.1
   * - sign-off of the committed tree
     - cc844a8
     - sign-off, SIGNOFF PASS
     - +41.1 (sign-off, all corners)
     - 0
     - +2.1 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,486.1
   * - revision B, ECO on the base routed database
     - 6a5d451
     - sign-off, SIGNOFF PASS (demap-revb)
     - +41.3 (sign-off, all corners)
     - 0
     - +2.2 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,488.8
   * - base, sign-off variant demap-base
     - 6a5d451
     - sign-off, SIGNOFF PASS (demap-base)
     - +41.1 (sign-off, all corners)
     - 0
     - +2.1 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,486.1
   * - base, 12 ps more hold margin at the macro inputs
     - 0cf66f9
     - sign-off, SIGNOFF PASS (demap-base)
     - +41.0 (sign-off, all corners)
     - 0
     - +5.3 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,517.7
   * - revision B, only its own nets routed
     - 0cf66f9
     - sign-off, SIGNOFF PASS (demap-revb)
     - +41.0 (sign-off, all corners)
     - 0
     - +5.3 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,520.4
   * - release candidate, clean clone, both revisions with ``--release``
     - d22d095
     - sign-off, SIGNOFF PASS (demap-base, demap-revb), faults caught;
       ``drc --seed 1`` and ``2`` failed (V0.M1.AUX.3)
     - +41.0 (sign-off, all corners)
     - 0
     - +5.3 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass on the default draw
     - 4,517.7 and 4,520.4
   * - detailed route kept off M1, ECO pads its new cells
     - 20de3e4
     - sign-off, SIGNOFF PASS (both); ``drc`` seeds 1, 2 (and 4) pass
     - +37.9 (sign-off, all corners)
     - 0
     - +3.4 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,517.7 and 4,520.4
   * - hold margin 9 ps at the tree and global route
     - 4401ca7
     - sign-off, SIGNOFF PASS (both); ``drc`` seeds 1, 2 pass
     - +38.9 (sign-off, all corners)
     - 0
     - +7.6 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,531.7 and 4,534.4
   * - release 1.0, clean clone, both revisions with ``--release``
     - 9c2bcf0
     - sign-off, SIGNOFF PASS (demap-base, demap-revb), faults caught
     - +38.9 (sign-off, all corners)
     - 0
     - +7.6 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,531.7 and 4,534.4
   * - revision C, first sign-off
     - 7002f33
     - sign-off, SIGNOFF FAIL (demap-revc): ``faults`` (the equivalence
       fault's command gave no proof on a clean copy), ``record`` (no row)
     - +38.9 (sign-off, all corners)
     - 0
     - +7.6 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,554.0
   * - revision C, recorded
     - 6e4132f
     - sign-off, SIGNOFF PASS (demap-revc), 14 faults caught
     - +38.9 / +189.8 (sign-off, all corners)
     - 0
     - +7.6 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,554.0
   * - release 1.1, clean clone, three revisions with ``--release``
     - 5c8f527
     - sign-off, SIGNOFF PASS (demap-base, demap-revb, demap-revc), faults
       caught
     - +38.9 (sign-off, all corners)
     - 0
     - +7.6 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass (revision C also on ``--seed 1`` to
       ``5``)
     - 4,531.7, 4,534.4 and 4,554.0
   * - revision B's routed layout at 800 ps (``make revb-at-800``)
     - 427a451
     - timing only, extracted
     - -57.2 (439 endpoints failing)
     - -13,150
     - not run
     - -
     - -
     - 4,531.7
   * - speed grade, first layout, no band
     - 196c537
     - sign-off, all checks pass but ``ir`` (VSS 4.05%)
     - +29.6 (sign-off, all corners)
     - 0
     - +6.7 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,704.9
   * - speed grade, revision B's band
     - work tree of ab6bff5 before its grid
     - sign-off ``--only ir,slack`` (``ir`` failed: VSS 3.78%)
     - +38.1 (sign-off)
     - 0
     - +6.0 ps at FF (sign-off)
     - 0
     - not run
     - not read
   * - speed grade, M5, M6 at 2.7 um, M7 at 5.4 um
     - work tree
     - sign-off, ``faults`` failed (supply pin shapes), ``record`` (no row)
     - +30.4 (sign-off, all corners)
     - 0
     - +5.8 ps at FF (sign-off)
     - 3
     - 0 router violations; drc pass
     - 4,703.4
   * - speed grade, M5 at 2.7 um, M7 at 5.4 um, halo 1 um, recorded
     - 2236b23
     - sign-off, SIGNOFF PASS (demap-1250), 12 faults caught
     - +25.0 / +264.9 (sign-off, all corners)
     - 0
     - +7.6 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,701.4
   * - speed grade with spare cells, first insertion (band kept free)
     - work tree
     - spare check: farthest cell 17.44 um from a group
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - speed grade with spare cells, stubs without end blockages
     - work tree
     - sign-off ``routing`` (100 end-of-line markers at stub ends)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 4,799.4
   * - speed grade with spare cells, recorded
     - 2f6d26d
     - sign-off, SIGNOFF PASS (demap-1250), 13 faults caught
     - +39.2 / +254.8 (sign-off, all corners)
     - 0
     - +7.7 ps at FF (sign-off)
     - 0
     - 1,379 router markers, all against the stub-end blockages that the
       stage then removes; drc pass
     - 4,799.4
   * - revision D, first ECO (pins reached anew)
     - work tree
     - sign-off ``frozen`` (``layer/M1``: 5 new VIA12s)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 4,799.4
   * - revision D, recorded
     - 2f6d26d
     - sign-off, every check but ``faults`` passed; faults' own run 15 of 15
     - +39.2 / +254.8 (sign-off, all corners)
     - 0
     - +7.7 ps at FF (sign-off)
     - 0
     - 0 router violations; drc pass
     - 4,799.4
   * - release 1.3, clean clone, five configurations with ``--release``
     - 691e17b
     - sign-off, SIGNOFF PASS (demap-base, demap-revb, demap-revc,
       demap-1250, demap-1250d), 12, 13, 15, 14 and 16 faults caught
     - +38.9 (1.125 GHz); +39.2 (speed grade, revision D)
     - 0
     - +7.6 ps / +7.7 ps at FF (sign-off)
     - 0
     - drc pass; speed grade and revision D also on ``--seed 1``, ``2``
     - 4,531.7, 4,534.4, 4,554.0, 4,799.4 and 4,799.4
   * - compact derivative, first floorplan: lane and joint channels 12.6
       and 12 um
     - work tree
     - detailed placement
     - +36.2 / +277.3 (placed)
     - 0
     - not run
     - not run
     - not run
     - 3,899.5 at start
   * - compact derivative: channels 14 um, pair macros abutting, third
       bank column south
     - work tree
     - global route
     - +17.8 / +245.5 (routed estimate)
     - 0
     - +9.0 ps at FF
     - 35 first, 25 after repair
     - not run
     - not read
   * - compact derivative: pair macros 14 um apart, third column north
     - work tree
     - global route
     - +20.5 / +226.0 (routed estimate)
     - 0
     - +9.1 ps at FF
     - 18 first, 6 after repair
     - not run
     - not read
   * - compact derivative: north pins off the channel macros, first route
       and sign-off
     - work tree
     - sign-off, SIGNOFF FAIL (``routing``: one stub end-of-line marker;
       ``ir``: VDD 3.09%)
     - +41.9 / not read (sign-off)
     - 0
     - +6.7 ps at FF (sign-off)
     - 17 first, 0 after repair
     - drc pass; routing 1 marker; 3 clock-net loops (wiring check)
     - 4,557.7
   * - compact derivative, recorded: closing step, M8 and M9 at 6.25 um
     - 0144fda
     - sign-off, SIGNOFF PASS, 14 of 14 faults caught
     - +40.7 / +253.3 (sign-off, all corners)
     - 0
     - +6.6 ps at FF (sign-off)
     - 17 first, 15 after repair, all with free tracks
     - 0 router violations after the closing step; drc pass; no clock-net
       loop
     - 4,557.7
   * - mended pairing, first layouts and sign-off runs
     - work tree
     - sign-off, SIGNOFF FAIL (base ``ir``: VSS 3.07%; revision D and the
       compact derivative ``electrical``: scan-enable slew; revision B
       ``frozen``; speed grade ``faults``)
     - +40.6 / not read (base, sign-off)
     - 0
     - +7.6 ps at FF (base, sign-off)
     - 1 first, 1 after repair (base); 0 in the compact layouts
     - drc pass; 1 clock-net loop in the speed grade (wiring check)
     - 4,488.2 (base)
   * - mended pairing, final layouts, recorded (``runs/pairing.rst``)
     - 2420d92
     - sign-off, SIGNOFF PASS (base, revision D, the three compact
       layouts); revisions B and C and the speed grade failed only planted
       faults on views not yet committed and on two fault expectations
       since mended
     - +32.6 / not read (base, sign-off)
     - 0
     - +4.8 ps at FF (base, sign-off)
     - 0 first, 0 after repair (every layout)
     - 0 router violations; drc pass; no clock-net loop
     - 4,488.2 (base)

Records
-------

- ``first_floorplan.rst``: floorplans A to C, the placed timing and the
  check at global route.
- ``pairing.rst``: the pairing order's failing test and mend, and the eight
  layouts made again from the mended RTL, with every finding on the way.
- ``port_budgets_revb.rst``: the placed ports timed with revision B's
  budgets.
- ``first_signoff.rst``: the routed block through the whole sign-off run,
  the static drop and its fix.
- ``revb_eco.rst``: revision B's ECO and its first sign-off.
- ``closure.rst``: the locked outline, the hold margin at the macro inputs,
  revision B routed on its own nets, its layout check and the ECO's size.
- ``release.rst``: releases 1.0 to 1.3 built as a new user would, and
  their release runs with the planted faults.
- ``revc_eco.rst``: revision C's functional ECO on revision B's routed
  database, where the negation went and why, and its sign-off.
- ``closure_1250.rst``: the 1.25 GHz speed grade from revision B's layout
  timed at 800 ps to its sign-off: synthesis, the first layout, the static
  drop and the grid, and its figures against revision B's.
- ``spares_1250.rst``: the speed grade laid out again with spare cells,
  the coverage, the output stubs and their end blockages, and the figures
  against release 1.2.
- ``revd.rst``: revision D's metal-only ECO, its points, the spares used,
  the vias kept, the masks changed, the slack of the changed paths and
  what a second ECO has left.
- ``clock_loops_1250.rst``: the speed grade's four clock-net loops, their
  cause, the route stage's closing step and its stop on a clock-net loop.
- ``compact.rst``: the compact derivative in the top's slot, the floorplans
  judged at global route, what failed and the figures against revision B.
- ``worst_paths.rst``: the worst setup, hold and shift paths of the
  revisions and the speed grade, with the generated excerpts
  ``worst_paths_base.rst``, ``worst_paths_revb.rst``,
  ``worst_paths_revc.rst``, ``worst_paths_1250.rst``,
  ``worst_paths_1250d.rst`` and ``worst_paths_compact.rst``.

The pictures are generated by ``flow/picture.tcl`` from a DEF and reduced
with ImageMagick: ``demap_final.png``, ``demap_revb_final.png`` and
``demap_revc_final.png``, ``demap_1250_final.png`` and
``demap_compact_final.png`` from the routed DEFs and ``demap_compact_place.png``
from the compact derivative's placed DEF by ``make runs-picture``, ``demap_1250d_spares.png`` from revision D's
routed DEF at 0.1 um a pixel with the spare groups and the used spares
marked by ``flow/mark_spares.py``, and ``demap_place.png`` from the placed
DEF of commit 0eb3323 the same way. ``signoff.csv`` is written by the
sign-off command's ``--record``.
