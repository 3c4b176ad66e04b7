Revision C
==========

Revision C sends every LLR negated, for a decoder that reads a positive LLR
as favouring a zero. It was made as a functional ECO on revision B's routed
database (``make revc``, commit 7002f33) and signed off on commit 6e4132f
with the record written (``signoff run signoff/demap.toml -D variant=revc -j
8 --record``). The ECO ran three times from the same database, twice by
hand and once through make, and gave the same DEF and netlist each time.
The manifest of its hand-off views matched again after make rebuilt every
stage of it.

Where the negation goes
-----------------------

Revision C needs, for each of the 16 LLRs, ``y0 = x0`` and ``yk = xk XOR
(x0 | ... | x(k-1))`` for bits 1 to 5, after the rounding and saturation.
Two places can take it. Before the banks, on ``demap_clk``, it would join
the joint demapper's last stage, which holds the block's worst setup path
(+38.9 ps at sign-off, E9 of ``g_demap[3]``), or the bank write path, whose
macro inputs carry most of the hold buffers. After the banks, on
``dec_clk``, it joins the paths from the skid entries and the read register
into the LLR output register, which run register to register in a 1000 ps
period. It stands there, at the D input of
``u_deint.u_output.llr_data``, so the skid entries and the read register
keep revision B's values.

Setup at SS and hold at FF into the 96 register inputs, with extracted
parasitics (``make revc-path-margin``):

=================  =================  =================
figure             revision B         revision C
=================  =================  =================
setup, worst       +397.9 ps          +177.4 ps (``llr_data[35]``)
setup, median      +424.3 ps          +343.9 ps
hold, worst        +34.4 ps           +41.9 ps
=================  =================  =================

The worst path of revision C runs from ``skid_valid[0]`` through the skid
select and the chain of four OR2 cells into the sign bit of LLR 5. The
sign-off gives it +189.8 ps (``worst_paths_revc.rst``), against +206.8 ps
for ``dec_clk``'s worst path in revision B, an output port.

What the ECO did
----------------

``eco/revc.tcl`` removed the fillers, cut the D inputs of bits 1 to 5 of
each LLR's register from their nets, and added five XOR2x1 and four OR2x2
cells an LLR, all RVT, started at the mean place of the LLR's six
registers. Every other cell was locked while the placer legalized the new
ones, each with a free site on both sides. No repair ran, since the routed
database holds no global routes and a repair by placement's estimate would
have padded paths that sign-off meets. Every signal net on a new cell lost
its wires and was routed again, and every other wire was held as revision
B's route left it.

::

    revc: 144 cells added, 0 moved, 0 resized, 0 removed of 30515 placed: 0.47% added or moved
    revc: 240 nets routed again, overflow 0
    route_detail: round 1, 31 violations
    route_detail: round 2, 0 violations
    route_detail: 22 held nets released: _00046_, _00064_, _00202_, ...
    splice: 262 changed nets routed into 34672 nets
    finish: 0 wiring faults, 0 nets over an antenna rule

The new cells lie between x 145.9 and 151.5 um and y 19.4 and 59.1 um,
beside the output registers at the east edge (x 146.9 to 150.6 um, y 19.2
to 58.6 um), at most 3.2 um (Manhattan) from the mean place of their LLR's
registers and 1.3 um on average (``6_1_added_cells.txt``). The first
detailed-route round left 31 spacing violations between new wires and held
ones. The second released the 22 held signal nets among them, routed them
with the ECO's nets and ended clean. No clock net was among them.

The 262 changed nets are the 96 register input nets, the 144 new nets and
the 22 released nets. The routing comparison against revision B's DEF found
118 nets changed and 144 new, every one on the ECO's list, and no clock net
changed::

    routing: 34530 nets compared, 118 differ, 0 clock nets differ, 0 supply nets differ
    routing: 144 nets in one file only (0 in the base, 144 in the revision), 0 of them clock nets
    PASS routing: no clock net differs, and every changed net is allowed

