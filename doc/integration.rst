Integration notes
=================

The block is delivered as three revisions of one routed layout. The base
revision has the LLR bus on the east edge. Revision B, for the top floorplan
that puts the LDPC decoder below the block, has it on the east half of the
south edge. Revision C is revision B with every LLR negated, for a decoder
that takes a positive LLR as favouring a zero. The base revision and
revision B come from the same RTL, revision C from that RTL with the
negation added, and all three share one clock tree. The 1.25 GHz speed
grade is revision B's function at an 800 ps demap clock, laid out afresh in
revision B's outline with revision B's pins, for the chip's faster bin, and
it carries spare cells for changes made after its base layers are frozen.
Revision D is the speed grade with idle beats ignored, made in its metal
and via layers alone. The compact derivative is revision B's function laid
out afresh in a 139.968 x 99.900 um slot, 15% smaller, for a top that needs
the area, and the compact derivative at lower power is the same in the same
slot with its macro clocks gated on their accesses. The compact derivative
with the wide channel store is the compact derivative at lower power with
its channel store on two 256x64 macros in place of four 256x32, in the same
slot with the same pins. Only one of them goes into a given top.

Views
-----

Each revision is handed over as one set of views. The text views are
committed. The project commits no GDS, netlist or SPEF, so these are rebuilt
from the routed database and only their sums are committed.

==========  ====================  ==========================  =========================================
revision    committed             built                       command
==========  ====================  ==========================  =========================================
base        ``handoff/base/``     ``build/handoff/base/``     ``make handoff``
revision B  ``handoff/revb/``     ``build/handoff/revb/``     ``make handoff HANDOFF_REVISION=revb``
revision C  ``handoff/revc/``     ``build/handoff/revc/``     ``make handoff HANDOFF_REVISION=revc``
1.25 GHz    ``handoff/1250/``     ``build/handoff/1250/``     ``make handoff HANDOFF_REVISION=1250``
revision D  ``handoff/1250d/``    ``build/handoff/1250d/``    ``make handoff HANDOFF_REVISION=1250d``
compact     ``handoff/compact/``  ``build/handoff/compact/``  ``make handoff HANDOFF_REVISION=compact``
compact LP  ``handoff/``          ``build/handoff/``          ``make handoff
            ``compact_lp/``       ``compact_lp/``             HANDOFF_REVISION=compact_lp``
compact     ``handoff/``          ``build/handoff/``          ``make compact-wide-handoff-handoff``
wide        ``compact_wide/``     ``compact_wide/``
==========  ====================  ==========================  =========================================

Compact LP is the compact derivative at lower power, compact wide the
compact derivative with the wide channel store.

=========================  =========  =====================================================
file                       kept       content
=========================  =========  =====================================================
``demap.lef``              committed  abstract, 152.010 x 108.540 um, every layer from M1
                                      to M9 blocked over the outline, supply pins on M9
``demap_ss.lib``,          committed  timing views at the slow, typical and fast corners,
``demap_tt.lib``,                     functional mode, each written in a session of its own
``demap_ff.lib``                      from the sign-off's extraction, with its derates
``demap_func.sdc``,        committed  the block's constraints by mode, as read on the layout
``demap_shift.sdc``
``demap_pin_order.txt``    committed  one line a port with its edge, layer, centre (x and
                                      y in um) and name, in order along each edge
``MANIFEST``               committed  name, size in bytes and sha256 of the three files
                                      below
``demap.gds``              built      layout, in which the three SRAM macros are empty
                                      cells to be replaced by the chip's SRAM views
``demap.v``                built      final netlist, scan stitched
``demap.spef``             built      parasitics from the sign-off's extraction, one file
                                      for every corner (the kit has one extraction model)
=========================  =========  =====================================================

Revision B's views differ from the base's wherever the ECO changed the
block. Its LLR pins are on the south edge, and its functional constraints
carry its own budgets. Revision C's views are rebuilt from its own layout,
with revision B's pins and pin places, budgets and constraints. The speed
grade's views come from its own layout: its abstract has the pins and
obstructions of revision B's, shape for shape (only the order of the pins
in the file differs), and its timing views and constraints carry the
800 ps demap clock. Revision D's abstract is the speed grade's, and its
views are rebuilt from its own layout.

The first line of every text view is a comment that names the make target,
the script and the routed database that wrote it. The views are never edited
by hand. They are made as follows:

- ``make handoff-commit`` (with ``HANDOFF_REVISION`` as above)
  rebuilds the views and copies the text views and the manifest into
  ``handoff/``. It is run after every change of the layout.
