ECOs
====

Each ECO is a script on a copy of a routed database, run in a folder of its
own, so the RTL, scripts and database that it starts from stay as they are.
Revision B starts from the base revision, revision C from revision B, and
revision D from the spare-cell 1.25 GHz speed grade.

Revision B
----------

Revision B moves the LLR bus (``llr_valid``, ``llr_ready``, ``llr_first``,
``llr_last``, ``llr_data``) from the east edge to the east half of the south
edge, beside the keep-out, and raises the tone input delay to 445 ps and the
LLR output delay to 520 ps. ``llr_ready`` keeps its 400 ps. The logic, the
clock tree, the macros, the outline and every other pin stay as in the base
revision, and at most 3% of the placed cells may be added or moved.

What the ECO does
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~

The figures are in the run record of revision B and in the README.

Revision C
----------

Revision C negates every LLR on ``llr_data`` for a decoder that reads the
opposite sign, at the D input of the LLR output register (the
specification's Revision C section). The RTL, model and test changes are a
patch, ``revc/negate_llr.patch``, that make applies to a copy of the sources
in ``build/revc``. The README in ``revc/`` describes the patch, the copy and
their checks. The layout ECO starts from revision B's ``6_final.odb`` and
runs in ``build/demap_revc``.

What the ECO does
~~~~~~~~~~~~~~~~~

``revc.tcl`` reads revision B's routed database with revision B's functional
constraints and:

- takes out the fillers and records the place and master of every placed
  cell;
- for each of the 16 LLRs, reconnects the D inputs of bits 1 to 5 of the
  output register (``u_deint.u_output.llr_data``) to five new XOR2x1 cells,
  fed by revision B's bit and by a chain of four new OR2x2 cells that forms
  the OR of the lower bits. Bit 0 keeps its net. The nine cells start at
  the x of the LLR's six registers and 3 um above the top register of the
  column that the 96 registers form along the east edge, in rows that hold
  no cell: beside or west of the registers, among the output stage's logic
  and clock leaves, the router found no free M2 track to some new pins and
  shorted a new net with a held clock net;
- marks the clock nets, their drivers and every register as dont_touch for
  the session;
- legalizes only the new cells, with every other cell locked and a free site
  on each side of each new cell, as in revision B;
- runs no repair. The database holds no global routes, so repair would judge
  the block by placement's estimate, and the new cells sit on paths with
  hundreds of picoseconds to spare;
- removes the wires of every signal net on a new cell and routes those nets
  again in an incremental global route;
- stops if more than 1% of the placed cells were added or moved, or if any
  cell was removed, and writes ``6_1_route_global.odb``, its DEF, the list of
  changed nets and the place of every new cell (``6_1_added_cells.txt``).

The rest is revision B's. ``route_detail.tcl`` routes the listed nets and
releases held nets where a round ends with violations, ``splice_routes.py``
copies their wiring into the ECO's DEF, ``route_import.tcl`` makes it the
routed database, and the base flow's finish stage writes ``6_final.odb``,
``.def`` and ``.v`` in ``build/demap_revc`` with revision B's functional
constraints. The GDS and picture follow.

Running it
~~~~~~~~~~

``eco/revc.mk`` holds the layout rules and ``eco/revc_source.mk`` those of
the copy. As in revision B, every layout stage runs at 8 threads.

- ``make revc`` builds the ECO from revision B's routed database to GDS and
  picture, then runs the two checks below, the routing comparison with the
  ECO's routed nets as the allowed list.
- ``make revc-check-layout`` (``check_layout_revc.py``) holds the routed DEF
  to revision B's: every pin the same in net, layer, place and shape, the 14
  macros unchanged, and the keep-out empty.
- ``make revc-compare-routing`` compares the routing net by net with revision
  B's DEF (``scripts/compare_routing.py``) and fails on any changed clock net
  and any changed net outside the ECO's list.
- ``make revc-route-global`` stops after the global route.
- ``make revc-synth`` synthesizes the patched RTL as the base is, into
  ``build/demap_revc_synth``. The sign-off's equivalence check takes this
  netlist as revision C's resynthesized RTL.
- ``make revc-equiv`` proves the ECO netlist equal to the patched RTL, with
  the patched RTL's synthesis stages as hints. With the base synthesis's
  stages the proof ended without an answer, since the reference's cells are
  numbered anew once the RTL changes.
- ``make revc-path-margin`` gives setup at SS and hold at FF into the 96
  output register inputs on revision B's and revision C's routed layouts,
  with extracted parasitics.
- ``signoff run signoff/demap.toml -D variant=revc`` signs revision C off
  against the same limits, through the copy's ``design.json``, with revision
  B's port budgets, a ``[frozen]`` table against revision B's routed DEF and
  a goal of 1% of cells added or moved.

Results
~~~~~~~

=================================================  ===============================
figure                                             revision C
=================================================  ===============================
cells added, moved, resized, removed               144, 0, 0, 0
added or moved, of 30,042 placed                   0.48% (goal 1%)
nets routed again                                  240
changed clock nets, changed nets outside the list  0, 0
pins identical to revision B                       208 of 208
setup slack at the output register inputs, worst   +288.1 ps (+573.9 ps in revision B)
hold slack at the output register inputs, worst    +47.4 ps (+33.3 ps in revision B)
=================================================  ===============================

The 240 nets are the 96 register inputs and the 144 new nets; no held net
was released in the detailed route. The slack figures come from ``make
revc-path-margin``. The sign-off figures are in the run record of revision C
and in the README.

Revision D
----------

Revision D ignores a kind-3 beat (idle) in every state. Its RTL, model,
cases and benches are the patch ``revd/idle_beats.patch``, which ``make
revd-source`` applies to a copy of the speed grade's sources in
``build/revd``. Its layout is a metal-only ECO on the spare-cell speed
grade's routed database, in ``build/demap_1250d``, that adds, removes, moves
and resizes no cell, fill included, and leaves M1 as it was.

``revd.tcl`` reads the copy with the speed grade's functional constraints
and:

- finds the one register that each of ``tone_valid``, ``tone_kind[0]`` and
  ``tone_kind[1]`` reaches, and the nets at their data inputs;
- takes the nearest spare group with a free NAND2 and AND2, and records the
  via that reaches each pin of the nets that will change, from the start
  wiring (a tie net's or an output stub's VIA12, or a VIA23 on a pin's own
  M2 shape);
- moves the two gates' inputs off their tie net onto the kind bits and the
  valid, and the valid register's data input onto the AND2's output stub
  net, with the dont_touch marks off only while they connect;
- stops if any instance changed its master, place or orientation, and
  removes the wires of the six changed nets.

``revd_route.tcl`` then holds every other net as fixed shapes, replaces each
pin of a changed net by a block pin one wire width square at its start via's
centre on the via's upper layer, and routes the changed nets on M2 to M7.
``splice_routes.py --pin-vias`` takes their wiring into the ECO's DEF and
puts each start via back, and revision C's import and finish stages follow.
The run record of revision D gives the figures.
