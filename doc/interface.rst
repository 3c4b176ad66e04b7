vattern-demap interface
=======================

The block has two buses, each a plain valid/ready handshake: a beat moves on
a rising edge of its clock where valid and ready are both high, and the
sender holds the beat's fields stable while valid is high and ready low. The
tone sender may withdraw a beat that has not been taken. ``llr_valid`` falls
without a transfer only in a reset. The tone bus is on ``demap_clk`` and the
LLR bus on ``dec_clk``. Every port is registered except ``llr_ready``, which
acts in the cycle it is seen.

Ports
-----

=================  ===  =====  =====  ==========  ==============================================
port               dir  width  edge   clock       meaning
=================  ===  =====  =====  ==========  ==============================================
``tone_valid``     in   1      west   demap_clk   a beat is offered
``tone_ready``     out  1      west   demap_clk   the block accepts a beat this cycle; registered
``tone_kind``      in   2      west   demap_clk   0 data, 1 channel, 2 configuration, 3 reserved
                                                  (idle in revision D)
``tone_last``      in   1      west   demap_clk   last beat of a symbol or packet
``tone_data``      in   80     west   demap_clk   lane ``l`` in bits ``20l + 19 : 20l``: I in
                                                  the low 10 bits, Q in the high 10
``llr_valid``      out  1      east   dec_clk     a beat of LLRs is shown
``llr_ready``      in   1      east   dec_clk     the decoder takes the beat this cycle
``llr_first``      out  1      east   dec_clk     first beat of a codeword
``llr_last``       out  1      east   dec_clk     last (42nd) beat of a codeword
``llr_data``       out  96     east   dec_clk     16 LLRs, LLR ``j`` in bits ``6j + 5 : 6j``,
                                                  6-bit two's complement, -31 to 31, sign
                                                  by revision (see LLR bus)
``demap_clk``      in   1      north              1.125 GHz; 1.25 GHz in the speed grade
``dec_clk``        in   1      north              1.0 GHz, asynchronous to ``demap_clk``
``demap_rst_n``    in   1      north  async       low resets the block (see Resets)
``dec_rst_n``      in   1      north  async       low resets the block (see Resets)
``scan_en``        in   1      north              scan shift enable, 0 in function
``scan_in``        in   8      north              chains 0 to 6 on demap_clk, 7 on dec_clk;
                                                  ignored while ``scan_en`` is 0
``scan_out``       out  8      north              chain outputs, 0 in the RTL
=================  ===  =====  =====  ==========  ==============================================

Tone bus
--------

Configuration beat (``tone_kind`` 2, ``tone_last`` 1):

==========  ================  ==================================================
bits        field             values
==========  ================  ==================================================
0           ``width``         0 CB1 (336 data tones), 1 CB2 (734)
1           ``modulation``    0 spread QPSK, 1 QPSK with static tone pairing
9:2         ``llr_scale``     unsigned LLR scale, 0 to 255
15:10       ``codewords``     codewords in the packet, 1 to 63 (0 is malformed)
79:16       reserved          ignored
==========  ================  ==================================================

Channel packet (``tone_kind`` 1), ``2G + 1`` beats with ``G`` 84 (CB1) or
184 (CB2):

===========  ==================================================  ===========
beat         lane ``l`` holds                                     tone_last
===========  ==================================================  ===========
``2g``       gain of tone ``4g + l``: ``hI`` 9:0, ``hQ`` 19:10    0
``2g + 1``   weight ``w`` of tone ``4g + l`` in 11:0 (unsigned,   0
             2048 = 1.0), 19:12 ignored
``2G``       trailer, data ignored                                1
===========  ==================================================  ===========

Data (``tone_kind`` 0): ``G`` beats a symbol, tone ``4b + l`` of the symbol
in lane ``l`` of beat ``b``, ``tone_last`` on beat ``G - 1`` only. At CB2
lanes 2 and 3 of beat 183 are ignored. A packet has ``ceil(336 C / U)``
symbols, with ``U`` the units a symbol (QPSK 336 at CB1 and 734 at CB2,
SQPSK 168 and 367).

Configuration registers
-----------------------

The block has no register port. Its software-visible registers are the
configuration fields, written by a configuration beat and read by the data
path only. They apply to beats accepted after the configuration beat.

=================  =====  =========  ===============================================
register           bits   reset      meaning
=================  =====  =========  ===============================================
``configured``     1      0          a packet is open; data is dropped while 0
``width``          1      0          bonded width of the open packet
``modulation``     1      0          modulation of the open packet
``llr_scale``      8      0          LLR scale of the open packet
``codewords``      6      0          codewords of the open packet
=================  =====  =========  ===============================================

