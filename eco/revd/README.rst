Revision D patch
================

Revision D is the 1.25 GHz speed grade with one change on the tone bus. The
spatial detector fills a gap inside a packet with idle beats (``tone_valid``
1, ``tone_kind`` 3) where it used to lower ``tone_valid``. Revision B takes
kind 3 as malformed and abandons the packet in progress. Revision D accepts
an idle beat as before, with ``tone_ready`` unchanged, and then ignores it in
every state, whatever its ``tone_last`` and lanes hold. It writes nothing and
changes no packet, symbol, group, channel or configuration state. Everything
else is the speed grade's function, with revision B's LLR sign and the
latency of 13 demap cycles.

The RTL and test changes are a patch, ``idle_beats.patch``, that make
applies to a copy of the sources in ``build/revd``. The frozen RTL, bench,
model and tests stay as they are. The layout ECO is proved equivalent to
the patched RTL register by register.

RTL change
----------

In ``demap_ingress`` the input register ``tone_valid_q`` takes
``tone_valid & (tone_kind != KIND_IDLE)``, with ``KIND_IDLE`` 3. Nothing else
in the RTL changes, and ``beat = tone_valid_q & ready_q`` stays.

This is enough because ``beat`` is the only reader of ``tone_valid_q``, and
every action of the decoder is qualified by ``beat``. A configuration load,
a channel write, a data beat and a malformed beat, with the abandon, group,
weight-phase, symbol and slot-credit updates behind them, all need it.
``tone_ready`` is formed from ``rst_request``, the open codeword's unit count
and the slot count. It reads neither ``tone_valid_q`` nor ``beat``, and the
two counts move only on the kept units of data beats and on abandons. An
idle beat is therefore accepted exactly where any other beat would be, and
it moves neither count. The kind, last and data registers still load the
idle beat's fields, as they load the bus in a gap. They act only together
with ``beat`` (``lane_tone`` only with ``lane_valid``, and the channel word
only with ``chan_write``). An idle beat thus leaves the block in the same
state as a cycle with ``tone_valid`` low.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/demap_ingress.v``
     - ``KIND_IDLE`` and the gate on the D input of ``tone_valid_q``
   * - ``model/demap_model.py``
     - ``KIND_RESERVED`` becomes ``KIND_IDLE``, and ``Demapper.beat``
       returns on an idle beat before any decode
   * - ``tb/demap_tb.sv``
     - the case paths point into ``build/revd/tests/cases``
   * - ``tb/README.rst``
     - the ``abandon`` row and a row for the ``idle`` run
   * - ``tests/cases/generate.py``
     - the new case ``idle``, and the comments of the three kind-3 beats in
       ``malformed`` and ``abandon``
   * - ``tests/cases/abandon.*.hex``, ``tests/cases/idle.*.hex``
     - generated from the patched model
   * - ``tests/model/test_model.py``
     - a new class ``IdleBeats``, and the two malformed-input tests without
       kind 3
   * - ``tests/unit/front/tb_demap_front.sv``
     - the reference decoder ignores kind 3, and malformed case 0 becomes
       idle beats inside a symbol followed by a channel beat in the data

Of the committed cases only ``abandon`` holds a kind-3 beat that revision B
takes as malformed with a partial codeword open. Its packet now runs to its
end, which gives two more codewords, so its expected LLRs and the
slot counts in its stimulus change. The two kind-3 beats of ``malformed``
come where every codeword is whole and the next configuration abandons
the packet anyway, so both of its files stay as they are. The other cases
hold no kind-3 beat.

The ``idle`` case
-----------------

The case holds 2,234 idle beats in 6,326 beats and 18 codewords. Idle beats
carry random lanes, and most a random ``tone_last``. The beats come in this
order:

- idle beats outside a packet, one of them with a well-formed configuration
  in its lanes and ``tone_last`` 1, followed by a channel packet and a symbol
  that must be dropped, since no packet is open;
- a CB1 QPSK packet of three codewords with idle beats behind the
  configuration, between a gain beat and its weights, in a run of four
  inside the channel packet, in the trailer's place, behind the trailer,
  in both halves of a symbol, either side of a symbol's last beat, in a run
  of three, and after the packet's last symbol;
