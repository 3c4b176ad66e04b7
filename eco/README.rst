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
- legalizes only new, moved and resized cells, with all others locked;
- removes the wires of every signal net on a changed cell and routes those
  nets again in an incremental global route;
- stops if more than 3% of the placed cells were added or moved, and writes
  ``6_1_route_global.odb``.

The base flow's own detailed routing and finish stages then run in the ECO's
folder, ``build/demap_revb``, with revision B's constraints. They leave
``6_final.odb``, ``.def``, ``.v``, and then the GDS and the picture.

Running it
----------

``eco/revb.mk`` holds the rules and is included by the Makefile. Every layout
stage of the ECO runs at 8 threads whatever ``THREADS`` says, so that two runs
give the same database.

- ``make revb`` builds the ECO from the base routed database to GDS and
  picture.
- ``make revb-route-global`` stops after the global route, where changes to the
  ECO are judged.
- ``make revb-equiv`` proves the ECO netlist equal to the unchanged RTL, with
  the same job as the base netlists.
- ``signoff run signoff/demap.toml -D variant=revb`` signs the ECO off against
  the same limits, its own port budgets and the ``[frozen]`` table, from the
  base routed DEF.

Results
-------

Three runs gave the same DEF and netlist. Slacks at global route are estimated
on the global routes, those after detailed routing on extracted parasitics,
both by the flow at the slow (setup) and fast (hold) corners. The sign-off run
times every corner and gives one figure for both clocks.

===========================  ==============  ==============  ==============
figure                       global route    detailed route  sign-off
===========================  ==============  ==============  ==============
cells added / moved          33 / 104        33 / 104        33 / 104
share of the placed cells    0.46%                           0.46%
cells resized                55              55              55
overflow, violations         0               0               DRC pass
setup WNS demap_clk          30.1 ps         32.8 ps         41.3 ps
setup WNS dec_clk            183.4 ps        196.2 ps
hold WNS demap_clk, dec_clk  5.2, 5.4 ps     4.2, 4.2 ps     2.2 ps
tone inputs (445 ps)         +245.9 ps       +250.4 ps
``llr_ready`` (400 ps)       +276.3 ps       +278.2 ps
LLR outputs (520 ps)         +183.4 ps       +196.2 ps
===========================  ==============  ==============  ==============

The 33 added cells are slew buffers on the long wires from the LLR output
registers, which stay by the east edge, to the moved port buffers. The 55
resized cells are the inverters behind those registers, and four of them
moved by a site. The detailed router redrew pin patches on about 7,000
untouched nets, clock nets among them, and rerouted no segment of the tree.
