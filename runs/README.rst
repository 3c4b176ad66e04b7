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

Records
-------

- ``first_floorplan.rst``: floorplans A to C, the placed timing and the
  check at global route.

The picture ``demap_place.png`` is generated from the placed DEF by
``flow/picture.tcl`` and reduced by ``make runs-picture``.
