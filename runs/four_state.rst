Four-state bench
================

``make bench-four-state`` runs each configuration's top-level bench in the
four-state simulator; ``make bench-four-state-bad`` shows it failing on
four bad inputs. Both are CI steps. Runs of commit ea07a26 in the working
build; the CI run of a clean clone is in the README.

Rule
----

Until this change the target ran the base revision's RTL alone and passed a
run when its last line was ``BENCH PASS``. In the four-state simulator
``$error`` and a failed assertion do not end a run: the report is printed,
the run goes on and the simulator exits with status 1 at its end. So a run
whose checker fired, or whose bench printed an error and went on, could
pass. The target now passes a run only when all of these hold:

- it ends within the design file's bench time (40 s), else it is stopped;
- the simulator's exit status is 0;
- the log, read back from disk, is text and not empty;
- its last non-empty line is ``BENCH PASS``;
- no line holds ``error``, ``fatal``, ``fail`` or ``assert`` in any case,
  which covers the bench's ``ERROR`` and ``BENCH FAIL`` lines, the macro
  models' and the gates' checker's reports and the simulator's own report
  forms (listed in the tool notes).

Every reason a run fails is printed, with the first three error lines, the
last one and the log's last line.

Configurations
--------------

Each from its own design file (files, defines, bench, plus arguments, clock
period, bench time), with its own macro models and the kit's clock-gate cell
model:

==============  =====================================  =============================  ====  =========
name            design file                            macro models                   runs  result
==============  =====================================  =============================  ====  =========
base            ``design.json`` (also revision B's     ``tb/macros/``                 10    10 pass
                and the compact derivative's)
1250            ``design_1250.json``                   ``tb/macros/``                 10    10 pass
compact_lp      ``design_lp.json`` (checker bound,     ``tb/macros/``                 10    10 pass
                ``+macro_clock_check``)
compact_wide    ``design_wide.json`` (checker bound,   ``tb/macros/`` 128x64 and      10    10 pass
                ``+macro_clock_check``)                64x64, ``macros/`` 256x64
revc            ``build/revc/design.json`` (patched    the copy's ``tb/macros/``      10    10 pass
                copy)
1250d           ``build/revd/design.json`` (patched    the copy's ``tb/macros/``      11    11 pass
                copy, with ``+test=idle``)
==============  =====================================  =============================  ====  =========

61 of 61 runs passed, 1.5 to 1.9 s of wall time a configuration and 11 s for
the target with both patched copies brought up to date. Revision B and the
compact derivative share the base revision's design file, RTL and bench, so
the base runs are theirs too; no configuration is left out.

Bad inputs
----------

Each must fail, and for its own reason, which the target checks against the
runner's report (``must_fail``):

.. list-table::
   :header-rows: 1

   * - bad input
     - what the runner read
     - old rule (last line)
   * - the lower-power variant with every bank's read clock gate held open (the
       ``macro_gate_held_open`` planted fault) and its checker bound, run
       ``+test=cb1`` without ``+macro_clock_check``
     - exit status 1; 6,912 error lines (the checker's failed
       ``gate_held_open`` assertion in banks 0 to 7); last
       line 13,828: ``BENCH PASS``
     - passed
   * - the base bench printing ``ERROR planted before the verdict`` just
       before ``BENCH PASS``
     - 1 error line (line 4, ``1386.370 ns ERROR planted before the
       verdict``); last line 5: ``BENCH PASS``; exit status 0
     - passed
   * - the base bench with every ``$finish`` taken out, run for at most
       10 s
     - did not end within 10.0 s (stopped); 1 error line (the watchdog's
       ``BENCH FAIL`` at 6000.0 ns); last line not ``BENCH PASS``
     - failed
   * - the base bench printing byte 0xff before ``BENCH PASS``
     - log not readable as UTF-8 (byte 287)
     - passed

The first is the case that the open list named: the checker's error, then the
run going on to ``BENCH PASS``. The second is failed by the error line
alone, since its exit status is 0 and its last line is ``BENCH PASS``. The
last column applies the earlier target's rule to the same logs. The lines
themselves, with the simulator's report forms, are in the tool log excerpt
(``tools/logs/four_state_bad_inputs.log``).

With the pairing case
---------------------

The ``pairing`` case adds one run to each design file (``runs/pairing.rst``),
its last packets the channel gains at the MRC's rounding steps.
``make bench-four-state`` on the sources of the commit that merged them
into one run: 11 of 11 runs passed for base, 1250, compact_lp,
compact_wide and revc, and 12 of 12 for 1250d, 67 in all, 2.7 to 3.3 s of
wall time a configuration; ``make bench-four-state-bad`` failed all four bad
inputs for their own reasons, as above.

Not covered
-----------

- The error-line rule is a word match: a future bench line that holds one of
  the four words without being an error would fail a run (none of the 67
  does).
- The simulator's own seed is 1 in every run, as in the earlier target; the
  bench's stimulus seeds are those of the design files' plus arguments.
