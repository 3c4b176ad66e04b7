vattern-demap specification
===========================

vattern-demap is the soft demapper of one spatial stream of an 802.11ay OFDM
receiver. It takes the stream's data tones from the spatial detector, four a
cycle, weights each by its channel, pairs each tone with its partner half a
symbol later, demaps the pair jointly to max-log LLRs and hands the LLRs to
the LDPC decoder in codeword order, on the decoder's clock. The block is one
flat level, ``demap``, in ASAP7 at 1.125 GHz.

This note is the specification. Ports, configuration fields and the outcome
of every request that can meet another are tabled in the interface note. The
reference model in ``model/`` is bit-exact to this note.

Function
--------

Tones arrive separated but not equalized: for a data tone
``r = h d + n``, with ``h`` the tone's complex gain. The block stores ``h``
and a noise weight ``w`` for every tone of the packet, forms the
maximum-ratio products of every tone, and demaps each pair of tones
``(k, k + P)`` with ``P = N_SD / 2``.

========================  ===========  ===========
bonded width              CB1          CB2
========================  ===========  ===========
data tones ``N_SD``       336          734
pairs ``P``               168          367
beats a symbol ``G``      84           184
tones in the last beat    4            2
QPSK units a symbol       336          734
SQPSK units a symbol      168          367
========================  ===========  ===========

Tone ``k`` of a symbol is in beat ``k div 4``, lane ``k mod 4``. A unit is
two LLRs (12 bits). A QPSK pair gives two units and an SQPSK pair one.

Word widths and arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right, so ``(x + 2^(n-1)) >>> n`` rounds half up.

============  ======  ======================================================
quantity      bits    definition
============  ======  ======================================================
``rI, rQ``    10      received tone, from the tone bus
``hI, hQ``    10      channel gain, from the channel packet
``w``         12 u    noise weight, 2048 = 1.0, from the channel packet
``pI``        21      ``hI rI + hQ rQ`` (real part of ``conj(h) r``), exact
``pQ``        21      ``hI rQ - hQ rI``, exact
``m``         20 u    ``hI^2 + hQ^2``, exact
``pr``        13      ``(p + 128) >>> 8`` for each axis
``mr``        12 u    ``(m + 128) >> 8``
``z``         11      ``(pr w + 1024) >>> 11``, saturated to -1023..1023
``g``         10 u    ``(mr w + 1024) >> 11``, saturated to 0..1023
============  ======  ======================================================

``z`` and ``g`` are the tone's maximum-ratio products: ``z`` is about
``conj(h) r w / 2^19`` and ``g`` about ``abs(h)^2 w / 2^19``.

QPSK with static tone pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair carries four bits ``b0 b1 b2 b3``, the coded bits ``c(4k)`` to
``c(4k+3)`` of pair ``k`` in that order. The I axis carries ``b0 b1`` and
the Q axis ``b2 b3``, each axis alike. With ``x0 = 2 b0 - 1`` and
``x1 = 2 b1 - 1`` (for the Q axis, ``b2`` and ``b3``), the pairing matrix is
the standard's (IEEE Std 802.11ad-2012, 21.5.3.2.4.3, QPSK modulation:
``[d(k); d(P(k))] = (1 / sqrt 5) [1 2; -2 1] [x(2k); x(2k+1)]``)::

    s1 = x0 + 2 x1        on tone k
    s2 = -2 x0 + x1       on tone k + P