``configured`` is cleared by either reset, by a malformed beat and after a
packet's last symbol. It is set by a well-formed configuration beat.

LLR bus
-------

A codeword is 42 beats, ``llr_first`` on the first and ``llr_last`` on the
last. Beat ``b`` carries codeword positions ``8b`` to ``8b + 7``. With
``llr_ready`` high throughout, the 42 beats come on consecutive cycles.
After ``llr_ready`` has been low, up to three empty cycles can appear inside
a codeword, within the first six cycles after it rises again, and no more
than three cycles with ``llr_ready`` high pass in a row without a beat,
counted across the low cycles between them. A codeword that is whole when
the one before it ends follows it under the same rules, on the next cycle
while ``llr_ready`` stays high. ``llr_ready`` may fall at any cycle, and the
beat shown is then held. ``llr_valid`` does not wait for ``llr_ready``. A
codeword's first beat is shown within 12 demap cycles and 8 decoder cycles
of the edge that accepted its last tone (13 and 8 in the speed grade),
unless the codeword before it is still on the bus.

The sign of an LLR depends on the revision, because the decoder of
revision C reads the opposite convention. With ``v`` the scaled and
saturated LLR ``sat((L * scale + 2^14) >>> 15)`` of the specification's
Scaling and saturation section:

============  ===================  ======================
revision      LLR on ``llr_data``  a positive LLR favours
============  ===================  ======================
base, B       ``v``                a one
C             ``-v``               a zero
============  ===================  ======================

Revision C's LLR is thus the two's-complement negation of revision B's for
the same input, within -31 to 31 as before. Nothing else in the bus's
behaviour depends on the revision.

Requests that meet
------------------

=====================================  ================================================================
case                                   outcome
=====================================  ================================================================
channel write against data read        Cannot meet. A channel write is made the cycle after its weight
(one channel macro)                    beat is accepted, and the channel trailer beat keeps the last
                                       write out of the cycle of the first data read. A data beat in
                                       the trailer's place is malformed and dropped.
pair-buffer first-half writes          Cannot meet. The last two first-half groups go to bypass
against second-half reads              registers, and a read of those addresses takes the registers.
                                       Every read returns the tone of the same symbol.
bank write against read of a slot      Cannot meet. A slot is read only after its 336th unit is written
                                       and the write pointer has crossed the synchronizer, and is
                                       written again only after the read pointer has passed it.
full codeword slots                    ``tone_ready`` falls before any unit would lack a slot. No
                                       accepted unit is dropped or overwrites an unread one.
empty codeword slots                   ``llr_valid`` stays low. A codeword is shown only when whole.
configuration directly behind data     Accepted at full rate. Beats before it keep their own width,
                                       modulation, scale and padding; beats after it take the new ones.
configuration inside a packet          Starts a new packet; the old one is abandoned and its partial
                                       codeword dropped.
``llr_ready`` low while a beat shows   The beat is held; nothing is lost or repeated.
transfer in the first cycle after      A configuration beat offered in the first cycle that
reset (tone bus)                       ``tone_ready`` is high is accepted; a data beat there is dropped,
                                       since no packet is configured.
transfer in the first cycle after      ``llr_valid`` is low until a codeword written after the reset is
reset (LLR bus)                        whole; ``llr_ready`` may be high from the first cycle.
kind-3 beat (revision D)               Accepted as any beat is, with ``tone_ready`` as for any other
                                       beat, and then ignored whatever its ``tone_last`` and lanes
                                       hold: the packet, symbol, group, channel store and configuration
                                       stay as they were, and nothing is abandoned. In every other
                                       revision it is malformed.
=====================================  ================================================================

Resets
------

``demap_rst_n`` and ``dec_rst_n`` are asynchronous inputs, each synchronized
into both domains. Either one low empties the whole block: ``tone_ready``
and ``llr_valid`` are low while a domain sees it, all data in flight and in
the banks is dropped, and the configuration is cleared. The minimum pulse is
five cycles of the slower clock with both clocks running (5 ns at the rated
clocks). The block does not reset while a clock is stopped. A codeword cut
by a reset ends without ``llr_last``. After the
reset the block waits for a configuration beat.

=================  ===========================================================
event              outcome
=================  ===========================================================
reset asserted     within three cycles of each clock: ``tone_ready`` and
                   ``llr_valid`` low
reset released     ``tone_ready`` high again within four demap cycles, with
                   the slots empty; ``llr_valid`` low until new codewords
=================  ===========================================================
