Revision B
==========

Revision B moves the LLR bus (``llr_valid``, ``llr_ready``, ``llr_first``,
``llr_last``, ``llr_data``) from the east edge to the east half of the south
edge, beside the keep-out, and raises the tone input delay to 445 ps and the
LLR output delay to 520 ps. ``llr_ready`` keeps its 400 ps. The logic, the
clock tree, the macros, the outline and every other pin stay as in the base
revision, and at most 3% of the placed cells may be added or moved.

The ECO is a script on a copy of the base routed database, so the base RTL,
scripts and database stay as they are.

What the ECO does
-----------------

``revb.tcl`` reads the copy with revision B's functional constraints and:

- takes out the fillers and records the place and size of every placed cell;
- marks the clock nets, the cells that drive them and every register as
  dont_touch for the session, so no repair touches the tree or its sinks;
- places the 100 LLR pins on M5 along the south edge, 0.48 um apart, starting
  1 um west of the keep-out and running west in the base's order from the
  keep-out (``llr_first`` nearest to it, ``llr_data[95]`` furthest). Tracks
  next to the M5 supply straps are skipped;
- moves each LLR port's buffer into the first row beside its pin, in the band
  that the base floorplan keeps free for this;
- repairs slew and load, then setup by sizing up and buffering, then hold
  where it is missed;
- legalizes only new, moved and resized cells, with all others locked, and
  keeps a free site on each side of every new cell, so that the router can
  reach its pins from M2 beside fixed neighbours;
- removes the wires of every signal net on a changed cell and routes those
  nets again in an incremental global route;
- stops if more than 3% of the placed cells were added or moved, and writes
  ``6_1_route_global.odb``, its DEF and the list of changed nets.

The detailed route then routes only the changed nets. ``route_detail.tcl``
reads the DEF into a scratch database, turns every other net's wires into
special wires, which the routers treat as fixed shapes, and routes the
listed nets. If a round ends with violations, the held signal nets among
them are released, lose their wires and are routed with the listed nets in
the next round; a held clock net stops the ECO, and so do violations after
three rounds. The routed nets, released ones included, are written to
``6_2_routed_nets.txt`` and the released ones to ``6_2_released_nets.txt``.
``splice_routes.py`` copies the new wiring of exactly the routed
nets into the ECO's DEF, and ``route_import.tcl`` makes it the routed
database. Every other net keeps its wiring as in the base revision, clock
nets included, so the base's extraction stays valid outside the patch. The
base flow's finish stage then fills and writes ``6_final.odb``, ``.def`` and
``.v`` in the ECO's folder, ``build/demap_revb``, with revision B's
constraints, and the GDS and picture follow.

Running it
----------

``eco/revb.mk`` holds the rules and is included by the Makefile. Every layout
stage of the ECO runs at 8 threads whatever ``THREADS`` says, so that two runs
give the same database.

- ``make revb`` builds the ECO from the base routed database to GDS and
  picture, and runs revision B's layout check (``flow/check_layout_revb.py``)
  and the net-by-net comparison of its routing with the base's
  (``scripts/compare_routing.py``), which fails on any changed clock net and
  any changed net outside the ECO's list.
- ``make revb-route-global`` stops after the global route, where changes to the
  ECO are judged.
- ``make revb-equiv`` proves the ECO netlist equal to the unchanged RTL, with
  the same job as the base netlists.
- ``signoff run signoff/demap.toml -D variant=revb`` signs the ECO off against
  the same limits, its own port budgets and the ``[frozen]`` table, from the
  base routed DEF.

Results
-------

The figures are in the run record of revision B and in the README.