The DCM reference ("FPGA Based Dual Carrier Modulation Soft Mapper and
Demapper for the MB-OFDM UWB Platform", Table 2) uses the same matrix with
``x0`` and ``x1`` exchanged, so its demapper applies here with the two LLRs
of each axis in the opposite order.

A tone's axis value is ``s / 4`` of its gain, so ``s`` in {-3, -1, 1, 3}.
For one axis, with ``z1, g1`` from tone ``k`` and ``z2, g2`` from tone
``k + P`` (``z`` of that axis), the metric of a hypothesis ``(x0, x1)`` is::

    M(x0, x1) = g1 s1^2 + g2 s2^2 - 8 (z1 s1 + z2 s2)

It is 17 bits wide. The LLR of a bit is
``L = min M over hypotheses with the bit 0 - min M over hypotheses with the bit 1``
(18 bits), so a positive LLR favours a one. Revision C sends every LLR
negated, for a decoder in which a positive LLR favours a zero (see
Revision C). When ``g1 = g2`` the squared
terms are equal for all four hypotheses (``s1^2 + s2^2 = 10``), and the
LLRs reduce to ``L(b0) = 16 (z1 - 2 z2)`` and ``L(b1) = 16 (2 z1 + z2)``,
which is the weighted linear combination of the reference's section IV. The
reference model checks this identity.

Spread QPSK
~~~~~~~~~~~

Tone ``k`` carries ``x = xI + j xQ`` (``xI = 2 bI - 1``) and tone ``k + P``
carries ``conj(x)``. The pair is combined by maximum ratio::

    L(bI) = 16 (z1I + z2I)
    L(bQ) = 16 (z1Q - z2Q)

Scaling and saturation
~~~~~~~~~~~~~~~~~~~~~~

Every LLR leaves the demapper as a 6-bit value
``sat((L * scale + 2^14) >>> 15)``, saturated to -31..31, with ``scale`` the
packet's 8-bit unsigned LLR scale.

Units and codewords
~~~~~~~~~~~~~~~~~~~

A QPSK pair ``p`` gives unit ``2p`` (I axis, LLRs of ``b0`` then ``b1``) and
unit ``2p + 1`` (Q axis, ``b2`` then ``b3``). An SQPSK pair ``p`` gives unit
``p`` (``bI`` then ``bQ``). In a unit the first LLR is in bits 5:0. Units are
numbered in this pair order across the symbols of a packet, and each run of
336 units is one codeword of 672 LLRs. A packet carries ``C`` codewords
(1 to 63), so its last symbol ends with padding units, which are dropped.

Interleaver
~~~~~~~~~~~

Within a codeword, the unit with pair-order index ``n = 21 c + r``
(``c < 16``, ``r < 21``) takes codeword position ``m = 16 r + c``. The decoder
receives positions in order, eight units (16 LLRs) a beat, 42 beats a
codeword: beat ``b`` carries positions ``8b`` to ``8b + 7``, position
``8b + i`` in ``llr_data[12i + 11 : 12i]``. So LLR ``j`` of a beat is in
``llr_data[6j + 5 : 6j]``, and codeword LLR ``2m`` and ``2m + 1`` are unit
``m``'s first and second.

Packets
-------

The tone bus carries three kinds of packet (``tone_kind``). A packet of data
is a configuration packet, then a channel packet, then data symbols.

Configuration (kind 2) is one beat with ``tone_last`` set. Its fields are in
the interface note: width, modulation, LLR scale and codewords ``C``. A
well-formed configuration beat starts a new packet at any time. A packet
still in progress is then abandoned.

Channel (kind 1) is ``2G + 1`` beats. Beat ``2g`` holds ``h`` of tones
``4g`` to ``4g + 3``, in the lanes as data tones are. Beat ``2g + 1`` holds
their weights ``w`` in bits 11:0 of each lane. The last beat is a trailer,
with ``tone_last`` set and its data ignored. It keeps the channel store's
last write out of the cycle in which the first data read is issued. Lanes
beyond ``N_SD`` are written and never read.

Data (kind 0) is whole symbols of ``G`` beats, with ``tone_last`` on each
symbol's last beat. A packet has ``ceil(336 C / U)`` symbols, with ``U`` the
units a symbol. Lanes beyond ``N_SD`` in the last beat are ignored.

Malformed input is accepted and dropped: a beat of the wrong kind for the
packet's state, ``tone_last`` on a beat that is not a packet's or a symbol's
last or missing from one that is, a configuration with ``C = 0``, kind 3, and
data after a packet's last symbol or before any configuration. A packet that
breaks the sequence is abandoned. Its whole codewords are delivered, its
partial codeword is dropped, and the block drops beats until the next
configuration. ``tone_ready`` is never lowered for a malformed beat.

In revision D (see `Revision D`_) kind 3 is an idle beat, not a malformed
one. It is accepted as any beat is and then ignored in every state.

Units
-----

LANES is 4, one tone a lane a cycle: 4.5 G tones/s at 1.125 GHz against the
3.6 G that two bonded channels need.

=====================  =====================================================
unit                   content
=====================  =====================================================
``demap_ingress``      input registers, packet decoder, configuration
                       registers, tone and unit counters, slot credits,
                       channel-store access
``demap_chan_store``   four ``fakeram7_256x32``, tone ``k`` in macro
                       ``k mod 4`` at address ``k div 4``, word
                       ``{w, hQ, hI}`` (bits 31:20, 19:10, 9:0)
``demap_mrc_lane``     one a lane: ``z`` and ``g`` in four stages
``demap_pair_buf``     two ``fakeram7_128x64`` (lanes 0 and 1 in the west
                       macro, 2 and 3 in the east), word ``{g, zQ, zI}`` a
                       lane, two bypass groups, lane-alignment crossbar
``demap_joint``        one a lane: metrics, minima and LLRs, scaling, in
                       three stages
``demap_deint``        eight ``fakeregfile_64x64`` banks, write crossbar,
                       slot and pointer logic, read address generators,
                       read crossbar, LLR output stage
``demap_sram_*``,      the only modules that name kit cells or macros
``demap_clock_gate``,
``demap_sync``
=====================  =====================================================

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Stages are numbered by the demap clock edge after the edge ``E0`` that
accepts a beat into the input registers.

The 1.25 GHz speed grade (see `Speed grade`_) splits E9 in two, and every
later edge moves by one.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - 1.125 GHz
     - 1.25 GHz
     - action
   * - E0
     - E0
     - beat into the input registers, channel-store read issued with the
       data group count as address (a read is issued every cycle in the
       data state, so no pin reaches the macro)
   * - E1
     - E1
     - lane register: tone and channel word
   * - E2
     - E2
     - products ``hI rI``, ``hQ rQ``, ``hI rQ``, ``hQ rI``, ``hI^2``,
       ``hQ^2``
   * - E3
     - E3
     - ``p``, ``m``, rounded to ``pr``, ``mr``
   * - E4
     - E4
     - ``pr w``, ``mr w``
   * - E5
     - E5
     - ``z``, ``g`` rounded and saturated; pair-buffer read issued for a
       second-half beat
   * - E6
     - E6
     - alignment register: partner products selected and rotated; a
       first-half beat's products written to the pair buffer
   * - E7
     - E7
     - metrics
   * - E8
     - E8
     - minima, LLRs before scaling (SQPSK selected here)
   * - E9
     - E9
     - 1.125 GHz: scaled and saturated LLRs. 1.25 GHz: scaled and rounded
       LLRs (11 bits each), before saturation
   * - (none)
     - E10
     - 1.25 GHz: saturated LLRs
   * - E10
     - E11
     - write crossbar register: bank, word, mask and data for each unit
   * - E11
     - E12
     - bank write edge
   * - E12
     - E13
     - write pointer moves, one demap cycle after the bank write edge of a
       slot's last unit
   * - 12
     - 13
     - stages from accept to bank write (E0 to the bank write edge,
       inclusive), bound 13
   * - 9.78 ns
     - 9.6 ns
     - the same in time, from the accepting edge to the bank write edge
       (11 x 888.88 ps, 12 x 800 ps)

A second tone accepted at E0 is in its bank at E11: 12 stages counted as
the plan counts them (E0 to E11 inclusive), against the bound of 13. No
stage waits for another beat, and no partial group is held back. MRC and
demap take 7 of the 8 stages allowed. The speed grade takes the one stage
that the bound leaves: 13 stages, MRC and demap 8 of 8.

The latency script reads the RTL simulation and reports, for every
second-half tone, the count of demap edges from its accepting edge to the
write edge of its last unit, inclusive of both.

Pair buffer
~~~~~~~~~~~

A first-half tone ``k`` is written at address ``k div 4``, lane ``k mod 4``.
The second-half tone in lane ``l`` of beat ``b`` pairs with tone
``4b + l - P``. At CB1 that is address ``b - 42``, lane ``l``. At CB2
(``P mod 4 = 3``) lanes 0 to 2 pair with lanes 1 to 3 of address ``b - 92``
and lane 3 with lane 0 of address ``b - 91``. So every second-half beat
reads the higher address once, the previous beat's word is held in a
register, and lanes are chosen across the two words (rotation by
``P mod 4``). At CB2 beat 91 holds the last three first-half tones and the
first second-half tone.

A read is issued at E5 and a first-half write at E6, so the last first-half
beat's write would fall in the cycle of the next beat's read. The last two
first-half groups (CB1: 40 and 41, CB2: 90 and 91) are therefore held in two
bypass registers and never written to the macro, and reads of those
addresses take the registers. The next symbol's first writes come after the
symbol's last read, so no other access can meet one.

Deinterleaver
~~~~~~~~~~~~~

Banks hold four codeword slots. Unit ``n`` of the codeword in slot ``s``
goes to bank ``n mod 8``, index ``j = n div 8`` (0 to 41), word
``9 s + j div 5`` and field ``j mod 5`` (bits ``12f + 11 : 12f``, selected by
the write mask). Any eight consecutive units fall in eight banks, so units
are written in the cycle they leave the demappers, eight at most, and the
running count carries over codeword and symbol ends. Each read beat falls in
eight banks too: for beat ``b`` and output position ``i``, ``r = b div 2``,
``c = 8 (b mod 2) + i`` and the bank is ``(5c + r) mod 8``, all different.

Write and read pointers count codewords (three bits, Gray coded across the
domains through ``demap_sync``). The write pointer moves one demap cycle
after the bank write edge of a slot's 336th unit (E12), as margin for skew
between the pointer register and the banks. The read pointer moves when the
slot's last beat enters the output stage, after its last bank read.

Bank read data cannot be held, so the read pipeline (address, bank access,
field select, crossbar, five decoder cycles) never stalls. A beat that
reaches a full output stage is refused, the read counters step back to it,
younger beats are dropped, and the banks are read again. No read is issued
while the skid stage is full.
The read side runs at 16 LLRs a decoder cycle against a mean of 8 LLRs a
demap cycle written, so a codeword leaves whole, in 42 consecutive beats
while ``llr_ready`` stays high. After ``llr_ready`` has been low, up to three
empty cycles can appear inside a codeword, within the first six cycles after
it rises again, while the re-issued reads cross the five-cycle pipeline.

Flow control
~~~~~~~~~~~~

The pipeline never stalls. Ingress counts codeword slots: one is taken when
a codeword's first unit is accepted, and given back when the synchronized
read pointer passes it or when its packet is abandoned. A beat is accepted
only when its units, and every unit still in flight, fit in taken slots or
free ones. Slot counts are updated at E3 from keep bits formed at E1, so
they lag the input register by three beats, and ``tone_ready`` must also
cover the beat taken while it falls. ``tone_ready`` is therefore high out of
reset while fewer than four slots are taken or the open codeword holds at
most 296 units (room for five beats of eight units). Accepted data
therefore survives any decoder stall, and ``tone_ready`` falls only while the
slots are nearly full or during reset.

A packet's first data beat carries a start flag to the deinterleaver, which
then starts its unit count at zero. A partial codeword of an abandoned packet
is overwritten by the next packet.

Width, modulation, scale, the start flag and the keep bit of every unit
(clear for padding) travel with each beat from ingress, so a configuration
right behind a packet's last beat cannot change how that beat is demapped or
stored.

Clocks, resets and test
-----------------------

==============  =========  ===========================================
clock           period     domain
==============  =========  ===========================================
``demap_clk``   888.88 ps  ingress to the banks' write ports
``dec_clk``     1000 ps    banks' read ports, read logic, LLR outputs
==============  =========  ===========================================

The clocks are asynchronous. They meet only at the banks and at the two Gray
pointers, each crossing through a two-flop ``demap_sync``. In ``shift`` mode
both clocks run at 10 ns with ``scan_en`` at 1.

Each reset pin is synchronized into both domains straight from the pin (two
flops, so no path crosses between the domains) and used as a synchronous
reset, since ASAP7's scan flops have no asynchronous reset. A domain is in
reset while it sees either reset. Then:

- the demap domain clears every valid bit from the input registers to the
  bank write, its pointers, synchronizers, slot count and configuration, and
  holds ``tone_ready`` low (its reset is the OR of its two synchronizers,
  registered once more for fan-out, while ``tone_ready`` is cleared from the
  OR itself);
- the decoder domain clears the read pointer, its synchronizers, the read
  pipeline and the output stage, and holds ``llr_valid`` low.

A reset of either pin alone therefore empties the whole block. The minimum
reset pulse is five cycles of the slower clock with both clocks running (5
ns at the rated clocks), which both synchronizers see for at least three
cycles, so both pointers are zero before either domain leaves reset. The
block does not reset while a clock is stopped. A
codeword that a reset cuts ends without ``llr_last``, and the decoder drops
it. After a reset the demap side drops data until a configuration. A beat
offered in the first cycle that ``tone_ready`` is high is accepted.

Clock gates (``demap_clock_gate``, ICG with ``scan_en`` as test enable)
cover each lane's MRC and demap pipeline, the pair-buffer and alignment
registers, the configuration registers and the LLR output registers. Scan is
full, eight chains, 0 to 6 on ``demap_clk`` and 7 on ``dec_clk``. Scan ports
stand in the RTL with ``scan_out`` tied low until the chains are stitched.

Floorplan
---------

The core is a 1.4:1 rectangle sized for 48% starting utilization of cells
and macros. Macros take 3,999 um2 (four 351 um2 channel macros, two 361 um2
pair macros, eight 234 um2 banks). The outline is
``W = sqrt(1.4 A)``, ``H = W / 1.4`` with ``A = (cells + 3999) / 0.48``.
The first synthesis gave 3,921 um2 of cells, so ``A`` is 16,500 um2 and the
core is 152.01 x 108.54 um. The die equals the core. The block keeps this
outline, which its revisions, views and pin orders hold: the netlist of the
current RTL has 3,915 um2 of cells and fills 47.97% of it at start, where
the formula would give a core one site narrower.

The first synthesis also gave 27,733 instances, against about 50,000 in the
first estimate of the plan, which had counted on 7,000 um2 of cells. The
planned size is corrected to about 32,000 placed instances: the synthesized
cells, about 4,000 taps aside, plus placement repair, the clock trees and
hold buffers. The design was neither padded nor cut.

Data flows west to east in four bands:

1. Tone pins and input registers at the west edge, the packet decoder
   behind them.
2. The four channel macros flush with the north and south core edges, R0
   with their pins facing west to the lanes that read them; lanes 0 and 1 in
   the north half, 2 and 3 in the south.
3. The two pair macros side by side at mid-height, west MY and east R0, pins
   facing the alignment crossbar between them; the demappers east of them.
4. The banks between the demappers and the east edge. The core is under
   112 um tall, so a column of four does not fit the channel rule (review
   finding R5), and the banks stand in four columns of two at mid-height,
   MY and R0 in pin-facing pairs. The write crossbar and slot logic sit in
   the channels, the read crossbar and LLR registers east of the banks,
   weighted to the southeast.

A 15 x 15 um keep-out sits at the southeast corner, blocked for placement
and for routing on every layer. Channels between macros are 14 um wide, or
covered by a placement blockage where narrower. A soft placement blockage
15 um tall along the east half of the south edge keeps room for revision B's
buffers, and that stretch of edge has no pins. Signals route on M2 to M7
(M1 is left to the cells), and M8 and M9 carry power.

===========  =================================================  ======
edge         pins                                               count
===========  =================================================  ======
west         ``tone_*``                                         85
east         ``llr_*``                                          100
north        clocks, resets, ``scan_*``                         21
south        none (revisions B, C: ``llr_*`` on the east half)  0
===========  =================================================  ======

Clock trees
-----------

Each clock has its own tree of one buffer type (BUFx12 in LVT), built with
wire priced as M5 (the platform's default clock wire resistance is about
three times that) and a skew bound of 40 ps, half the 80 ps target. The
macros' clock pins are taken off the clock nets before the tree is built,
because the tree builder would otherwise put them on a tree of their own,
late against the flops, and their 50 ps hold would then cost over a thousand
buffers. After the tree each macro pin gets a buffer of its own, fed from
the net one level above the nearest leaf buffer that clocks registers, so
the macros are clocked one stage early (7 to 27 ps ahead of the registers'
mean at SS). The constraints are read again with the tree built, so that the
port budgets count from the measured mean arrival, and timing is repaired
for setup at SS and for hold at FF and SS. Hold repair at global route gives
the macro inputs 12 ps more margin than the 9 ps of the rest, because their
typical-only views hold at 50 ps at every corner and their paths from the
registers are short, with over 500 ps of setup slack.

Power grid
----------

Rails on M1 and M2 follow the rows. Straps on M5 (0.12 um, 5.4 um pitch) and
M6 (0.288 um, 5.4 um pitch) cross the core, M7 straps (0.544 um, 5.4 um
pitch) join them to an M8/M9 mesh of 2.0 um straps at 10.8 um pitch, and the
M9 straps are the block's supply pins. The core straps stop 1 um from each
macro. Over each macro, M5 straps at 1.08 um pitch cross its M4 supply pins,
because the core's 5.4 um pitch gave a bank only one strap of each net, and
the macros draw the most current. M7 at 5.4 um and the 1 um clearance at
the macros came in when the layout of the mended pairing took the ground
drop to 3.07% with M7 at 10.8 um and 2 um; M5 keeps 5.4 um, since
revision B's LLR pins stand on M5 tracks clear of the straps that reach the
south edge. The M6 to M7 and M8 to M9
vias use widened cut pitches, since the generator's default arrays break the
via spacing rules there.

The chip feeds the block from bumps, each rail on its own 50 um grid, VDD
starting 25 um and VSS 50 um from the southwest corner. Each bump's 16 um pad
lands on the M9 straps of its net beneath it, and points every 1.6 um along
those straps under the pad are the feed points for the static drop (3% a
rail). The sign-off adds the specification's macro power (1.6 mW for each
256x32 and 128x64 macro, 1.2 mW for each bank) to what the macros' Liberty
views already draw, so the macros count for about 85 mW in the workload,
against the 19 mW that the specification assumes. The drop figures are
therefore pessimistic estimates.

