Worst paths
===========

The tables below are excerpts of the sign-off's own timing reports, taken by
``make worst-paths`` (``scripts/worst_paths.py``) from the whole sign-off
runs of the base revision and revision B on commit 4401ca7, of revision C
on commit 6e4132f, of the spare-cell 1.25 GHz speed grade and revision D on
commit 2f6d26d, and of the compact derivative on commit 0144fda. For each clock they give the worst setup path in the
functional mode at SS and the worst hold path at FF, and the worst path of
the shift mode at SS and at FF. Clock arrivals are those of the launching
and capturing register, and the stages are the largest cell delays of the
data path. The setup and hold slack into the same pins by the flow's own
timing comes from ``make path-margin`` on the same layouts.

.. include:: worst_paths_base.rst

.. include:: worst_paths_revb.rst

.. include:: worst_paths_revc.rst

.. include:: worst_paths_1250.rst

.. include:: worst_paths_1250d.rst

.. include:: worst_paths_compact.rst

Setup
-----

The worst ``demap_clk`` path is the E9 stage of a joint demapper
(``demap_joint``) in both revisions: the 18 x 9 bit product of an LLR and its
scale, the rounding add and the saturation to 6 bits, all in one cycle,
26 cells deep with a full-adder chain. With the clock raised by 10%
(808 ps) it would miss by about 42 ps. The first change would split that stage and
register the rounded products ahead of the saturation. That adds one cycle,
and the latency of 12 demap cycles would reach the bound of 13.

The worst ``dec_clk`` path of the base revision computes a bank read address
in the deinterleaver (``issue_beat`` to ``bank_address``). In revision B it is
the LLR output path to the south edge, which has its 520 ps budget outside
the block. With the clock raised by 10% the first keeps about 150 ps, and the
output budgets, being shares of the period, shrink with it, so the second
keeps about 160 ps. In revision C it is the path from the skid stage
through the new negation cells into the sign bit of LLR 5, +189.8 ps, which
at 10% more clock would keep about 100 ps. None needs a change first. If one were needed, the
LLR output registers would move towards the south pins in revision B.

The shift mode runs at 10 ns and keeps over 5.6 ns on every path. Its worst
path is from ``llr_ready``, whose input delay in that mode is 40% of the
period.

Hold
----

No hold path keeps less than 5 ps. The worst at FF, in the functional and
the shift mode alike, is the ``demap_clk`` input ``tone_data[66]`` into its
input register, +7.6 ps, against a minimum input delay of zero from the
reference register's early clock arrival. Hold repair has already put two
buffers on it, and the flow gives the same pin 367 ps of setup slack at SS
(``make path-margin``), so more margin would cost no setup. The worst
``dec_clk`` hold path is a scan connection, the inverted output of one flop
wired straight to the scan input of the next in its chain: +11.0 ps in the
base revision and +10.0 ps in revisions B and C, with 843 ps of setup on the same
pin in the flow.

Before the closure the worst hold paths ended at macro inputs, +2.1 ps
(base) and +2.5 ps (revision B), from a register through one inverter to a
data or address pin with 50 ps of hold in the macros' typical-only views,
with over 600 ps of setup slack. Hold repair now gives the macro inputs
12 ps more margin than the rest, and the scan connections, which routing
kept off M1 had left at +3.4 ps, are repaired with a 9 ps margin. In the
flow's timing the same two macro pins now keep 31.1 ps and 33.3 ps of hold,
and the scan input that was worst keeps 18.0 ps.

Speed grade
-----------

At 800 ps the split E9 no longer limits. In release 1.2 the speed grade's
worst ``demap_clk`` path, +25.0 ps at SS, ran from the pair buffer's
alignment register (``align_second``) into an E7 metric register of a joint
demapper: 19 cells, the largest of them full adders of the metric's
carry-save tree. With the spare cells the same kind of path is the worst,
from ``align_first`` into an E7 metric register, 22 cells, at +39.2 ps. Synthesis at 800 ps rebuilt the stages that revision B's
layout missed at 800 ps by 27 to 57 ps (``runs/closure_1250.rst``), and
none of them was given another cycle. Its worst ``dec_clk`` setup path is
the LLR output register to its south pin, +254.8 ps against the 520 ps
budget (+264.9 ps in release 1.2). Revision D's worst paths are the spare-cell
speed grade's: its ECO changed only the valid's input path, which keeps
+80.5 ps of setup at SS against the tone inputs' budget
(``runs/revd.rst``).

Compact derivative
------------------

The compact derivative's worst ``demap_clk`` path, +40.7 ps at SS, is of
the speed grade's kind: from the pair buffer's alignment register
(``align_first``) into an E7 metric register of a joint demapper, 23 cells.
Its worst ``dec_clk`` setup path is the LLR output register to its south
pin, +253.3 ps against the 520 ps budget, 46 ps more than revision B's,
since the output stage stands over the pins. Its worst hold path at FF is a
scan connection in the pair buffer's bypass registers, +6.6 ps, in the
functional and the shift mode alike.
