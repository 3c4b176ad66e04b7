Worst paths
===========

The tables below are excerpts of the sign-off's own timing reports, taken by
``make worst-paths`` (``scripts/worst_paths.py``) from the whole sign-off
runs of both revisions on commit 0cf66f9, whose layouts the later commits
leave unchanged. For each clock they give the worst setup path in the
functional mode at SS and the worst hold path at FF, and the worst path of
the shift mode at SS and at FF. Clock arrivals are those of the launching
and capturing register, and the stages are the largest cell delays of the
data path. The setup and hold slack into the same pins by the flow's own
timing comes from ``make path-margin`` on the same layouts.

.. include:: worst_paths_base.rst

.. include:: worst_paths_revb.rst

Setup
-----

The worst ``demap_clk`` path is the same in both revisions. It is the E9
stage of the joint demapper (``demap_joint``): the 18 x 9 bit product of an
LLR and its scale, the rounding add and the saturation to 6 bits, all in one
cycle, 23 cells deep with a full-adder chain. With the clock raised by 10%
(808 ps) it would miss by about 40 ps. We would first split that stage and
register the rounded products ahead of the saturation. That adds one cycle,
and the latency of 12 demap cycles would reach the bound of 13.

The worst ``dec_clk`` path of the base revision computes a bank read address
in the deinterleaver (``issue_beat`` to ``bank_address``). In revision B it is
the LLR output path to the south edge, which has its 520 ps budget outside
the block. With the clock raised by 10% the first keeps about 150 ps, and the
output budgets, being shares of the period, shrink with it, so the second
keeps about 160 ps. Neither needs a change first. If one were needed, we
would move the LLR output registers towards the south pins in revision B.

The shift mode runs at 10 ns and keeps over 5.6 ns on every path. Its worst
path is from ``llr_ready``, whose input delay in that mode is 40% of the
period.

Hold
----

The worst hold paths at FF are scan connections: the inverted output of one
flop wired straight to the scan input of the next in its chain, with no cell
between them. They keep +5.3 ps (``demap_clk``) and +6.9 ps (``dec_clk``)
at the sign-off, against the flow's 5 ps margin. The flow gives the same
pins 733 ps and 837 ps of setup slack at SS, so margin could be added by a
delay cell on each such scan input without spending setup.

Before the closure the worst hold paths ended at macro inputs, +2.1 ps
(base) and +2.5 ps (revision B), from a register through one inverter to a
data or address pin with 50 ps of hold in the macros' typical-only views.
Their setup slack was over 600 ps. Hold repair now gives the macro inputs
12 ps more margin than the rest, and the same two pins keep 26.7 ps and
28.8 ps of hold in the flow's timing, with 572 ps and 663 ps of setup.