Budgets
-------

A stage has about 650 ps of logic: 888.88 ps less 25 ps of uncertainty,
about 110 ps of derated SDFH clock-to-Q, 35 ps of setup, the 5% data derate
and 30 to 40 ps of real skew.

Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``). Tone inputs get 356 ps (40% of 888.88), LLR outputs
400 ps and ``llr_ready`` 400 ps in (40% of 1000). Revision B raises them to
445 ps and 520 ps, and revision C keeps revision B's. ``llr_ready`` drives
the load enable of the output register and the two-entry skid stage
directly, so its fan-out sits beside those registers and its budget stays at
400 ps in every revision.

Revision B
----------

Revision B moves the LLR bus to the east half of the south edge, beside the
keep-out, and raises the tone input delay to 445 ps and the LLR output delay
to 520 ps (``llr_ready`` keeps 400 ps). It is an ECO on the base routed
database: the RTL, the clock tree, the macros, the outline and every other
pin stay as they are, and at most 3% of the placed cells are added or moved.

The 100 LLR pins go on M5 along the south edge, 0.48 um apart, from 1 um west
of the keep-out westward in the base's order (``llr_first`` nearest the
keep-out, ``llr_data[95]`` furthest), skipping tracks beside the M5 supply
straps. The port buffers move beside their pins into the band that the base
floorplan keeps free. The output registers stay by the east edge, since
moving them would move clock sinks; the longer wires to the south pins get
slew buffers. Registers, clock nets and their drivers are held untouched
while repair runs.