- The sign-off's ``rebuilt`` check holds the committed views to those in
  ``build/handoff/``, and ``make handoff-manifest-check`` holds the built
  GDS, netlist and SPEF to the manifest. Both must pass before a view is
  given out.
- Two builds from one database give the same bytes in every view, the GDS
  included, whose dates are written as zero. A difference therefore means
  that the layout or the flow has changed.

Before the views are given out, ``make handoff-views-check`` (with
``HANDOFF_REVISION`` as above) reads them as the top will. It compares:

- the abstract's pins, every shape exact, its size and its obstructions
  with the routed DEF;
- the pin order with the abstract;
- the netlist's ports with the abstract;
- each timing view's setup, hold and clock-to-output arcs, with the port
  budgets of the functional constraints counted from the reference
  register's late (setup) or early (hold) clock arrival and with the
  drivers' delays, against the port slacks of that revision's own sign-off
  at the same corner. A port may come out 8 ps worse or 5 ps better than
  the sign-off, and each bit of a bus within 10 ps of the bus's median.

The hand-off SPEF is extracted from the routed DEF by OpenROAD's own
extractor with the kit's rules and via resistances, as the sign-off extracts
it. Apart from its first comment line and its header, it is byte for byte
the SPEF of that revision's sign-off run, so the parasitics of every net are
the sign-off's. The timing views and the constraints are written after
reading it. In release 1.3 and earlier the hand-off SPEF came from the
layout tool's extraction, and only the timing views rested on the
sign-off's. The timing views' clock-to-output and
clock-insertion tables carry the sign-off's 0.95 (early) and 1.05 (late)
derates. Against release 1.2's views, which read up to 23.2 ps (1.125 GHz
revisions) and 25.8 ps (speed grade) better than the sign-off, the reissued
views read at most 1.2 ps better and 4.5 ps worse (base, revisions B and
C, every corner; the speed grade and revision D in the release record).

Release 1.7 reissues the timing views (``demap_ss.lib``, ``demap_tt.lib``
and ``demap_ff.lib``) of all eight revisions, and a top must reload them.
The layout tool had timed the inputs of a gate that carry one signal as
switching together, which the sign-off does not, and that made some early
arcs faster than the sign-off finds them. On the compact derivative with the
wide channel store ``llr_ready``'s hold at SS read 8.3 ps pessimistic, and on
the other revisions ``llr_ready``'s setup at SS up to 5.4 ps. The views'
sessions now time such inputs one at a time (``runs/views.rst``). The
views of release 1.8, written from its layouts, lie within 2.7 ps
pessimistic and 2.9 ps optimistic of the sign-off (the speed grade and
revision D), and within 1.8 and 1.7 ps in the other six. The
abstract, netlist, SPEF, GDS, constraints, pin order and manifests are
unchanged, byte for byte, and so is the note that heads them.

It does not compare the GDS, the SPEF, the shift-mode constraints, the
views' power, transition and clock figures, or the reset pins, which have a
maximum delay instead of a budget.

Clocks and resets
-----------------

``demap_clk`` (1.125 GHz) and ``dec_clk`` (1.0 GHz) are asynchronous. Both
enter on the north edge. Insertion delay at SS is 207.8 to 240.7 ps for
``demap_clk`` and 180.7 to 199.1 ps for ``dec_clk`` in the base and
revisions B and C, with at most 32.9 and 17.9 ps of skew.
Port budgets count from the mean clock arrival at the port registers, so the
top's own budget to and from the block does not include this insertion.

``demap_rst_n`` and ``dec_rst_n`` are asynchronous, active low, and each
resets the whole block. The minimum pulse is five cycles of the slower
clock with both clocks running (5 ns at the rated clocks). The block does
not reset while a clock is stopped, so in scan shift, where both clocks run
at 10 ns with ``scan_en`` at 1, a pulse is five 10 ns cycles. Chains 0 to 6
are on ``demap_clk`` and chain 7 on ``dec_clk``.

Budgets
-------

=========================  ==============  ===================  ===================
port group                 base            revisions B and C    1.25 GHz
=========================  ==============  ===================  ===================
``tone_*`` inputs          356 ps          445 ps               445 ps
``tone_ready`` output      356 ps          356 ps               356 ps
``llr_ready`` input        400 ps          400 ps               400 ps
``llr_*`` outputs          400 ps          520 ps               520 ps
=========================  ==============  ===================  ===================

The budgets are the outside delays, in ps, that the top may spend on its
wires and logic. The speed grade keeps revision B's in ps, since the top's
wires do not get faster with the clock: 445 ps is 56% of its 800 ps period.

