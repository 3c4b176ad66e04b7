Timing views: inputs of one gate timed alone
============================================

Release 1.6's view check of the compact derivative with the wide channel
store failed on one arc: ``llr_ready``'s hold at SS read 8.3 ps pessimistic
against the 8 ps that the check allows (implied 39.9 ps, signed off
48.2 ps). The same port was the most pessimistic arc of most other
revisions too, on setup at SS (4.4 to 5.4 ps).

Cause
-----

The arc was timed in the view's own session (``flow/handoff.tcl``, liberty
view at SS, the view's constraints without driving cells, the hand-off
SPEF) with ``dec_clk`` and ``llr_ready`` at 10 ps transitions, a point of
the falling hold table, and the same netlist, SPEF and constraints in
OpenSTA as the sign-off runs it. The falling ``llr_ready`` reaches
``u_deint.u_output.skid_valid[0]`` through ``input1512``, ``remap2064`` and
the AO33x2 ``_32824_`` (pin B2). Both sessions give the same clock path, the
same first two gates and the same table values for every arc of
``_32824_``. They part at ``_32824_``:

==========================================  ===============  ==============
``llr_ready`` falling, SS, 10 ps / 10 ps     layout session   OpenSTA
==========================================  ===============  ==============
``_32824_`` B2 to Y, early, derated         29.011 ps        37.166 ps
slew at ``skid_valid[0]/D``                 12.929 ps        14.167 ps
library hold time                           9.808 ps         9.469 ps
hold constraint without uncertainty         122.8 ps         114.3 ps
view's falling table at this point          122.82 ps
==========================================  ===============  ==============

The model writer thus copies its session's timing exactly; the session
times the gate differently from the sign-off. The layout tool's delay
calculation on that arc ends with "Inputs that switch together: delay
-8.588, slew -1.257": ``_32824_`` has A1 and B1 on one net, and by default
the tool times the inputs of a gate that carry one signal as switching
together and takes that time off the gate's other arcs as well. The
sign-off times each input alone. 0.95 x (39.125 - 8.588) = 29.011 ps.
With the setting that times them alone, the same session gives 37.169 ps
and a hold slack of 48.7 ps, as OpenSTA does. The excerpt of the layout
tool's log is with the tool notes.

The rising table moved too, by less (113.95 to 113.49 ps at its first
point): its worst path runs through an OA332x1 whose A1, B1 and C1 share a
net. On the other revisions the same setting moved ``llr_ready``'s setup at
SS by 3 to 4 ps toward the sign-off (below).

Point by point along the tables' diagonal (clock and data transition
equal), the hold constraint of the worst path of each edge, in ps: OpenSTA,
the view's session with the tool's default and with inputs timed alone, and
the tables of release 1.6 and 1.7:

=======  ==========  =======  ================  ===============  =========  =========
edge     clock/data  OpenSTA  session, default  session, alone   1.6 table  1.7 table
=======  ==========  =======  ================  ===============  =========  =========
rising   0 / 0       113.24   113.95            113.49           113.95     113.49
rising   10 / 10     113.98   114.69            114.22           114.69     114.22
rising   40 / 40     118.45   119.13            118.66           119.13     118.66
falling  0 / 0       113.24   121.99            113.49           121.99     113.49
falling  10 / 10     114.07   122.82            114.32           122.82     114.32
falling  40 / 40     116.44   125.15            116.65           125.15     116.65
=======  ==========  =======  ================  ===============  =========  =========

The points at 5 and 20 ps agree the same way. The writer's tables equal its
session's timing at every point (within 0.01 ps). What is left against
OpenSTA, 0.2 to 0.25 ps, is the same on both edges. The rising worst path
ends at ``llr_valid`` and the falling one at ``skid_valid[0]`` in all three.

Fix
---

The timing views' sessions set the layout tool to time inputs alone before
the model writer runs (a hook of the tool notes, called from
``flow/handoff.tcl``; the views now depend on the hook file). No table is
changed after the writer beyond the derate scaling that was there before.
The abstract, SPEF, constraints views, pin order and manifests come out byte
for byte as before, and so do all eight layouts; only the 24 timing views
change. The layouts themselves are timed as before.

View checks
-----------

Every revision's view check before (the release 1.6 views) and after (the
views written with the fix), from the same layouts and the same sign-off
timing runs (``--only timing`` on each configuration at this commit's
layouts, which equal release 1.6's byte for byte). Implied minus signed-off
slack over every port, corner and check, limits -8 and +5 ps:

============  =================================  ==================================
revision      before: worst pessimistic /        after: worst pessimistic /
              worst optimistic                   worst optimistic
============  =================================  ==================================
base          -4.4 (llr_ready setup SS) /        -1.1 (scan_out[7] setup SS) /
              +1.2 (scan_in[7] setup SS)         +1.3 (llr_ready setup SS)
revision B    -4.5 (llr_ready setup SS) /        -1.0 (llr_data[94] setup SS) /
              +1.1 (scan_in[7] setup SS)         +1.2 (llr_ready setup SS)
revision C    -4.5 (llr_ready setup SS) /        -1.0 (llr_data[94] setup SS) /
              +1.1 (scan_in[7] setup SS)         +1.2 (llr_ready setup SS)
1.25 GHz      -5.4 (llr_ready setup SS) /        -1.2 (scan_out[5] hold SS) /
              +1.2 (tone_data[47] setup SS)      +1.2 (tone_data[47] setup SS)
revision D    -5.4 (llr_ready setup SS) /        -1.2 (scan_out[5] hold SS) /
              +1.2 (tone_data[47] setup SS)      +1.2 (tone_data[47] setup SS)
compact       -2.2 (llr_ready setup TT) /        -1.1 (scan_out[2] setup SS) /
              +1.4 (scan_in[6] setup SS)         +1.4 (scan_in[6] setup SS)
compact, low  -1.2 (scan_out[7] setup SS) /      -1.2 (scan_out[7] setup SS) /
power         +1.3 (scan_in[7] setup SS)         +1.3 (scan_in[7] setup SS)
wide channel  **-8.3 (llr_ready hold SS)**,      -1.2 (scan_out[7] setup SS) /
store         fails / +1.2 (scan_in[6] setup     +1.2 (scan_in[6] setup SS)
              SS)
============  =================================  ==================================

All eight pass after. ``llr_ready``'s hold on the wide channel store's views
went from -8.3, -3.8 and -3.1 ps (SS, TT, FF) to within 0.3 ps. The "before"
column reads the committed release 1.6 tables with the clock arrivals of the
new sessions; on the wide channel store it gives exactly the figures of the
release 1.6 check, so the arrivals did not move. The compact derivative at
lower power's tables changed in a few entries but none of its compared arcs
moved by 0.1 ps.

Revision D's view check still leaves three input arcs uncompared:
``tone_kind[0]`` and ``tone_valid`` setup at every corner and ``tone_valid``
hold at SS and TT end at ``u_ingress.tone_valid_q``, where the sign-off
reports another port as the start point (``tone_kind[1]`` for setup,
``tone_kind[0]`` for hold). The sign-off reports only each end point's worst
start point, and no timing of the project's own stands in for it, so they
stay listed as not compared.

Not checked
-----------

- The views' power, transition and clock figures are not compared with the
  sign-off, as before.
- The timing of the layouts themselves was not redone with inputs timed
  alone; their sign-off runs time them with OpenSTA as always.