The ECO has its own sign-off configuration (``-D variant=revb``) with the
same limits, revision B's port budgets, a ``[frozen]`` table that keeps the
clock tree, outline, logic and the pins other than the LLR bus, and a goal
that holds added and moved cells to 3%.

Revision C
----------

The chip's LDPC decoder reads an LLR as ``ln(P(b = 0) / P(b = 1))``, in
which a positive value favours a zero, while the block sends a positive LLR
for a one. Revision C therefore sends every LLR negated. Each 6-bit LLR on
``llr_data`` is the two's-complement negation of revision B's for the same
input, ``-sat((L * scale + 2^14) >>> 15)``. The range stays -31 to 31, which
makes the negation exact, and -32 is never produced. The negation follows
the rounding and saturation. Swapping the minima of the two hypotheses ahead
of them would give other values, because the rounding is not symmetric. Bit
0 of an LLR is the same in both revisions (5 is 000101, -5 is 111011), and
80 of the 96 bits of ``llr_data`` change.

Nothing else changes. Unit and codeword order, beats, ``llr_valid``,
``llr_first``, ``llr_last``, ``llr_ready``, latency, throughput, pins, port
budgets, scan and clocks are those of revision B.

The negation is made on ``dec_clk``, at the D input of the LLR output
register (``u_deint.u_output.llr_data``). The skid entries and the read
register keep revision B's values, and the value loaded into ``llr_data`` is
negated LLR by LLR. Those paths run register to register on the 1000 ps
decoder clock, with at least 397.9 ps of setup slack at the register inputs
on revision B's routed layout (``make revc-path-margin``, extracted). The
five gate levels of the negation take about 220 ps of that at SS, and they
lengthen the hold paths. The demap side ahead of the banks is left alone,
because it holds the critical clock (+38.9 ps worst setup at sign-off, in
the E9 stage of the joint demapper) and feeds the macros' hold-padded
inputs, where the negation would cost setup and move hold buffers.

Revision C is an ECO on revision B's routed database. With ``x_k`` bit ``k``
of revision B's LLR, bit 0 passes and bit ``k`` (1 to 5) becomes
``x_k XOR (x_0 | ... | x_(k-1))``. Each LLR gets five XOR2 cells and a chain
of four OR2 cells for the lower bits' OR. The 144 cells (80 XOR2x1 and 64
OR2x2, RVT) are placed beside the six registers of their LLR and legalized
with every other cell locked. The base layout has no spare cells, and the
ECO changes the base layers as well as the metal. A metal-only change would
have needed 80 XOR2 and 64 OR2 spare cells, or their equivalent, within reach
of the 96 LLR output registers at the east edge (x 146 to 152 um, y 19 to
59 um).

The RTL is frozen. The change is a patch in ``eco/`` that make applies to a
copy of the sources under ``build/revc``, covering the RTL, the reference
model, the testbench's case paths, the generated expected cases, the model
tests and the deinterleaver unit bench. Revision C signs off with the copy's
RTL, bench and cases, through the design file ``build/revc/design.json`` that
make writes with the copy. Each revision's sign-off configuration names its
own design file.

The ECO has its own sign-off configuration (``-D variant=revc``) with the
same limits, revision B's port budgets, and a ``[frozen]`` table that keeps
revision B's clock tree, outline, pins and placement. The logic changes and
is not frozen. The equivalence of the ECO netlist with the patched RTL stands
in for it. A goal holds added and moved cells to 1% of the placed cells
(``eco_cells_pct``).

Speed grade
-----------

The 1.25 GHz speed grade is a derivative of revision B for the chip's faster
bin: ``demap_clk`` at 800 ps (5.0 G tones/s at four lanes), ``dec_clk`` at
1000 ps, scan shift at 10 ns. Its function is revision B's: the LLR sign,
the bench, the cases and the model are revision B's, and only the pipeline
depth changes. It keeps revision B's outline (152.01 x 108.54 um), the
southeast keep-out, every pin of revision B (signal and supply shapes alike)
and revision B's port budgets in ps, since the top's wires do not get faster
with the clock: tone inputs 445 ps (56% of 800 ps), ``tone_ready`` 356 ps,
LLR outputs 520 ps and ``llr_ready`` 400 ps. The uncertainties, corners,
derates, skew targets, SLVT limit, layers, the 3% drop and the latency
bound of 13 demap cycles are those of the 1.125 GHz block. The macro power
that the sign-off adds is scaled by the clock ratio: 1.78 mW for each
256x32 and 128x64 macro, 1.34 mW for each bank.

