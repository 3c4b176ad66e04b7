Revision D: idle beats as a metal-only ECO
==========================================

Revision D takes a kind-3 beat (idle) as a gap: it is accepted and then
ignored in every state (specification, section Revision D). The change was
made on the spare-cell speed grade's routed database in its metal and via
layers above M1 alone. Sign-off figures are from the recorded whole run of
``signoff/demap_1250d.toml`` on the layout of commit 2f6d26d, in which every
check passed but the planted faults, and from the faults' own run after
their fix (15 of 15 caught, below). Slack of the changed paths is from
``make revd-path-margin`` (both layouts, the layout tool's extraction).

ECO points
----------

The synthesized netlist has no ``malformed`` net, so the ECO stage
(``eco/revd.tcl``) finds its points by query: the registers that each of
``tone_valid``, ``tone_kind[0]`` and ``tone_kind[1]`` reaches. Each reaches
one D input::

    revd: tone_valid is registered in u_ingress.tone_valid_q$_DFF_P_
    revd: tone_kind[0] is registered in u_ingress.tone_kind_q\[0\]$_DFF_P_
    revd: tone_kind[1] is registered in u_ingress.tone_kind_q\[1\]$_DFF_P_

Kind 3 reaches the packet state only through ``beat``, which the
registered valid qualifies and which is the valid register's only reader,
so the valid register's data input is the one point to change:
``tone_valid & ~(tone_kind[1] & tone_kind[0])``. The change sits ahead of
the register, so its output net, which is also the next flop's scan input,
stays where it was.

Spares used
-----------

The function takes a NAND2 (kind 3 decoded, low) and an AND2 (the valid
cleared on kind 3), both in a group's lower row, with no inverter. The ECO
takes the nearest group whose NAND2 and AND2 are free, ``spare_c1r3``,
3.5 um from the three registers' centre:

=====================  ==============================  ==========================================
spare                  inputs                          output net
=====================  ==============================  ==========================================
``spare_c1r3_nand2``   ``tone_kind[1]``, ``[0]`` bits  ``spare_c1r3_nand2_out``
``spare_c1r3_and2``    valid, NAND2 output             ``spare_c1r3_and2_out``, to the valid
                                                       register's D
=====================  ==============================  ==========================================

The two spare outputs' stub nets carry the new signals. No cell was added,
removed, moved or resized, fill included (sign-off ``goals``: 0, 0, 0, 0).

Nets and masks
--------------

Six nets changed their pins and were routed again: the valid's and the two
kind bits' nets (from their input hold buffers), the group's first tie net,
which lost the four used inputs, and the two output nets. The routing
comparison with the speed grade's DEF (``make revd-compare-routing``) finds
those six and no other, no clock net among them; the sign-off counts six
rerouted nets (goal at most 6).

Each of the 22 pins on those nets kept the via that reached it in the
start: 18 VIA12s onto M1 pins (tie-net vias at the used inputs, stub vias at
the used outputs, the hold buffers' outputs) and 4 VIA23s onto pins' own M2
shapes (the three input registers' data inputs and one XOR2 input). The
sign-off's ``frozen`` check finds no change in the base layers (every cell
and filler in its place) and none on M1 (``layer/M1``: 0 changes). The six
nets' wiring lies on M2 to M4 before and after, so the masks that change
are M2, V2, M3, V3 and M4.

Slack of the changed paths
--------------------------

=====================================  ==================  ==================
register data input                    speed grade         revision D
                                       (setup / hold)      (setup / hold)
=====================================  ==================  ==================
``tone_valid_q``                       +155.4 / +12.8 ps   +85.3 / +27.9 ps
``tone_kind_q[0]``                     +157.5 / +11.8 ps   +153.6 / +12.9 ps
``tone_kind_q[1]``                     +153.5 / +13.9 ps   +150.3 / +15.0 ps
=====================================  ==================  ==================

Setup is at SS and hold at FF. The valid's worst setup path now starts at
``tone_kind[1]``. At sign-off the tone inputs' worst setup slack at SS is
+80.5 ps against the 445 ps budget (+138.0 ps on the speed grade). The
block's worst setup (+39.2 ps) and hold (+7.7 ps) paths are the speed
grade's and did not move.

Own checks
----------

======================================  =====================================================
check                                   result
======================================  =====================================================
scan shift                              8 chains, 4,557 flops, both clocks and each alone
four-state reset run                    no control output unknown (final netlist and
                                        the patched RTL)
SLVT share                              17.78%
skew SS / FF                            ``demap_clk`` 34.9 / 21.1 ps, ``dec_clk`` 15.9 /
                                        17.3 ps (the speed grade's tree)
latency                                 13 demap cycles (patched RTL)
layout check against revision B         208 of 208 pins identical, keep-out empty
routing comparison                      6 nets, all the ECO's, 0 clock nets
spares                                  2 used, every other spare as inserted, tied and
                                        open (``make check-spares-1250d``)
equivalence with the patched RTL        equivalent (``make revd-equiv``)
view check                              passes; valid and ``tone_kind[0]`` setup and
                                        valid hold not compared (below)
======================================  =====================================================

What failed on the way
----------------------

- The first ECO routed its nets from the cells' pins. The sign-off's
  ``frozen`` check failed on ``layer/M1``: the router had put five new
  VIA12s on pins, and a VIA12's pad is M1. The spare outputs now carry
  stubs from the start (``runs/spares_1250.rst``), and in the router's
  session each pin of a changed net is replaced by a block pin at its start
  via's centre, on the via's upper layer, so that the route starts at the
  via's pad; the splice puts the vias back. With block pins as wide as the
  via pad, the router's paths ended a few nanometres off the via's centre,
  and the layout tool's wiring check reported 11 dead ends; block pins one
  wire width square put the paths' ends on the via centres.
- The first routing comparison failed on two nets: the ECO had renamed the
  output stub nets, so the comparison saw them as removed. The nets keep
  their names now.
- The first recorded whole run failed its ``faults`` check on one item: the
  ECO-equivalence fault's clean run had no synthesis stages in its copy, so
  the proof had no hints and gave no answer (status 3). The fault now
  carries them, and the faults' own run (``signoff run
  signoff/demap_1250d.toml --only faults``) caught 15 of 15.
- The integrator's view check could not compare three input arcs: the
  valid's and ``tone_kind[0]``'s worst setup paths, and the valid's worst
  hold path, end at the valid register, which the sign-off reports from
  another kind bit. The sign-off reports only each end point's worst start
  point, so those arcs have no signed-off slack to compare with, and the
  check lists them as not compared.

What a second ECO has left
--------------------------

642 spares stay on their ties: every group but ``spare_c1r3`` is whole
(45 groups), and ``spare_c1r3`` keeps its NOR2, OR2, two inverters, buffer,
XOR2, AOI21, OAI21, AO22 and flop. The spare map in the integration notes
lists each group's place and clock.
