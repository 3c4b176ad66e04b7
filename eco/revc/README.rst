Revision C patch
================

Revision C's RTL and test changes are a patch, ``negate_llr.patch``, that
make applies to a copy of the sources in ``build/revc``, so the frozen RTL,
bench, model and tests stay as they are. In the RTL the function
``negated`` negates each of the 16 LLRs at the D input of the output
register in ``demap_deint_output``, after the rounding and saturation. The
skid entries and the read data keep revision B's values, and the register
keeps its name. The layout ECO is described in the README one folder up.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/demap_deint_output.v``
     - the function ``negated`` on the output register's D input
   * - ``model/demap_model.py``
     - ``decoder_llr``, the scaled LLR negated, forms every unit
   * - ``tb/demap_tb.sv``
     - the case paths point into ``build/revc/tests/cases``, and the sign
       check takes a negative LLR for a one
   * - ``tests/cases/generate.py``
     - the generator's own sign check takes a negative LLR for a one
   * - ``tests/cases/*.exp.hex``
     - generated from the patched model
   * - ``tests/model/test_model.py``
     - expected words and bit sense follow the sign, and a new class
       ``DecoderSign`` checks the negation
   * - ``tests/unit/deint/tb_demap_deint.sv``
     - the expected beat is negated LLR by LLR

The bench compares ``llr_data`` with the expected beats, and in the
``pairing`` case holds each LLR's sign to the bit sent; its case paths and
that sign check are all of it that depends on the sign. The bench runs from the
project's root, so the copy's folder is fixed at ``build/revc``. The
deinterleaver unit bench writes random 12-bit units, among them -32, which
the negation wraps to itself.

The ``.exp.hex`` hunks are generated files. They are written by the copy's
``tests/cases/generate.py`` with the patched model, and ``make
revc-cases-check`` holds them to a fresh regeneration. The stimulus and bits
files do not depend on the sign and are not in the patch.

``DecoderSign`` checks ``decoder_llr`` against ``scale_llr`` on 20,000
random LLRs and scales, which must reach every value from -31 to 31. It
then runs a CB1 QPSK and a CB2 SQPSK packet through the patched model and
through the same model with ``decoder_llr`` replaced by revision B's
``scale_llr``. Every LLR must be the negation of revision B's, with bit 0
equal, and revision B's values must include -31, -1, 0, 1 and 31.

How make applies it
-------------------

``eco/revc_source.mk`` holds the rules. ``make revc-source`` runs
``source.sh``, which copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``,
``tests/model/`` and ``tests/unit/`` into a scratch folder, applies the
patch with ``patch -p1 --forward --batch --fuzz=0``, writes
``rtl/files.f`` with paths from the project's root and writes
``design.json`` with ``design_json.py``. Only then is the folder moved to
``build/revc``. The old copy is removed first, so a patch that fails leaves
no copy behind. The patch is applied with no fuzz, so a hunk whose context has changed
fails instead of landing in a changed file. A hunk may still move by an
offset, which the target prints.

The copy's ``design.json`` is the project's with the sources, bench files,
bench data and model pointing into the copy. The plusargs are unchanged and
the specification stays ``doc/plan.rst``.

A content stamp in ``build/revc_tests/source`` records the sums of the
inputs (the six folders, ``design.json``, the patch and the two scripts)
and of the copy's own files. The copy is rebuilt whenever either sum
differs, whatever the file dates say, so a change in ``rtl/`` or a hand
edit inside ``build/revc`` is always seen. Every other target runs
``revc-source`` first.

Targets
-------

=========================  ===================================================
target                     checks
=========================  ===================================================
``revc-source``            the patch applies and the copy is current
``revc-model-tests``       the copy's model tests, which import the copy's
                           model
``revc-cases-check``       the copy's cases equal a regeneration by the copy's
                           generator byte for byte, and every LLR of them is
                           the negation of the committed cases' with the
                           stimulus and bits files unchanged
                           (``compare_sign.py``)
``revc-unit-verilator``    the copy's deinterleaver unit bench in Verilator
``revc-bench``             the copy's bench on the copy's RTL in Verilator,
                           every run of the copy's ``design.json``
``revc-bench-unpatched``   the committed bench on the copy's RTL must fail
                           every run with its own verdict line and a
                           differing ``llr_data``
``revc-source-bad``        each check above on an input broken on purpose
=========================  ===================================================

``bench.py`` builds the bench once and runs it from the project's root for
each plusargs entry, with ``+period_ns`` of the first clock added. A run
passes only when its last line is ``BENCH PASS``, with no ``BENCH FAIL`` or
simulator error and a zero exit status. The sign-off runs the copy's bench
on its own, from ``build/revc/design.json``.

``revc-source-bad`` shows each check failing: a context line of the output
register changed, the model with the negation taken out, revision B's
``workload.exp.hex`` left in the copy, the cases regenerated from that
model, the sign bit of every LLR left as it was in the RTL, the committed
bench on the unpatched RTL, and the copy's deinterleaver bench on the
unpatched RTL.

Making the patch again
----------------------

The patch is a unified diff of two trees holding the six folders. One is a
clean copy of the committed files and the other is edited, with its cases
written by its own ``tests/cases/generate.py``. ``diff -ruN`` of the two,
with the timestamps taken off the ``---`` and ``+++`` lines, gives the
hunks, below a short note of what the patch does. A change to revision B's
model or cases makes the ``.exp.hex`` hunks fail to apply, so the patch is
then made again in this way.