RTL. The define ``DEMAP_SPEED_1250`` selects the speed grade. Without it
the RTL elaborates as before, and the released revisions' netlists are
unchanged. With it:

- E9 of each joint demapper registers the four rounded products
  (``shifted_*_e9``, 11 bits each) and E10 saturates them into
  ``units_e10``. Each stage has its own clock gate, enabled by the valid
  bit of the stage before, as E7 to E9 have.
- The unit tags (``unit_valid``, ``unit_start``, ``unit_keep``) come from
  a fixed delay line in ingress, not from the demappers, so that line
  grows by the same stage (E2 to E10, 90 bits).
- The deinterleaver takes the units one edge later, so every edge from its
  input on moves by one: the write crossbar register is E11, the bank write
  E12. The write pointer is timed from the units' valid
  (``codeword_end`` one edge after the last unit is taken, then
  ``codeword_written``), so it moves at E13, still one demap cycle after
  the bank write edge of the slot's last unit. The read side and the
  decoder clock do not change.
- Slot credits count from the tone accepted at E0, so the deeper pipeline
  changes no credit rule.

``rtl/files_1250.f`` (the file list with ``+define+DEMAP_SPEED_1250``) is
what synthesis, the equivalence reference, the latency probe and the
four-state reset run read for the speed grade, and the design file
``design_1250.json`` gives the sign-off the same define and a 0.8 ns clock.
Every other path that 800 ps breaks is fixed within its stage, by synthesis
at 800 ps, placement, sizing and threshold voltage, never by another cycle.

Constraints. Each mode's file sets the crossing bound. The released
revisions' files keep 888.88 ps; the speed grade's functional and shift
files (``constraints/demap_func_1250.sdc``, ``demap_shift_1250.sdc``) use
800 ps, the longest ``set_max_delay`` that its limits allow.

Layout. A fresh layout of the speed grade's synthesis, by the same scripts
as the base revision, with ``flow/settings_1250.tcl`` read after the common
settings (``make speed-TARGET``). It gives the outline as revision B's
instead of sizing it from the netlist at 48%, which would give a larger
die past the 16,500 um2 goal and move every pin. Its start utilization in
that outline is stated, not held to 48%. The floorplan places every signal
pin from revision B's abstract view, so the LLR bus starts on the south
edge. The macros stand where revision B has them, and revision B's band
along the south edge stays, since it keeps the LLR registers and logic off
the rows furthest from the ground bumps.

Power grid. With M5 at 5.4 um, M7 at 10.8 um and the core straps 2 um from
each macro, as the block first had them, the speed grade's ground drop was
3.8% against 3%: a clock buffer on the top row of the pocket between the
west pair macro and the southwest channel macro sat 5 um along the rails
from the nearest M5 strap, and the MRC rows of lane 2 west of that macro
read 19 to 21 mV. The speed grade's M5 and M7 straps stand at half that
pitch (2.7 and 5.4 um), and the core straps 1 um from each macro, as the
block's M7 and clearance now do. M6 keeps its pitch, because its straps end at the west and east edges as
supply pin shapes, which must stay revision B's. M8 is at its largest width,
and the M9 straps are the supply pins.

Spare cells
-----------

The speed grade's base layers go to the chip's tapeout ahead of its metal,
so a change after that must be made in the metal and via layers alone. Its
layout therefore carries spare cells, placed with the base layers and
rewired by a later ECO. The 1.125 GHz revisions have none.

Mix. The changes that this block's control logic is likely to need are
small: a valid or an enable qualified by a decoded condition (the packet
decoder, the slot credits), a term added to a decode, a select between two
sources, a polarity turned, a control delayed by a cycle, and a signal
carried across a few micrometres. A group holds one cell for each of these,
all RVT and of the smallest sizes that the flow allows:

==============  ==========================================  =========
cell            serves                                      in a group
==============  ==========================================  =========
``NAND2x1``     a condition decoded low, a gated enable     1
``NOR2x1``      a term added to a low-active decode         1
``AND2x2``      a valid qualified by a condition            1
``OR2x2``       a term added to a decode                    1
``INVx1``       a polarity, the select of a mux             2
``BUFx2``       a load carried to another group             1
``AOI21x1``     and-or decode, low                          1
``OAI21x1``     or-and decode, low                          1
``XOR2x1``      a polarity chosen by a signal, a compare    1
``AO22x1``      a two-input mux, with an inverter           1
``SDFHx1``      a control delayed by a cycle, a state bit   1
``TIELOx1``     the inputs of each row                      2
==============  ==========================================  =========

The flop is the design's own scan flop (``SDFHx1``, RVT, which 2,876 of the
speed grade's 4,557 flops use), so that a register added by an ECO times as
its neighbours do.

Grid. A group takes two abutting rows, 2.86 um wide: the gates and a tie
cell in the lower row, the and-or cells, the flop and the second tie cell in
the upper. Groups stand on a grid of at most 20 um each way, 8 columns by 6
rows at 19.00 x 18.09 um over the core. Half a grid step's diagonal is
13.1 um, so a cell is about 13 um from a group centre at most, a route of a
few picoseconds on M2 and M3. A grid point inside a macro or the keep-out
stands for the cells nearest to it, so its group takes the free two-row
place nearest the nearest cell (by global placement). Where that place
already has a group within half a step, the point is left out (two points
over the bank columns). That gives 46 groups of 14 cells, 644 cells or 2.1%
of the instances at insertion, and the farthest cell of the final layout is
13.2 um from a group centre. A group is named for its column and row from
the southwest (``spare_c3r2_*``), and each instance for its cell
(``spare_c3r2_nand2``, ``spare_c3r2_flop``). The integration notes list the
map.

Placement. The groups are placed by a stage of their own after global
placement and scan stitching (``flow/spares.tcl``), as fixed instances, away
from the macros by 0.5 um and off the hard blockages (the keep-out), so
detailed placement legalizes the other cells around them. Revision B's band
along the south edge is soft and takes groups, since the LLR output buffers
there are out of a group's reach from above the band (17.4 um, when the
band was kept free).

Each row's gate inputs are tied to its tie cell, the outputs are left open,
and the tie nets and gates are ``dont_touch``, so that no repair, hold
buffering or tree building resizes, buffers or removes them. The flop is
not ``dont_touch``, since that stops the tree builder. Its fixed place, its
tied inputs and its open output give timing repair, hold repair and scan
nothing to change, and the spare check holds every spare to its place and
cell since insertion.

Output stubs. An ECO made in the metal above M1 may not add a VIA12, whose
pad is M1. The inputs have theirs from the tie nets' routes, but an open
output has none. So each spare output is put on a net of its own
(``spare_c3r2_nand2_out``) with a VIA12 at the middle of the pin's longest
upright bar and a 54 nm M2 stub on the nearest track clear of the cells'
own M2 shapes, held as fixed shapes. The detailed router keeps other wires
clear of a fixed shape but not of its line ends, so each stub end carries an
M2 blockage while the route runs (25 nm past the end, 29 nm to each side),
which the routing stage then removes. An ECO joins a used output's stub
from M2 up.

