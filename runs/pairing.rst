QPSK pairing order and the eight layouts made again
===================================================

The demappers of QPSK with static tone pairing used the DCM reference's
pairing matrix (Table 2 of "FPGA Based Dual Carrier Modulation Soft Mapper
and Demapper for the MB-OFDM UWB Platform"), ``s1 = 2 x0 + x1`` on tone ``k``
and ``s2 = x0 - 2 x1`` on tone ``k + P``. An 802.11ay transmitter maps pair
``k``'s coded bits ``c(4k)`` to ``c(4k+3)`` as IEEE Std 802.11ad-2012,
21.5.3.2.4.3 does, with ``[1 2; -2 1]``: the same matrix with ``x0`` and
``x1`` exchanged. Every QPSK unit therefore left the block with its two LLRs
exchanged, and with the wrong signs wherever the two bits of an axis differ.
The specification, the reference model, the generated cases and the RTL all
carried the reference's matrix, so the bench, which compares the block with
the model, passed. This record gives the failing test, the mend, and the
eight layouts made again from the mended RTL.

The failing test
----------------

The new case ``pairing`` (``tests/cases/README.rst``) starts with one pair
of known bits, ``c(0..3) = 1, 0, 0, 0``, on a flat channel (``hI`` 256,
``w`` 2048, so ``z = r`` and ``g = 256``) at scale 96, every other tone
silent: tone 0 holds (-64, -192) and tone 168 (-192, 64). Random bits on
flat and on faded channels follow, all noise-free. Its bits file gives the
bits sent in codeword order, and the bench holds each marked LLR's sign to
its bit. Run in the four-state simulator (``tools/four_state/bench.py``,
``+test=pairing``) on the RTL before the mend, with the new cases:

::

    267.370 ns ERROR codeword 0 beat 0: llr_data 0000000000000000000003f1, expected 000000000000000000000c4f
    267.370 ns ERROR codeword 0 beat 0: LLR 0 is -15, the bit sent is 1
    267.370 ns ERROR codeword 0 beat 0: LLR 1 is 15, the bit sent is 0
    ERROR: .../tb/demap_tb.sv:555: BENCH FAIL: 3055 errors

The run exited with status 1. With the model before the mend, the
generator stops before writing the bits file:
``ValueError: pairing: beat 0 LLR 0 is -15, the bit sent is 1``.

The mend
--------

In ``rtl/demap_joint.v`` the metrics ``M(-1,+1)`` and ``M(+1,-1)`` exchange
their terms, so that ``llr_b0`` to ``llr_b3`` are the LLRs of ``c(4k)`` to
``c(4k+3)`` and E8 loads them in that order; no register or stage changes.
The specification's section "QPSK with static tone pairing", the model, the
lane unit bench, the model tests and the case generator take the standard's
matrix, and the equal-gain identity becomes ``L(b0) = 16 (z1 - 2 z2)``,
``L(b1) = 16 (2 z1 + z2)``. After it the pairing run passes with 5,380 LLR
signs checked, and the base bench's 11 runs pass in the four-state
simulator.

Every case's stimulus changes, since the generator maps its QPSK bits with
the standard's matrix, and every expected file with it. Revision C's and
D's patches were made again on the new sources (``eco/revc/README.rst``,
``eco/revd/README.rst``); revision C's bench and generator read a negative
LLR as a one in the sign check.

The layouts
-----------

Every layout rests on the RTL, so all eight were made again. The figures
below are the flow's own, from the stage logs of the final layouts (setup
at SS, hold at FF, by the flow's extraction); the sign-off figures are in
the README and in the release notes. Each finding below stopped a layout, a
sign-off run or an own check on the way, and the change it led to is in the
flow or the configurations.

==========================================  ==========================================================
finding                                     change
==========================================  ==========================================================
the outline rule gave a core one site       the settings keep the released outline (``fixed_core``);
narrower (151.956 um, the netlist's 3,915   the netlist fills 47.97% of it; the planted utilization
um2 of cells against 3,921): every base     fault widens the fixed outline to 45% instead of lowering
pin moved, and the speed grade's floorplan  the start utilization, which a fixed outline does not read
stopped on revision B's view
revision C's detailed route stopped on a    the negation cells start north of the output register
held clock net in a violation               column (below)
the speed grade's route left one ring of    its settings take the closing step and stop on a loop, as
wire on a clock net                         the compact derivatives' do
sign-off ``ir``: base VSS 3.07% (21.5 mV    M7 at 5.4 um and the core straps 1 um from each macro:
at a logic cell at (26.8, 40.5) um)         VSS 2.88%; the speed grade's M5 at 2.7 um also passed
                                            (2.45%) but moved 94 of revision B's LLR pins, which stand
                                            on M5 tracks clear of the straps that reach the south
                                            edge, so M5 keeps 5.4 um