Inputs are driven as by a BUFx2 and outputs loaded with 10 fF.

LLR sign
--------

For a top that takes revision C, the LLR sign is the only change. Each
6-bit LLR on ``llr_data`` is the two's-complement negation of revision B's,
as the interface note gives it. The negation is made in front of the LLR
output register. Pins and their places, port budgets, order, handshake and
latency are those of revision B, and the top times the block as it does
revision B, from revision C's own views.

Speed grade
-----------

For a top that takes the 1.25 GHz speed grade in place of revision B:

- Pins, pin places, the abstract, the keep-out and the supply pins are
  revision B's, so the floorplan of revision B's top holds. Function, LLR
  sign (revision B's), order and handshake are revision B's.
- ``demap_clk`` runs at 1.25 GHz (800 ps) and ``dec_clk`` stays at 1.0 GHz;
  scan shift stays at 10 ns. Insertion at SS is 191.8 to 232.0 ps for
  ``demap_clk`` (mean 211.6 ps) and 179.0 to 198.8 ps for ``dec_clk``, with 40.1
  and 19.8 ps of skew.
- The budgets are revision B's in ps (table above). At SS the block leaves
  142 ps of setup slack on the tone inputs, 166 ps on ``tone_ready``, 249 ps
  on the LLR outputs and 306 ps on ``llr_ready``.
- Latency from a tone's accepting edge to its bank write is 13 demap cycles
  (9.6 ns), against 12 (9.78 ns) in revision B; the deinterleaver's read
  side and the LLR output timing on ``dec_clk`` do not change.
- The workload draws about 111 mW, 92 mW of it in the macros as the
  sign-off counts them with the macro power scaled by the clock ratio, and
  the static drop is 2.09% on VDD and 2.62% on VSS with the same bumps as
  below. The speed grade's grid has M5 straps at half the block's pitch
  (M7 at the block's 5.4 um); its supply pins are revision B's.
- From release 1.3 the speed grade's layout carries 46 groups of spare
  cells (below), and its views in ``handoff/1250`` are that layout's.
  Release 1.2's layout of the speed grade, which has none, rebuilds from
  its own commit.

Spare cells
-----------

The speed grade carries spare cells for changes made after its base layers
are frozen, in the metal and via layers above M1. The 1.125 GHz revisions
have none. Every spare is a fixed instance named for its group, and each
group sits within about 13 um of every cell. Spare gate inputs are tied
low, outputs are open but each on a stub net with a VIA12 and M2, and the
spare flop of each group is clocked from an ungated leaf of its area's
clock, with its data, scan enable and scan input tied. The spares are in
no scan chain. For the top they change nothing at the pins; their clock
load is in the figures above.

.. include:: spare_map_1250.rst

Revision D
----------

For a top that takes revision D in place of the speed grade:

- Nothing changes at the ports: pins, pin places, the abstract, budgets,
  clocks, scan chains and latency are the speed grade's. A kind-3 beat on
  the tone bus is accepted and ignored (the interface note), where the
  speed grade drops it as malformed and abandons the packet.
- The change is made in M2, V2, M3, V3 and M4 alone. The base layers, M1
  and V1 are the speed grade's, shape for shape, so the speed grade's base
  masks serve revision D.
- The ECO used the NAND2 and AND2 of group ``spare_c1r5``. 642 spares are
  left for a later change, every group whole but that one.
- The tone inputs keep 87 ps of setup slack at SS against their 445 ps
  budget (142 ps in the speed grade); every other figure is the speed
  grade's.

Compact derivative
------------------

For a top that gives the block the slot of 139.968 x 99.900 um (2,592 sites
by 370 rows) in place of revision B's 152.01 x 108.54 um:

- Function, LLR sign, order, handshake, clocks, scan chains and port budgets
  are revision B's. Latency is 12 demap cycles, as in revision B.
- The abstract is the slot. The keep-out is the block's 15 x 15 um at the
  southeast corner, blocked on every layer. Every pin stands on revision B's
  edge and layer and in revision B's order along that edge, but at its own
  place (``handoff/compact/demap_pin_order.txt``). The LLR bus runs on M5
  along the south edge from 123.94 um (``llr_first``, 1 um west of the
  keep-out) to 70.33 um (``llr_data[95]``). The tone bus runs down the west
  edge on M4, 1.175 um apart. Clocks, resets and scan are on the north edge,
  none over the channel macros that reach it.
- The top must give the bumps that the static drop was signed off with:
  each rail on its own 50 um grid, VDD from (10, 10) um and VSS from
  (35, 35) um of the slot's southwest corner, three columns of two bumps a
  rail. The block's own rule (VDD from 25 um, VSS from 50 um) would leave
  two VSS bumps in the slot, and the drop was not checked for that.
- The supply pins are the M9 straps, 2.0 um wide at 6.25 um pitch, VSS from
  x = 6.875 um and VDD from x = 10 um. Each bump's pad lands on two or three
  straps of its net. The workload draws about 101 mW, 85 mW of it in the
  macros as the sign-off counts them, and the static drop is 1.97% on VDD
  and 1.73% on VSS.
- At SS the block leaves 223.8 ps of setup slack on the tone inputs,
  307.2 ps on ``tone_ready``, 184.0 ps on the LLR outputs and 292.0 ps on
  ``llr_ready`` against revision B's budgets. Insertion at SS is 200.5 to
  230.1 ps for ``demap_clk`` (mean 211.2 ps) and 168.8 to 223.0 ps for
  ``dec_clk``, with 29.5 and 54.2 ps of skew.
- The layout carries 49 groups of spare cells on a 17 um grid, for a later
  change in the metal and via layers.

.. include:: spare_map_compact.rst

Compact derivative at lower power
---------------------------------

For the same top and slot, at lower power under the same workload:

- Nothing changes at the pins. Function, LLR sign, order, handshake,
  clocks, scan chains, latency (12 demap cycles), port budgets, outline,
  keep-out, pin places (``handoff/compact_lp/demap_pin_order.txt``, the
  compact derivative's, pin for pin), bumps and supply straps are the
  compact derivative's, and the layout check holds its macros and pins to
  the compact derivative's place for place.
- Power: 81.89 mW under sustained traffic (the workload's data symbols,
  352.5 to 2787.5 ns of the run), against the compact derivative's
  104.56 mW over the same window; 70.25 mW over the whole run, against
  101.19 mW (``runs/power_compact_lp.rst``). The saving rests on the macros'
  typical-only views, which charge a macro clock pin's full energy on every
  edge; a real memory gated this way saves less, the load of its clock pin
  and its internal clock buffers. A top that budgets power from these
  figures should take them as estimates until the chip's SRAM views are in.
- The static drop at the windowed power is 1.22% on VDD and 1.09% on VSS.
  In the second half of a symbol, when every bank writes, the drop is the
  ungated design's: the compact derivative's 1.97% and 1.74% are the bound
  under burst.
- At SS the block leaves 219.5 ps of setup slack on the tone inputs,
  276.0 ps on ``tone_ready``, 261.8 ps on the LLR outputs and 295.5 ps on
  ``llr_ready``. Insertion at SS is 213.0 to 269.4 ps for ``demap_clk``
  (mean 234.1 ps) and 196.7 to 232.7 ps for ``dec_clk``, with 56.5 and
  36.0 ps of skew (late arrival with derates, from the own clock-tree
  check); the timing views carry the arrivals that the top balances against.
- In scan shift ``scan_en`` opens every macro clock gate, so the macros are
  clocked as in the compact derivative; their contents are not kept through
  a shift.
- The layout carries 48 groups of spare cells on the compact derivative's
  grid, at their own places in this layout.

.. include:: spare_map_compact_lp.rst

Compact derivative with the wide channel store
----------------------------------------------

For the same top and slot, with other memories:

- Nothing changes at the pins or bumps. Function, LLR sign, order,
  handshake, clocks, scan chains, latency (12 demap cycles), port budgets,
  outline, keep-out, pin places (``handoff/compact_wide/demap_pin_order.txt``,
  the compact derivative's, pin for pin), bumps and supply straps are the
  compact derivative's.
- 12 macros: the channel store is two ``fakeram_256x64`` (16 kbit, 16.72 x
  42.0 um each) in one column at x 38.124 um, the south one flush south and
  the north one with its top 1.084 um under the north edge; the pair macros
  and banks stand where the compact derivative's do. The chip's SRAM views
  must supply that master.
- Power: 75.34 mW under sustained traffic (the workload's data symbols,
  352.5 to 2787.5 ns of the run), against 81.89 mW for the compact
  derivative at lower power over the same window; 64.75 mW over the whole
  run (``runs/compact_wide.rst``). The saving rests on the macros'
  typical-only views, which charge a 256x64's clock edge the same 2.69 pJ as
  a 256x32's; a real 256x64 draws more a cycle than a 256x32 and less than
  two. At 3.87 pJ a cycle the variant reaches 78.0 mW, and at twice a
  256x32's it draws 81.39 mW. A top that budgets power from these figures
  should take them as estimates until the chip's SRAM views are in.
- The static drop at the windowed power is 1.22% on VDD and 1.08% on VSS.
  Over the bank writes of a symbol's second half, when every bank writes,
  this layout's own run gives 1.72% and 1.53% at 94.30 mW: the bound under
  burst.
- At SS the block leaves 228.7 ps of setup slack on the tone inputs,
  309.7 ps on ``tone_ready``, 289.7 ps on the LLR outputs and 289.5 ps on
  ``llr_ready``. Insertion at SS is 213.2 to 277.1 ps for ``demap_clk``
  (mean 226.5 ps) and 201.5 to 238.5 ps for ``dec_clk``, with 63.9 and
  37.0 ps of skew (late arrival with derates, from the own clock-tree
  check). Every arc of the timing views is within 1.0 ps pessimistic and
  1.3 ps optimistic of the sign-off.
- In scan shift ``scan_en`` opens every macro clock gate, as in the compact
  derivative at lower power.
- The layout carries 39 groups of spare cells on an 18 um grid, re-spread
  around the new macros.

.. include:: spare_map_compact_wide.rst

Power
-----

The supply pins are the M9 straps (2.0 um wide, 10.8 um pitch, VDD and VSS
alternating). The static drop was signed off with the chip's bumps modelled
as two 50 um grids, VDD from (25, 25) um and VSS from (50, 50) um of the
block's southwest corner, each pad landing on the straps of its net beneath
it. A top with sparser bumps over the block must check the drop again. The
workload draws about 101 mW, 85 mW of it in the macros as the sign-off
counts them.

Placement
---------

A 15 x 15 um keep-out at the southeast corner is blocked on every layer for
the chip's process monitor. Nothing of the block's crosses it.

Checks at the top
-----------------

The views rest on what the block's own sign-off could see. The top must
check these points again with its own data:

- Timing through the macros rests on their typical-only Liberty views, which
  serve at every corner, so the macro arcs in the SS and FF views are
  estimates. The top times the block flat from the netlist and SPEF once the
  chip's SRAM views are known.
- The timing views carry the sign-off's derates, but the reset and
  pointer-crossing exceptions are not in them, so the reset pins' arcs are
  tighter than the block needs.
- The hand-off SPEF is the sign-off's extraction, so a top that times the
  block flat from the netlist and SPEF sees the capacitance that the views
  were written with. It holds the kit's one extraction model, which the
  sign-off reads at the slow, typical and fast corners alike, so it carries
  no RC corner of its own.
- The arcs include the block's own clock insertion, given under Clocks and
  resets. The top times them with propagated clocks and balances its clock
  tree against that insertion.
- No view holds the minimum reset pulse given under Clocks and resets, so
  the top checks it on both reset pins.
- The static drop holds for the bump grids given under Power, and the macros'
  power in it is an estimate from their typical-only views. A top with other
  bumps over the block must check the drop again.
- The GDS has empty cells in place of the SRAM macros, so DRC and LVS must
  be run again once the chip's SRAM layouts are merged.

Scan
----

Scan is full, in eight chains that hold every register. A chain shifts one
bit on each rising edge of its clock while ``scan_en`` is 1. The block has
no test-mode pin of its own, and ``scan_en`` is also the test enable of
every clock gate, so the gated registers shift with the rest. The two clocks
can shift together or one at a time, because no chain crosses between them.

The shift run on each final netlist changes ``scan_in`` and samples
``scan_out`` while the chain's clock is low. It holds every other input,
the reset pins included, unknown, so these can be left at any value during
shift. The scan flops have only an inverted output, and whether a chain
returns its bits inverted at ``scan_out`` is given in the tables below. The
sign-off run writes them from each revision's final netlist. Revision C
adds no flop and changes no chain, and its table equals revision B's.

.. include:: scan_chains_base.rst

.. include:: scan_chains_revb.rst

.. include:: scan_chains_revc.rst

The speed grade has 190 more flops (4,557) in the same eight chains. Its
46 spare flops are in no chain. Revision D's chains are the speed grade's.

.. include:: scan_chains_1250.rst

.. include:: scan_chains_1250d.rst

The compact derivative has revision B's 4,367 flops in the same eight
chains, stitched afresh on its own placement. Its 45 spare flops are in no
chain.

.. include:: scan_chains_compact.rst

The compact derivative at lower power has the same 4,367 flops in eight
chains, stitched on its own placement, and 45 spare flops in no chain.

.. include:: scan_chains_compact_lp.rst

The compact derivative with the wide channel store has the same 4,367 flops
in eight chains, stitched on its own placement, and 38 spare flops in no
chain.

.. include:: scan_chains_compact_wide.rst