Flop clocking and reset. The spare flop's clock pin is connected to the
clock root of its area (the clock of most registers within a grid step:
``demap_clk`` for 38 groups, ``dec_clk`` for 8) before the tree is built,
so the tree builder hangs it on a leaf with no clock gate, as a sink like
any register. Its D, scan enable and scan input are on the tie-low net,
and QN is open. It has no reset, as no scan flop of the kit has, and holds
0 from its first clock edge. An ECO that uses it moves D (and, for a
register that must shift, SE and SI) onto its new nets and keeps the clock
pin, so the tree stays as built.

How the checks see the spares:

- Scan: they are placed after stitching and are in no chain. The scan
  check lists the spare flops outside the chains and fails on one inside a
  chain.
- Clock tree: the 46 spare flops are sinks of ungated leaves. Their clock
  load is in the skew, clock power and drop of the speed grade's sign-off.
- Timing (``sdc``, ``constrained``): a spare flop's D is a constant from a
  tie cell, and its open QN starts no path, so it adds no endpoint to time
  and no unconstrained one.
- Equivalence: the spare flops are registers that nothing reads. Both the
  sign-off's ``equiv`` and the placed netlist's proof against the RTL pass
  without being told of them.
- Four-state reset run, power and SLVT share: their outputs reach no
  control output; their clock pins toggle in the power run; all are RVT
  and count among the instances of the SLVT share.
- Structure: the outputs' stub nets have no load, and the sign-off's
  structure check passes without an entry for them.

Revision D
----------

The spatial detector of the chip's next tapeout fills a gap inside a packet
with idle beats (``tone_valid`` 1, ``tone_kind`` 3) instead of lowering
``tone_valid``. Revision D, a derivative of the spare-cell speed grade,
accepts an idle beat as before, with ``tone_ready`` unchanged, and then
ignores it in every state: it writes nothing, changes no packet, symbol,
group or channel state and no configuration, and abandons nothing, whatever
its ``tone_last`` and lanes hold. Everything else is the speed grade's
function: revision B's LLR sign, a latency of 13 demap cycles, the same
pins and budgets.

RTL. The valid's input register takes ``tone_valid & (tone_kind != 3)``.
``tone_valid_q`` has one reader, ``beat``, and every action of the packet
decoder (configuration load, channel write, data beat, malformed beat and
abandon, group, weight, symbol and credit updates) is qualified by
``beat``. ``tone_ready`` is formed from the reset request, the open
codeword's unit count and the slot count, none of which an ignored beat
changes. The change is a patch in ``eco/revd`` that make applies to a copy
of the speed grade's sources under ``build/revd``, with the model, a new
``idle`` case (idle beats in every packet state), the regenerated
``abandon`` case, the model tests and the front-end unit bench. Revision D
signs off with the copy through ``build/revd/design.json``.

