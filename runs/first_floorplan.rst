First floorplan
===============

The first full synthesis gave 27,733 instances and 3,921 um2 of cells, so
48% at 1.4:1 gives a core of 152.01 x 108.54 um. That is under 112 um, so
the banks went in four columns of two (review finding R5), with 14 um
channels or blocked gaps between macros. The same netlist was placed three
times, and each floorplan was judged at placement and at global route.

Channel macros
--------------

In floorplan A the four channel macros faced east. The placer put each lane
west of its macro, away from the pins, because the lanes also read the input
registers at the west edge. The channel read shares its cycle with the
218 ps access, and the routed estimate of that path missed. Turning the
macros to R0 (pins west, toward the lanes and the input registers) fixed it.

Pair buffer
-----------

In floorplan B the east pair macro stood apart from the banks, which cut the
14 um rows at the west edge into short pieces. Backing it onto the first bank
column widened the alignment channel to 27.9 um, kept the west rows whole
and shortened the wiring.

Results
-------

=====================================  ============  ============  ============
figure                                 A             B             C
=====================================  ============  ============  ============
placed WNS, demap_clk                  +29.4 ps      +37.8 ps      +36.2 ps
routed estimate WNS, demap_clk         -10.4 ps      +21 ps        +30 ps
wire length at global route            not read      238,242 um    228,516 um
global-route overflow at the end       not read      0             0
=====================================  ============  ============  ============

Floorplan C, at commit 0eb3323, was kept and is what CI builds. Its placed
timing is +36.2 ps on demap_clk and +305.4 ps on dec_clk, TNS 0 on both,
against the review's bound of -44 and -50 ps (R4). Before placement repair
demap_clk was at -13.9 ps with 151 failing endpoints.

The worst demap_clk paths are logic depth, not wire: the alignment register
into the joint metric (about 14 chained full adders), the weighting product
in the lanes and the LLR scaling. The worst dec_clk paths start at the skid
valid bits and the read issue counter, with 305 ps to spare.

At global route the first pass had 1,343 tracks over capacity near the
address pins at the top of the north channel macros (y of 100 to 104 um,
x of 20 to 60 um), and none at the end. The bank pins were not crowded. The
write crossbar's 296 bank nets average 15.1 um (longest 62 um) and the read
side's 530 nets 6.5 um (longest 87 um).

The layout check (``flow/check_layout.py``) was seen to fail on three bad
inputs: a bank turned MX with ``tone_data[5]`` moved to the south edge, a
chain rewired to end on a reset synchronizer's first stage, and settings with
signals up to M9 or a 10 um keep-out.

Not yet run
-----------

Detailed routing, the clock trees and hold, and static IR drop.

Flow checks seen to fail
------------------------

The flow stops on the four faults that CI must catch. Each was planted in a
scratch copy of the placed database or constraints (commit 0f33894):

=====================================  ==========================================================
fault                                  the flow stopped with
=====================================  ==========================================================
``llr_ready``'s input delay removed    ``constraints: check_setup finds gaps`` (1 input port
                                       missing set_input_delay), in scan stitching
a pair macro's VDD pin disconnected    ``supplies: u_pair_buf.u_sram_west.u_macro/VDD is not
                                       connected``, in detailed placement
one bank moved onto another            ``DPL-0033`` from check_placement, in detailed placement
a constraint that matches nothing      the synthesis recipe fails on the SDC warning
=====================================  ==========================================================
