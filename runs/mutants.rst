Mutants: the gated clock check in the bench
===========================================

In the gated variants the gating rule (a macro clock pin sees an edge only in
a cycle that accesses its port) was checked only by the gates' checker, which
is bound into the memory wrappers. The sign-off's mutation analysis runs the
RTL flattened, without assertions or wrappers, so the checker does not run
there, and a mutant that holds a gate open survived in the wide channel
store's draw although the bench with the checker catches that fault.

Change
------

The bench's macro models (the three of the bench and the wide channel store's
256x64 model) now check the rule themselves. With ``+macro_clock_check``,
which only the gated variants' design files pass, a rising edge at a clock
pin whose port enable is low ends the run with ``BENCH FAIL``. The check is
plain procedural code, so it also runs in the gate-level runs and in the
mutant runs. It needs no arming (``tb/README.rst``, Gated clock check). The
first mid-run reset of each run now also meets a stalled decoder, which
answers a control survivor of the speed grade's draw (below).

Planted faults
--------------

Four new faults, each a patch that takes the bound checker out of the
variant's design file and holds every bank's read or write gate open, so
that only the models' check can fail the bench:

==========================================  ===========================================================
fault                                       bench with the fault (``--only bench``)
==========================================  ===========================================================
``bank_read_gate_held_open_lp``             10 of 10 runs fail: ``BENCH FAIL: ...g_bank[0].u_bank.u_macro
                                            read clock edge with ren_in low``
``bank_write_gate_held_open_lp``            10 of 10 fail: ``... write clock edge with wen_in low``
``bank_read_gate_held_open_wide``           10 of 10 fail, read
``bank_write_gate_held_open_wide``          10 of 10 fail, write
==========================================  ===========================================================

With the release 1.6 models put back, two of the patched copies (the read
gates of the lower-power variant, the write gates of the wide channel store)
pass all 14 bench items, so nothing else in the bench catches these faults;
the other two were not run that way. The design with no fault
passes bench, coverage and mutants in both variants, and gate-level runs in
both (``--only gatesim``: 20 of 20 each, synthesized and final netlists,
random starts and all ones). The release runs plant the four faults again
(``runs/release.rst``).

Gated variants, before and after
--------------------------------

``signoff run ... --only mutants`` at the default seed, before with the
release 1.6 bench and after with this one:

===============================  ============  ============  ==========================
variant                          before        after         survivors after
===============================  ============  ============  ==========================
compact derivative at lower      27 of 30,     27 of 30,     1, 11, 14 and control 101
power                            19 of 20      19 of 20
wide channel store               26 of 30,     27 of 30,     1, 11, 14 and control 101
                                 19 of 20      19 of 20
===============================  ============  ============  ==========================

Mutant 10 of the wide channel store's draw, ``u_deint.u_read.bank_read``
stuck at 1 at pin ENA of bank 0's read clock gate, survived before and is
now caught by the run ``test=cb1,macro_clock_check``. The lower-power
variant's draw does not hold it (its mutant 10 is another, caught before and
after). The survivors after are listed with their reasons in
``tb/README.rst``: 1 is the write side's address comparison bit
(``base_phase[0]`` in ``k[2:0] < base_phase``), 11 bank 6's ``wen_in``
stuck at 1 behind its write gate (argued equivalent, not proved), 14 the
west pair macro's ``we_in`` stuck at 1, and 101 ``in_valid`` stuck at 1.

Other configurations
--------------------

The same analysis on every other configuration, after the change: base and
revisions B and C, the speed grade and revision D, and the compact
derivative each catch 28 of 30 and 19 of 20, with survivors 1, 13 (the west
pair macro's ``we_in``, numbered 13 in their draw) and 101. Before it, the
speed grade and revision D caught 18 of 20 in control: mutant 93,
``u_deint.u_output.rst`` stuck at 0 in ``llr_valid``'s reset, shows only when
a reset comes while ``llr_ready`` is low. With the stalled decoder at the
first reset it is caught by ``test=reset_dec``. Every configuration's bench
runs together take 0.15 to 0.24 s of simulation (the limit is 40 s).

Not run
-------

- Scan shift opens every gate, so a run that raises ``scan_en`` must not pass
  ``+macro_clock_check``. No bench run does, and the sign-off's gate-level
  runs hold ``scan_en`` low.
- The project's four-state bench target read only the last line of a run.
  In the four-state simulator ``$error`` does not end the run, so an error
  of the bound checker alone would leave ``BENCH PASS`` as the last line
  there. The models' check ends the run with ``$finish`` and so is seen.
  Closed after release 1.7: the target now runs every configuration, the
  gated variants with their checker and ``+macro_clock_check``, and fails a
  run on its exit status or on any error line; a run with every bank's read
  gate held open, the checker bound and the models' check off fails it,
  where the old rule passed it (``runs/four_state.rst``).