Layout. A metal-only ECO on the spare-cell speed grade's routed database
(``eco/revd.tcl``). It finds the registers of ``tone_valid`` and of the two
kind bits by query (the one register that each input reaches), takes the
nearest group with a free NAND2 and AND2, moves their inputs off the tie
net onto the two kind bits and the valid, and puts the AND2's output net on
the valid register's D input. The register's output net, and with it the
next flop's scan input, stays as it was. No cell is added, removed, moved or
resized, fill included. Only the nets whose pins changed lose their wires
and are routed again, with every other net held as fixed shapes. Every pin
of those nets keeps the via that reached it in the start, whatever net it
was on (a VIA12 onto M1, or a VIA23 onto a pin's own M2 shape, as the scan
flop's data input has). In the router's session the pin is replaced by a
block pin at the via's centre on its upper layer, and the splice puts the
via back. So the route runs on M2 to M7 and M1 keeps every shape.

Sign-off. Revision D's configuration includes the speed grade's limits,
names the copy's design file and keeps the clock tree, outline, pins, pin
order and base layers (every cell in its place, fill too) with M1's wires,
from the speed grade's routed DEF. Its goals hold cells added, removed,
resized and moved at 0 and the rerouted nets at the six that the ECO needs.

Compact derivative
------------------

The chip's next top floorplan gives each stream's demapper a slot of
139.968 x 99.900 um (2,592 sites by 370 rows, 1.4:1, 13,982.8 um2) instead
of 152.01 x 108.54 um. The compact derivative is revision B's function in
that slot: revision B's RTL without a define, its bench, cases and model,
its clocks, modes and constraints, and its port budgets in ns (tone inputs
445 ps, ``tone_ready`` 356 ps, LLR outputs 520 ps, ``llr_ready`` 400 ps). It
has the 14 macros of the block, 8 scan chains, a latency of 12 demap cycles
against the bound of 13, and spare cells as the speed grade has them. The
slot is fixed. Its outline, die area, keep-out and pin edges are not
targets that can be listed as missed, and a layout that cannot close in it
is not released.

Utilization. The derivative's own synthesis with revision B's budgets
gives 3,899.5 um2 of cells. With the 3,999.4 um2 of macros and the 67.6 um2
of spare cells it starts at 56.97% in the slot. That departs from the 48%
that sizes the block, and it does so by the slot's design. The released
revisions keep their 48%.

Edges. The edges are revision B's, and every pin keeps revision B's order
along its edge. The tone bus runs down the west edge, and clocks, resets and
scan are on the north edge. The LLR bus is on M5 along the east half of the
south edge, 0.48 um apart, from 1 um west of the keep-out (``llr_first``)
westward to ``llr_data[95]``. Tracks beside the M5 supply straps are
skipped, so the power grid stage places these pins once the straps stand.
They span 70.33 to 123.94 um, east of the slot's middle at 69.98 um. The
15 x 15 um keep-out sits at the southeast corner, blocked on every layer.

Floorplan
~~~~~~~~~

The slot is 8.6 um lower and 12.0 um narrower than revision B's outline,
and neither of revision B's macro arrangements fits.

- Pair macros. Two 42 um channel macros in one column leave 15.9 um between
  them, under a pair macro's 21.6 um (revision B has 24.5 um there). The
  pair macros therefore leave the channel-macro columns and stand one above
  the other at x 54.97 um, lanes 0 and 1 (west macro) north and lanes 2 and 3
  south, both MY with their pins east toward the alignment crossbar. They
  stand 14.06 um apart, so the channel between them continues the gap
  between the north and south channel macros. The lanes' rows then reach the
  joint demappers below M5. The alignment crossbar and the joint demappers
  take a 14 um channel between the pair macros and the banks.
- Banks. A column of four banks is 112.2 um tall, over the slot's height.
  Revision B's four columns of two need 61.5 um of width and the 15 um strip
  over the keep-out, which would leave 63.5 um for the ingress rows, two
  channel-macro columns with a lane channel, the pair macros and the joint
  channel. Those need at least 75.5 um even at the 14 um channel width.
  Three columns of three, three and two (84.2 um tall) need 39.2 um and the
  strip. Columns A (banks 0 to 2, MY) and
  B (banks 3 to 5, R0) face each other across a 14 um channel that holds the
  write crossbar, the slot logic and the read address generators. Column C
  (banks 6 and 7, MY) backs onto B and faces the strip over the keep-out.
  The banks stand flush north, so the 15.7 um under them, over the LLR pins,
  take the read crossbar's end and the LLR output stage. Column C stands
  north as well, so that the strip opens into those rows beside the
  keep-out.
- Channel store. The two columns stand flush north and south, R0 with their
  pins west toward the lanes. The east column (x 46.49 um) backs onto the
  pair macros. Lanes 1 and 3 take a 14 um channel between the columns, and
  lanes 0 and 2 share the 24.1 um west of the west column (x 24.08 um) with
  the ingress rows at the west edge.
- North pins. The channel macros reach the north edge, so no pin stands
  over them. Chains 0 to 3 share the strip west of the west column, the
  clocks, resets and scan enable stand over the lane channel, chains 4 to 6
  stand between the east column and the banks, ``dec_clk`` over the bank
  channel and chain 7 over the strip.

Channel widths follow from the tracks that must cross them. Facing banks A
and B put 6 x 208 signal pins on the 84 um of the bank channel, 14.9 a
micrometre, as revision B's channels have (4 x 208 over 56 um). The read
data of those six banks (384 nets) leave the channel southward. At 14 um
the channel has 389 M3 and 291 M5 tracks, of which the M5 supply straps take
about 9%, so the read data need about 59% of the upright tracks, under the
75% that global routing allows. The lane and joint channels take the block's
14 um, the narrowest that keeps tapped rows.

The channel-store read is issued at E0, and the 218 ps access and the wire
to the lane register share that cycle. The read crossbar runs from the
banks through the field-select register to the output stage over the LLR
pins. On the routed layouts at SS (the flow's extraction), the worst paths
compare with revision B's as follows.

============================================  ==========  ==========
path (setup slack at SS)                      revision B  compact
============================================  ==========  ==========
channel macro to lane register                570.7 ps    589.8 ps
pair macro to alignment register              297.5 ps    313.5 ps
bank to field-select register                 540.1 ps    558.1 ps
LLR output register to ``llr_*``              189.1 ps    235.0 ps
``tone_*`` to input register                  249.9 ps    232.7 ps
``tone_ready`` register to the port           231.2 ps    297.0 ps
============================================  ==========  ==========

In both layouts the lane registers stand at the channel macros' pins, and
the wire from a macro output to its register takes under 1 ps. The LLR
output stage stands over its pins in the compact layout, while revision B's
output registers stayed at the east edge with its ECO.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The top's bump plan for the slot keeps each rail on its own 50 um grid,
VDD from (10, 10) um and VSS from (35, 35) um of the slot's southwest
corner, three columns of two bumps a rail. The block's rule (VDD from 25 um,
VSS from 50 um) would leave two VSS bumps in the slot.

Below M8 the grid is the speed grade's: M5 straps at 2.7 um and M7 straps
at 5.4 um, with the core straps 1 um from each macro. With the block's M8
and M9 mesh (2 um straps, 10.8 um pitch) the VDD drop reached 3.09%
(21.7 mV) at bank 6 in the northeast, 26 um from the nearest VDD bump, and
rose steadily along the way: the mesh carried each bump's current that far.
M8 and M9 carry nothing but supply, so their straps stand at 6.25 um pitch,
1.125 um apart, where wide metal needs 1.0 um. That is an eighth of the bump
pitch, so every bump of both rails lands on two or three straps of its net,
and the VDD straps stand on the VDD bumps' centres.

Checks
~~~~~~

Equivalence to revision B's frozen RTL stands in the sign-off's ``equiv``
(against the derivative's own synthesis) and ``rtl`` checks. The 45 spare
flops are registers that nothing reads. They are left out of both
comparisons, which compare the 4,367 registers of the RTL and pass without
being told of the spares. The own checks are revision B's and the speed
grade's: scan shift through every chain, the four-state reset run, the SLVT
share, skew, latency, the start utilization in the slot, the layout check
(``make check-layout-compact``: the slot's outline, the keep-out empty, every
pin on revision B's edge and layer in revision B's order, the 14 macros in
the orientations above), the spare check, the view check and the manifests.

Routing
~~~~~~~

The spare stubs keep their end blockages through the detailed route, as in
the speed grade, and the route stage takes the router's closing step once
they are gone. That step opens the rings of wire at clock-gate pins that
the speed grade's route kept (see its clock-loop record), and the route
stage stops on any loop on a clock net.

Compact derivative at lower power
---------------------------------

The compact derivative at lower power has the compact derivative's
function, slot, outline, keep-out, pins and pin order, macro places and
orientations, bump plan, grid and spare cells, at lower power under the same
workload. Its RTL is the compact derivative's under the define
``DEMAP_MACRO_CLOCK_GATE``, with its own file list (``rtl/files_lp.f``) and
design file (``design_lp.json``), which synthesis, the equivalence
reference, the bench, the latency probe, the four-state reset run and the
sign-off read. Without the define the RTL elaborates as before. Latency
stays 12 demap cycles, and ports, throughput and the LLR stream are the
compact derivative's for every input.

Power. The macros' Liberty charges 2.69 pJ on every rising edge of a macro
clock pin, enabled or not, and the compact derivative clocks all 22 macro
clock pins from the root clocks: 4 channel-store, 2 pair-buffer and 8 bank
write clocks on ``demap_clk``, 8 bank read clocks on ``dec_clk``. Yet the
banks are written only in the second half of each symbol, and the read side
issues a beat in about half the decoder cycles. The power goal (at most
85.0 mW) holds under sustained traffic: the workload's data symbols, from
the first data beat accepted to the last LLR unit written into the banks.
Reset, the configuration and channel beats, the drain and the quiet cycles,
about a fifth of the run, are outside that window, since the gates save far
more there than under traffic.

Macro clock gates. Each macro clock pin is behind a clock gate of its own,
``demap_macro_clock_gate``, in the macro's wrapper: open in a cycle with an
access to that port (the channel and pair macros on ``ce``, each bank's
write port on ``wen`` and read port on ``ren``) and in scan shift
(``scan_en`` as test enable). The gate is the kit's ICGx8DC, since the
block's ICGx1 into a 25 fF macro clock pin would give about 200 ps of
transition. A gated macro holds its outputs on an idle edge, where the
ungated model gives an unknown; no logic reads a macro's output after an
idle edge. A checker bound into every memory wrapper (in the variant's file
list) asserts at each port's own clock that the macro's clock pin rises
exactly when that port's enable pin is high, so that a gate that drops an
access and a gate held open both fail every bench run. In scan shift every
gate is open, and the macros see whatever enables the shifting registers
give.

Clock tree. The tree stage sets each gate's clock pin aside in place of the
macro's, builds the tree, hangs the gate's clock pin on the net one level
above the nearest register leaf, where the buffer of an ungated macro would
hang, and moves the gate to the macro's clock pin; the macro stays on the
gate's output. The variant's settings ask for this (``macro_clock_gates``),
and the stage stops on a gated macro pin without them. Left to the tree
builder, the gated macros would be balanced with the registers, and their
50 ps of hold at every input would come back.

Compact derivative with the wide channel store
----------------------------------------------

The compact derivative with the wide channel store has the compact
derivative at lower power's function, slot, outline, keep-out, pins and pin
order, bump plan, grid, banks, pair macros, gated macro clocks and spare
cells, with its channel store on two of the kit's 256x64 single-port macros
(``fakeram_256x64``) in place of four 256x32. Its RTL is the compact
derivative at lower power's under the define ``DEMAP_CHAN_STORE_WIDE``
beside ``DEMAP_MACRO_CLOCK_GATE``, with its own file list
(``rtl/files_wide.f``) and design file (``design_wide.json``), which
synthesis, the equivalence reference, the bench, the latency probe, the
four-state reset run, the power windows and the sign-off read. Without the
new define the RTL elaborates as before. Latency stays 12 demap cycles, and
ports, throughput and the LLR stream are the compact derivative's for every
input.

Mapping. All four channel macros are read at the same address in every
cycle of the data state, and a channel packet writes all four lanes of a
group at the same address (Units, Packets). Tone ``k`` therefore sits in
macro ``(k mod 4) div 2`` at address ``k div 4``, in bits
``32 (k mod 2) + 31`` to ``32 (k mod 2)`` of the word, each half the word
``{w, hQ, hI}`` as before: lanes 0 and 1 in macro 0 (``u_sram0``), lanes 2
and 3 in macro 1 (``u_sram1``). One clock gate stands before each macro, open
on ``ce``, so the variant has 20 gated macro clock pins in 12 macros, each
with the two-way checker.

The macro. ``fakeram_256x64`` holds 256 words of 64 bits (16 kbit, twice a
256x32's 8 kbit) in 16.72 x 42.0 um (702.24 um2, two 256x32 footprints),
every signal pin on its west edge on M4 at 0.288 um pitch: read data over
the south 18.2 um, then write data, address and controls, and the clock at
the north end. Its views give the same 218 ps access, 50 ps hold, 2.69 pJ a
clock edge and 0.129 mW of leakage as the 256x32. Its simulation model is
the project's own, written from those views (``macros/fakeram_256x64.v``),
outside the bench's folder: a read on the clock edge with ``ce_in`` returns
the word held before the edge, a write with ``we_in`` replaces it, and
unknown controls spoil the read data and the words that could have been
written, as in the 256x32's model. The scripts that take the macro models
(latency probe, four-state reset run, scan-shift run and the four-state
bench) take them as an option, the bench's folder by default.

Assumed power for the static drop. The macros' fixed figure is 1.6 mW for
an 8 kbit macro (a 256x32 or a 128x64) and 1.2 mW for a bank. A 256x64
holds 16 kbit, so it is assumed at 3.2 mW, and the macros' fixed total
stays 19.2 mW (2 x 3.2 + 2 x 1.6 + 8 x 1.2).

Constraints. The block's common constraints give the doubled derate of
typical-only views to the three released macro masters by name, a list that
in this variant would miss ``fakeram_256x64`` and name a master that is not
loaded. The variant has functional and shift constraints of its own
(revision B's functional budgets, the base shift constraints) on common
constraints of its own that name its three masters, and are otherwise the
block's line for line (``make constraints-wide-check``).

Floorplan. The binding numbers: the north pins stand on M5 at x 2.5 to 21.6
(chains 0 to 3), 37.9 to 42.5 (resets, clocks, ``scan_en``), 59.5 to 81.0
(chains 4 to 6), 101.1 (``dec_clk``) and 132.0 to 133.0 um (chain 7), each
0.084 um deep. A macro stands under a pin when its footprint, widened by
1 um on every side, overlaps the pin's shape, so a 16.72 um macro flush
north needs 18.72 um between two pins: only east of 81.0 um, where the banks
stand. East of the pair macros' west edge the floorplan needs 84.9 um (pair
macros, joint channel, three bank columns with their channel, the 15 um
strip), so the pair macros stay at x 54.972 um. The channel store therefore
stands in one column at the compact derivative's channel-store place,
backing onto the pair macros, pins west toward the lanes: the south macro
(lanes 2 and 3) flush south and the north macro (lanes 0 and 1) with its top
1.084 um under the north edge, which leaves 14.78 um between the two for the
lanes' rows to the joint channel. The four lanes stand west of the column,
each at its half of its macro's read pins (the south 18.2 um of the macro),
and the ingress rows at the west edge. The second floorplan judged, the
column at the west edge with its pins east and the lanes between it and the
pair macros, left 9 ps less setup slack and a third more hold buffers at
global route (run record). The macros' places:

=================================  =========  =========  ===========
macro                              x (um)     y (um)     orientation
=================================  =========  =========  ===========
``u_chan_store.u_sram0``           38.124     56.784     N
``u_chan_store.u_sram1``           38.124     0          N
``u_pair_buf.u_sram_west``         54.972     56.976     FN
``u_pair_buf.u_sram_east``         54.972     21.312     FN
banks 0, 1, 2                      85.698     71.856,    FN
                                              43.776,
                                              15.696
banks 3, 4, 5                      108.108    71.856,    N
                                              43.776,
                                              15.696
banks 6, 7                         116.586    71.856,    FN
                                              43.776
=================================  =========  =========  ===========

``flow/compact_wide_macros.txt`` gives the same table to the layout check.
The power grid straps the new macro as it does the others, M5 straps over
its M4 supply pins in either orientation.

Routing. The global route's repair also repairs the scan-enable tree, with
the case analysis on ``scan_en`` lifted as at placement, and keeps 10% of
each slew limit in hand: the tree built at placement had lost its margin
once the clock tree and hold buffers moved its loads.

Power. The goal (at most 78.0 mW) is judged under sustained traffic by the
compact derivative at lower power's rule, over the same window, since the
workload's edges do not move (``make compact-wide-power-window``): 75.34 mW
in the recorded sign-off run, against 81.89 mW for the compact derivative at
lower power, 64.75 mW over the whole run. The views charge a 256x64's clock
edge the same 2.69 pJ as a 256x32's, while a real 256x64 draws more a cycle
than a 256x32 and less than two. Both channel macros are clocked in every
cycle of the window, so each pJ more a cycle adds 2.25 mW: the goal holds up
to 3.87 pJ a cycle (1.44 times a 256x32's), and at twice a 256x32's the
variant draws 81.39 mW. The static drop is judged at the windowed power
(1.22% on VDD, 1.08% on VSS); its bound under burst comes from the variant's
own layout over the bank writes of the second half of the middle data
symbol: 1.72% and 1.53% at 94.30 mW (run record).

Clock tree. The gates hang where the compact derivative at lower power
hangs them, one level above the nearest register leaf. One level higher
was tried (review finding R7.1): it clocked the macros up to 94 ps ahead of
their registers and doubled the hold buffers (run record).

RTL freeze
----------

The RTL is frozen at commit 37f6863. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. The frozen netlist's outline at 48% starting utilization and 1.4:1
is 152.01 x 108.54 um (16,499 um2).