sign-off ``electrical``: scan-enable pins   the global route repairs the scan-enable tree with 10% of
at 0.3265 ns (revision D on the speed       each slew limit in hand, as the wide channel store's does,
grade) and 0.3234 ns (compact), against     in the speed grade and the compact derivative (and so the
0.32 ns at SS                               one at lower power)
compact spare coverage: a cell 15.04 um     spare grid of at most 17 um (9 by 6): 49 groups, farthest
from the nearest group, against 15 um       cell 12.09 um
compact clock tree: the tree builder hung   the tree stage puts sinks on a clock's root net behind a
three clock gates on dec_clk's root net,    buffer of their own; no other layout had one
which the own check takes for no tree
sign-off ``frozen`` (revision B): the       the exceptions name the new cells (100 port buffers, two
exceptions named the released netlist's     inverters)
cells
sign-off ``faults`` (speed grade): the      the fault expects the check's failure line,
clock-pin-on-trunk fault lands on the root  ``FAIL clock_tree``
net of the new tree, where the check fails
before it measures skew
mutant check: lane 2's ``square_i[2]``      two packets at the MRC's rounding steps at the end of the
inverted survived in every draw             pairing case (tests/cases/README.rst), which catch it; a
                                            run of their own gave revision D a thirteenth run, and
                                            the sign-off's design check allows twelve
==========================================  ==========================================================

The base and revision B
~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==================================
stage (base)                            figure
======================================  ==================================
floorplan                               152.010 x 108.540 um, 47.97%
detailed placement                      +35.5 / +327.4 ps (demap / dec)
tree                                    431 hold buffers
global route                            overflow 0
detailed route                          0 violations, 0 wiring faults
finish                                  30,020 cells; +24.5 / +269.1 ps
                                        setup, +6.3 / +3.4 ps hold
======================================  ==================================

Revision B's ECO (``eco/revb.tcl``, unchanged) on it: 22 cells added, 102
moved and 52 resized of 30,020 placed, 0.41% added or moved (goal 3%); 274
nets routed again, round 1 of the detailed route with 0 violations; 231
nets differ from the base, none a clock or supply net; the abstract view
and pin order are identical to release 1.7's.

Revision C
~~~~~~~~~~

The ECO's detailed route stops when a held clock net is in a violation.
Three placements of the 144 negation cells stopped there before the last
routed:

==============================================  ======================  ====================================
start of each LLR's nine cells                  round 1                 held clock net in a violation
==============================================  ======================  ====================================
mean place of its six registers (base of the    34 violations, M2 at    ``clknet_leaf_3__05116_``
rule's outline, 151.956 um)                     x 149.4 to 151.2 um
5 um west of it (same base)                     23, all on held signal  none; round 2 clean
                                                nets, released
5 um west of it (base in the released outline,  19                      ``clknet_leaf_4__05120_``
first grid)
mean place, two free sites on each side         29                      ``clknet_leaf_1__05119_``
5 um west, two free sites on each side          22                      ``clknet_leaf_4__05120_``
the registers' mean x, 3 um above the column's  0                       none
top register
==============================================  ======================  ====================================

The two rows with two free sites, and the chosen start before ``make
revc`` ran it, were trial copies of the ECO script on the same revision B,
outside the build. The 96 output registers stand in a column at x 147 to
151 um along the east edge, among the output stage's logic and its clock
leaves, with 27 to 43% of the sites free in 4 x 6 um bins; every violation
lay among the new cells. North of the column the rows hold no cell (94 to
99% of the sites free). On the final revision B: 144 cells added, 0 moved,
0.48% of 30,042 placed, 240 nets routed again with 0 violations in round 1,
96 nets differing from revision B, none a clock or supply net, and all 208
pins identical to revision B's. By placement's estimate the output register
inputs keep +293.6 ps of setup and +45.4 ps of hold (+575.4 and +33.0 ps
before the ECO).

The speed grade and revision D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==================================
stage (speed grade)                     figure
======================================  ==================================
floorplan                               152.010 x 108.540 um, 49.71%
spares                                  46 groups, 644 cells, 1.98%
detailed placement                      +34.3 / +314.6 ps
tree                                    413 hold buffers
global route                            overflow 0
detailed route                          0 markers after the closing step,
                                        no loop on the 358 clock nets
finish                                  33,873 cells; +34.8 / +238.8 ps
                                        setup, +5.3 / +9.8 ps hold
======================================  ==================================

Revision D's metal-only ECO (``eco/revd.tcl``, unchanged) took group
``spare_c1r5``, 10.0 um from the three input registers' centre, and routed
its six nets in one round with no violation; 22 pins keep their start via.
The valid register's input has +66.6 ps of setup and +35.0 ps of hold by
the flow's estimate (+162.7 and +18.4 ps before).

The compact derivatives
~~~~~~~~~~~~~~~~~~~~~~~

The router's violation counts are those before the stub-end blockages
went; each route ended with 0 markers after the closing step and no loop on
a clock net.

=====================  ==================  ==================  ==================
stage                  compact             compact_lp          compact_wide
=====================  ==================  ==================  ==================
start utilization      56.65%              56.76%              56.52%
spare groups           49 (686 cells)      48 (672 cells)      47 (658 cells)
placed setup WNS       +36.7 / +227.4 ps   +39.1 / +308.9 ps   +35.5 / +317.1 ps
hold buffers (tree)    483                 900                 808
global route overflow  0                   0                   0
finish setup (SS)      +20.9 / +192.7 ps   +35.9 / +243.6 ps   +21.0 / +249.1 ps
finish hold (FF)       +7.7 / +8.7 ps      +7.7 / +9.0 ps      +7.7 / +9.3 ps
=====================  ==================  ==================  ==================