Revision C's layout check passed with 208 of 208 pins and all 14 macros
identical to revision B's and the keep-out empty. ``make revc-checks-bad``
saw it fail on a moved macro, a moved pin, an LLR pin in the west half, a
cell and a wire in the keep-out and an unreadable line, and the comparison
fail on a moved clock wire.

Every layer changes
-------------------

The base layout has no spare cells, so this ECO changes the base layers
(cells, diffusion and M1 pins) as well as the metal. A metal-only version
would have needed spare cells placed in the base layout within a few
microns of the LLR output registers at the east edge: 80 XOR2 and 64 OR2
cells (or an equivalent, such as a NAND2 and inverter mix), at least five
XOR2 and four OR2 for each of the 16 LLRs. None of the 30,482 placed cells
of the base can serve, since every one carries logic.

Sign-off
--------

========================================  ==============  ==============
figure                                    revision B      revision C
========================================  ==============  ==============
setup slack, worst (sign-off)             +38.9 ps        +38.9 ps
hold slack, worst (sign-off)              +7.6 ps         +7.6 ps
LLR outputs against 520 ps, SS            +206.8 ps       +204.9 ps
tone inputs against 445 ps, SS            +247.7 ps       +247.7 ps
``llr_ready`` against 400 ps, SS          +290.8 ps       +290.7 ps
cells added / moved / resized (ECO)       33 / 105 / 55   144 / 0 / 0
share added or moved (goal)               0.45% (3%)      0.47% (1%)
nets rerouted by the ECO                  269             262
cell area                                 4,534.4 um2     4,554.0 um2
wire length                               180,734 um      181,185 um
power, workload at TT                     101.0 mW        101.1 mW
static drop, VDD / VSS                    2.23% / 2.91%   2.23% / 2.91%
clock skew, sign-off                      21.2 ps         21.2 ps
SLVT share                                13.70%          13.64%
========================================  ==============  ==============

The sign-off ran revision C's bench, coverage, mutants and gate-level runs
on the patched copy's RTL and cases, and compared the final netlist with the
patched RTL (``rtl``) and with the patched RTL's synthesis (``equiv``)::

    PASS  bench        14 of 14 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  frozen       4 of 4 items passed, 157 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       14 of 14 items passed, 295 s
    figures: ... setup_slack_ns=0.03887 hold_slack_ns=0.007635 ... eco_cells_pct=0.46968
    SIGNOFF PASS demap-revc: 31 passed; not applicable: antenna, levels, record

The sign-off counts the share over the final layout's 30,659 placed cells
(0.470%), the ECO script over the 30,515 it started from (0.47%). The
frozen check found no change to revision B's clock tree, outline, pins or
placement. The project's own equivalence run (``make revc-equiv``) proved
the ECO netlist equal to the patched RTL. It first ended without an answer
when given the base synthesis's stages as hints, and proved it in 15 s with
the patched RTL's own. With one LLR's sign bit left un-negated in the
netlist, it reports a difference (a planted fault of the sign-off). The own
checks passed on revision C's netlist and database: 8 chains and 4,367
flops shifted, no control output unknown after reset, SLVT 13.64%, and
clock skew within 80 ps at SS and FF.

Not checked
-----------

- The unpatched bench on revision C's RTL fails every run (``make
  revc-bench-unpatched``), which shows the change at the ports. No bench
  run drives revision C's gate-level netlist with revision B's cases.
- The latency probe reads the reference model's bank words, which revision
  C's model negates before the banks, so it was not run on revision C. The
  negation adds no register, and the sign-off's bench checks every beat.
- The first sign-off run of revision C failed ``faults`` on the
  equivalence fault, whose command then had the base synthesis's stages and
  gave no proof on a clean copy, and ``record``, which had no row yet. Both
  were fixed before the recorded run above.