- a CB2 spread QPSK packet with padding, and idle beats at random;
- an idle beat ahead of a configuration that abandons a packet inside a
  codeword;
- a malformed channel beat in the data with an idle beat right behind it,
  so the packet is still abandoned and nothing revives it;
- a CB2 QPSK packet of eight codewords whose data beats come mostly between
  idle beats while the decoder stalls, so that idle beats wait on a low
  ``tone_ready``.

The header asks for random idle cycles before one beat in eight, random
``llr_ready`` stalls with a long one after nine codewords, and for
``tone_ready`` to fall.

How make applies it
-------------------

``eco/revd_source.mk`` holds the rules, and they use revision C's scripts.
``make revd-source`` runs ``eco/revc/source.sh`` with the speed grade's file
list (``rtl/files_1250.f``), its design description (``design_1250.json``)
and ``+test=idle`` as an extra run. The script copies the six folders,
applies the patch with no fuzz, rewrites the speed grade's file list with
paths into the copy (its ``+define+DEMAP_SPEED_1250`` line stays), and
writes ``design.json`` with ``eco/revc/design_json.py``. That script requires
the file list to name exactly the design's files and defines. A failed
patch leaves no copy behind, and a content stamp in
``build/revd_tests/source`` rebuilds the copy whenever an input or the copy
has changed.

The copy's ``design.json`` is ``design_1250.json`` with the sources, bench
files, bench data and model in the copy. It keeps the define, the 0.8 ns
demap clock and the speed grade's constraints, and it gains the run
``+test=idle`` (11 runs). The copy's ``rtl/files.f`` keeps its paths into
the frozen RTL, so only ``rtl/files_1250.f`` names the patched copy.
``eco/revc/bench.py`` passes the design's defines to Verilator, or a file
list's ``+define+`` lines when a list is given.

Targets
-------

==========================  ==================================================
target                      checks
==========================  ==================================================
``revd-source``             the patch applies and the copy is current
``revd-model-tests``        the copy's model tests on the copy's model
``revd-cases-check``        the copy's cases equal a regeneration by the
                            copy's generator byte for byte, offer the same
                            beats as the committed cases, and hold the LLRs
                            that the committed model gives for their
                            stimulus with every idle beat taken out
                            (``compare_idle.py``)
``revd-unit-verilator``     the copy's front-end unit bench in Verilator
``revd-bench``              the copy's bench on the copy's RTL, every run of
                            the copy's ``design.json``
``revd-bench-unpatched``    the committed bench and cases on the patched RTL
                            must fail the ``abandon`` run, and the copy's
                            ``idle`` case on the speed grade's unpatched RTL
                            must fail, each with the bench's own failure line
                            after a differing ``llr_data``
``revd-source-bad``         each check above on an input broken on purpose
==========================  ==================================================

The committed bench and cases pass on the patched RTL in every run but
``abandon``, because those cases are byte for byte the copy's. On the
unpatched RTL the idle case loses the packets that its idle beats abandon,
so the bench sees a wrong codeword and then ends on its watchdog. That
direction accepts any ``BENCH FAIL`` line after an ``llr_data`` mismatch.

The front-end unit bench builds ``demap_ingress`` without the speed grade's
define, which moves only the unit tags by one stage and does not touch the
input register.

``revd-source-bad`` shows each check failing: a context line of the input
register changed, the 1.125 GHz file list given for the speed grade's
design, the model with its idle return taken out, revision B's
``abandon.exp.hex`` left in the copy, the cases regenerated from that model,
the input register without the gate, the committed bench's ``abandon`` run
on the unpatched RTL (which passes), and the copy's front-end unit bench on
the unpatched RTL.

Making the patch again
----------------------

The patch is made as revision C's is: a unified diff of a clean copy of the
six folders against an edited one, whose cases are written by its own
``tests/cases/generate.py``, with the timestamps taken off the ``---`` and
``+++`` lines, below a short note of what the patch does. A change to the
frozen model, cases or ingress makes a hunk fail to apply, and the patch is
then made again in this way.
