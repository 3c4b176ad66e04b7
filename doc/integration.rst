Integration notes
=================

The block is delivered as two revisions of one routed layout. The base
revision has the LLR bus on the east edge. Revision B, for the top floorplan
that puts the LDPC decoder below the block, has it on the east half of the
south edge. Both come from the same RTL and the same clock tree, and only
one of them goes into a given top.

Views
-----

``make handoff`` writes the base revision's views to ``build/handoff/base/``
and ``make handoff HANDOFF_REVISION=revb`` revision B's to
``build/handoff/revb/``.

=========================  =====================================================
file                       content
=========================  =====================================================
``demap.gds``              layout; the three SRAM macros are empty cells, to be
                           replaced by the chip's SRAM views
``demap.v``                final netlist, scan stitched
``demap.lef``              abstract, 152.010 x 108.540 um, every layer from M1 to
                           M9 blocked over the outline, supply pins on M9
``demap_ss.lib``,          timing views at the slow, typical and fast corners,
``demap_tt.lib``,          functional mode, each written in a session of its own
``demap_ff.lib``
``demap.spef``             parasitics (the kit has one extraction model for
                           every corner)
``demap_func.sdc``,        the block's constraints by mode, as read on the layout
``demap_shift.sdc``
``demap_pin_order.txt``    every port with its edge, layer and centre, in order
                           along each edge
=========================  =====================================================

The timing views carry no OCV derate, and the reset and pointer-crossing
exceptions are not in them, so the reset pins' arcs are tighter than the
block needs.

Clocks and resets
-----------------

``demap_clk`` (1.125 GHz) and ``dec_clk`` (1.0 GHz) are asynchronous. Both
enter on the north edge. Insertion delay at SS is 212 to 232 ps for
``demap_clk`` and 179 to 198 ps for ``dec_clk``, with 21 and 19 ps of skew.
Port budgets count from the mean clock arrival at the port registers, so the
top's own budget to and from the block does not include this insertion.

``demap_rst_n`` and ``dec_rst_n`` are asynchronous, active low, and each
resets the whole block. The minimum pulse is 5 ns. In scan shift both clocks
run at 10 ns with ``scan_en`` at 1; chains 0 to 6 are on ``demap_clk`` and
chain 7 on ``dec_clk``.

Budgets
-------

=========================  ==============  ==============
port group                 base            revision B
=========================  ==============  ==============
``tone_*`` inputs          356 ps          445 ps
``tone_ready`` output      356 ps          356 ps
``llr_ready`` input        400 ps          400 ps
``llr_*`` outputs          400 ps          520 ps
=========================  ==============  ==============

Inputs are driven as by a BUFx2 and outputs loaded with 10 fF.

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
sign-off run writes them from each revision's final netlist.

.. include:: scan_chains_base.rst

.. include:: scan_chains_revb.rst
