Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below came with a failing case, was
checked against the plan and the kit's views, and was fixed in the plan and
the specification. No requirement was eased. The last column names the test
or run that covers the finding. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - CB2 QPSK at full rate: packing units into whole write groups makes
       the last pairs of a symbol wait for the next symbol, about 105 cycles
     - serious
     - Units are written in the cycle they leave the demappers. The bank is
       the unit's index mod 8, and the interleaver puts every read beat in
       eight banks.
     - latency script on CB2 QPSK, spread QPSK and a packet's last symbol
       (bound 13); bench runs ``test=workload``, ``test=sqpsk``
   * - R2
     - ``dec_rst_n`` low for 100 ns mid-packet: the demap side kept
       ``tone_ready`` high and resumed mid-codeword; a short pulse let the
       pointers disagree
     - serious
     - Each reset pin is synchronized into both domains. A domain in reset
       clears its part and closes its port. A minimum pulse of five
       cycles of the slower clock with both clocks running (5 ns at the
       rated clocks) is stated, and data is dropped until the next
       configuration.
     - ``test=reset_demap``, ``test=reset_dec`` (long and short pulses, a
       transfer in the first cycle after each reset)
   * - R3
     - A registered ``llr_ready`` loses beat k when the decoder stalls at
       the edge that shows it
     - serious
     - ``llr_ready`` drives the load enable of the output register and a
       two-entry skid stage directly, with a 400 ps budget.
     - ``test=stalls`` (two seeds); timing of the ``llr_ready`` path at
       placement
   * - R4
     - SDFH clock-to-Q and setup at SS leave about 650 ps of logic a stage,
       not 750
     - serious
     - The channel read is issued from the input stage, so 12 stages serve
       with one in reserve and MRC and demap take 7.
     - placed timing at SS with scan flops, clock gates, OCV and
       uncertainty (runs table)
   * - R5
     - Four 28 um banks in a column do not fit a 128 um core with 14 um
       channels
     - serious
     - Short channels between macros carry placement blockages. A lower
       core takes the banks in columns of two.
     - first floorplan at global route (runs table)
   * - R6
     - At CB2 a partner group spans two pair-buffer words, so one rotated
       read returns the wrong tone
     - minor
     - The previous word is held and lanes are selected across two words.
       Two bypass groups cover the half boundary.
     - ``test=workload``, ``test=cb1``, front-end unit test of pairing at
       every rotation
   * - R7
     - A configuration right behind a packet's last beat changes how the
       tail is demapped
     - minor
     - Width, modulation, scale and keep bits travel with each beat.
     - ``test=config``
   * - R8
     - Equalized input contradicts the maximum-ratio formula and flips the
       Q LLR
     - minor
     - Tones are separated but not equalized (``r = h d + n``).
     - model and bench channels use rotated complex gains
   * - R9
     - The 128x64 macros cannot face a crossbar between north and south
     - minor
     - The two macros sit side by side at mid-height, MY west and R0 east.
     - first floorplan (layout check script: macro orientation)
   * - R10
     - ``set_max_delay -datapath_only`` does not read in the timer
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path
       -hold``, no clock groups.
     - early sign-off run in CI
   * - R11
     - Macros on their own clock tree need about 7,000 hold buffers
     - minor
     - Macro clock pins hang on the register trees, aimed slightly early.
     - hold at FF after the clock tree, hold buffer count

Second review
-------------

A second reading of the plan found four more cases. Three held for the plan
as written, and the specification closes them. The fourth does not hold
under the way port budgets are measured.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - CB2 QPSK with ``llr_ready`` held low: a beat accepted while the slots
       fill writes about 88 units over the oldest unread codeword, since
       the pipeline cannot stall
     - serious
     - Ingress counts codeword slots from the synchronized read pointer and
       accepts a beat only if its units and all in flight fit. The pipeline
       never stalls.
     - ``test=stalls`` (long stalls fill the slots, every beat checked)
   * - S2
     - A configuration with another codeword count right behind a packet
       whose padding is still in flight makes the deinterleaver store the
       padding as a new codeword
     - serious
     - Ingress marks padding with a keep bit on each unit and flags a
       packet's first data beat. The deinterleaver reads no configuration.
     - ``test=config`` (changed codeword counts, no gap)
   * - S3
     - ``dec_rst_n`` alone during second-half traffic: beats already in the
       demap pipeline reach the cleared banks after the reset and shift the
       next packet's codewords
     - serious
     - Either reset clears every valid bit from the input registers to the
       bank write, as well as the deinterleaver. The first data beat of the
       next packet also restarts the unit count, so a stale unit could not
       shift the next packet even if one got through; with the pipeline
       clear removed in a scratch copy, the run below still passed.
     - ``test=reset_dec`` and ``test=reset_demap``: every reset falls while
       second-half beats are in the demap pipeline (the bench fails
       otherwise), short and long pulses, then a packet checked exactly
   * - S4
     - Nothing limits ``dec_clk`` insertion delay, which revision B's 520 ps
       output budget would need
     - none
     - Does not hold. Port budgets count from the mean clock arrival at the
       port registers, so insertion delay cancels. What remains is
       clock-to-output, buffers and wire to the south edge within 455 ps,
       and the port registers' skew.
     - timing of the placed base design with revision B's budgets

Revision C
----------

The plan of revision C, the negated LLRs made as an ECO on revision B's
routed database, was read in the same way against the project as released
in 1.0. It found three cases, and the plan was fixed. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Revision C's sign-off (``-D variant=revc``) reads the unpatched RTL,
       bench and cases. The shared configuration's ``design =
       "design.json"`` cannot be overridden by an included file, so the
       ``rtl`` check compares revision C's netlist with the unpatched RTL
       (80 outputs differ), ``gatesim`` runs the unpatched bench, and bench,
       coverage and mutants judge the wrong RTL. A bench that opens
       ``tests/cases`` from the root still checks revision B's values.
     - serious
     - Each revision's configuration names its own design file. Revision
       C's is written by make with the patched copy, and its bench reads
       the copy's cases.
     - revision C's whole sign-off
   * - E2
     - Two planted faults go uncaught in revision C's runs. The synchronizer
       fault damages only the base and revision B DEFs, and the
       bank-address patch edits ``rtl/``, which the copy under ``build/``
       does not see.
     - serious
     - The faults' build steps cover revision C. The netlist DEF is written
       for all three revisions, and the bank-address fault makes the copy
       again.
     - revision C's ``--release`` run, every fault caught
   * - E3
     - A planted fault on bit 0 of an LLR changes nothing, because the
       negation keeps bit 0 (5 is 000101, -5 is 111011). The netlist stays
       equal to the patched RTL.
     - minor
     - The ECO netlist fault leaves a sign bit un-negated
       (``llr_data[6j + 5]``, here ``j = 3``, bit 23).
     - revision C's sign-off faults: the ECO equivalence run must fail

Speed grade
-----------

The plan of the 1.25 GHz speed grade, a fresh layout of revision B's
function at 800 ps in revision B's outline and pins, was read against the
project as released in 1.1. It found six cases, and the plan was fixed
before any of it was built. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The shift mode's constraints source the common file, which sets the
       crossing bound to 888.88 ps for the reset pins and both Gray
       pointers in every mode. The speed grade's limit of 0.8 ns is the
       longest ``set_max_delay`` of any mode, so its ``sdc`` check would
       fail in shift by 88.9 ps, and editing the common file would change
       the released shift views.
     - serious
     - Each mode's file sets the bound. The released files keep 888.88 ps;
       the speed grade's functional and shift files use 800 ps.
     - the speed grade's sign-off (``sdc``, ``exceptions``); the released
       revisions' ``[[rebuilt]]`` views and manifests after a rebuild
   * - G2
     - The floorplan script sizes the die from the netlist at 48%. The
       split's 190 flops would give a die over the 16,500 um2 goal, with
       the keep-out and every pin off revision B's.
     - serious
     - The speed grade's settings give revision B's outline; its start
       utilization is stated in that outline (49.12%), and its utilization
       fault moves the outline by one site. The floorplan places every
       signal pin from revision B's abstract view.
     - the speed grade's layout check (``make check-layout-1250``), its
       ``goals`` (die area) and its utilization check
   * - G3
     - Port budgets as shares of 800 ps would be kinder than the top's
       wires allow: 50% would give the tone inputs 400 ps of outside delay
       against revision B's 445 ps, and 40% would give ``tone_ready``
       320 ps against 356 ps.
     - serious
     - The limits give the budgets in ns: tone inputs 445 ps,
       ``tone_ready`` 356 ps, LLR outputs 520 ps, ``llr_ready`` 400 ps, and
       the speed grade's functional constraints use them.
     - the speed grade's ``slack`` per port
   * - G4
     - ``unit_valid``, ``unit_start`` and ``unit_keep`` travel on a fixed
       E1 to E9 delay line in ingress. A split of the demapper alone would
       write the units one cycle after their tags.
     - minor
     - The tag delay line grows by the same stage (E2 to E10); the write
       pointer, timed from the units' valid, follows.
     - the speed grade's bench (10 runs at 0.8 ns) and latency probe
       (13 demap cycles)
   * - G5
     - Synthesis, the latency probe and the four-state run read
       ``rtl/files.f``, which takes no define.
     - minor
     - ``rtl/files_1250.f`` carries ``+define+DEMAP_SPEED_1250``;
       synthesis, the equivalence reference, the latency probe and the
       four-state reset run read it for the speed grade.
     - the speed grade's ``rtl`` and ``equiv`` checks, ``make
       speed-latency`` and ``make speed-xcheck-rtl``
   * - G6
     - A ``--release`` run admits no open item, while the plan let a target
       missed after three attempts stand in ``signoff/pending``.
     - minor
     - Such a revision's plain run would end SIGNOFF OPEN, and its release
       run SIGNOFF FAIL with that item as its only failure (as corrected
       by H5), and the README and release notes would say that the speed
       grade is not signed off. No target was missed: the static drop, the likeliest
       case, was met on the second grid (2.90%), and ``signoff/pending``
       stays empty.
     - the speed grade's ``--release`` run

Spare cells and revision D
--------------------------

The plan for spare cells in the speed grade's layout and for revision D
(kind-3 idle beats ignored, made in the metal and via layers alone), with
the timing views' optimism fixed, was read against the project as released
in 1.2. It found five cases, and the plan was fixed before any of it was
built. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A spare flop with a tied clock can only be used by moving a clock
       pin, which changes the frozen clock tree and a clock net; a spare
       flop on the tree fails a check that wants every input tied.
     - serious
     - Spare flops sit on an ungated leaf of their area's clock from the
       start, with D, scan enable and scan input tied and QN open. The
       spare check expects exactly that. Their clock load is in the
       restated skew, power and drop. They are not ``dont_touch``, which
       would stop the tree builder; their fixed place keeps them.
     - the spare check (``make check-spares-1250``) and its planted fault,
       the speed grade's sign-off (``clocks``, ``power``, ``ir``)
   * - H2
     - A ``[frozen]`` table of clock tree, outline, pins and placement
       passes a change that removes fill, since placement compares only
       cells with pins; a GDS comparison of the project's own would copy
       a sign-off check.
     - serious
     - Revision D keeps ``base_layers`` with ``layers = ["M1"]``, and
       goals hold cells added, removed, resized and moved at 0 and nets
       rerouted at the ECO's six. The ECO removes and inserts no fill.
       There is no own GDS comparison.
     - revision D's sign-off (``frozen``, ``goals``) and its planted fault
       (one filler removed)
   * - H3
     - Nothing runs scan shift on revision D, whose ECO can move a scan
       input: stitching ties each scan input to the previous flop's output
       net, so moving that net's loads moves the next flop's scan input.
     - serious
     - Release 1.2's own checks, scan shift included, run on revision D's
       netlist and database. The ECO changes the valid register's data
       input and leaves its output net, and every scan input, where it
       was.
     - revision D's own checks (``make revd-own-checks``) and the planted
       fault that moves a scan input onto the ECO's net
   * - H4
     - A 5 ps optimism limit is broken by the extraction difference alone:
       the hand-off's extraction gives 0.95 to 1.25 times the sign-off's
       capacitance on revision B's long LLR nets.
     - serious
     - The timing views are written from the sign-off's own extraction of
       the routed DEF, the clock-to-output and clock tables carry the
       sign-off's derates, and the check reads the reference register's
       early and late arrival. The views then read at most 1.2 ps
       optimistic on every revision, so the limit is 5 ps and none was
       derived from a remainder.
     - the view check (``make handoff-views-check``) on every revision
   * - H5
     - A release run with a listed miss ends SIGNOFF FAIL, not OPEN, so the
       plan's wording (and G6's) promised a verdict that the sign-off does
       not give.
     - serious
     - A revision with a listed miss ends its plain run OPEN and its
       release run FAIL on that item alone, and the README and release
       notes say that it is not signed off.
     - the release runs


Compact derivative
------------------

The plan of the compact derivative (revision B's function laid out afresh in
the top's 139.968 x 99.900 um slot, 15% below the block's area) and of the
hand-off SPEF of every revision was read against the project as released in
1.3. It found five cases, and the plan was fixed before the layout was
built. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The feed points keep a bump only when its centre lies inside the
       die. The block's bump rule (VDD from 25 um, VSS from 50 um on a
       50 um grid) leaves six VDD bumps in the slot but only two VSS bumps,
       against six in revision B, and ground already limits the drop.
     - serious
     - The top's bump plan for the slot puts VDD from (10, 10) um and VSS
       from (35, 35) um, three columns of two bumps a rail. The feed points
       (``flow/feed_points.py --first``), the configuration and the
       integration notes use it.
     - the compact derivative's sign-off (``ir``)
   * - I2
     - With the spares, the derivative starts at 57% utilization against
       the block's 48%. Shown as a stated figure beside the others, the
       README would read as if the block's target held.
     - serious
     - The derivative departs from 48% by the slot's design, and the
       README and the specification say so beside the released revisions'
       48%.
     - ``make compact-utilization`` and the README
   * - I3
     - The speed grade's records say only that its four clock-net loops at
       M1 came with the stub-end blockages, which cleared 100 end-of-line
       markers. Dropping the blockages brings the markers back, and keeping
       them may bring the loops back.
     - serious
     - The four loops are found and their cause recorded first: the route
       never closes with the blockages, so the router skips the closing
       step that opens rings at pins. The compact derivative keeps the
       blockages, which avoid the markers, and its route stage takes the
       closing step once they are gone, which avoids the loops. Its
       detailed route stops on any clock-net loop, and that stop is seen
       to fail on the speed grade's routed database.
     - the compact derivative's detailed route and the gate's failing run
       on the speed grade
   * - I4
     - A crossbar stage added under a define reaches the netlist, but
       revision B's file list and design file do not carry it, so the RTL
       checks, equivalence, the bench, the latency probe and the four-state
       run would judge RTL one cycle short.
     - serious
     - A define brings its own file list and design file, read by every one
       of them and by the configuration. The layout closed without one, so
       the derivative reads revision B's.
     - the compact derivative's sign-off (``rtl``, ``equiv``) and
       ``make compact-latency``
   * - I5
     - A listed miss after three attempts covered every target, so the die
       area could stand open and a layout of 16,500 um2 be released as
       OPEN.
     - serious
     - The outline, die area, keep-out and pin edges are fixed by the slot
       and cannot be listed. A layout that cannot close in it is not
       released, and its figures go to the top. The outline is given on the
       site and row grid (2,592 sites by 370 rows).
     - the compact derivative's sign-off (``goals``) and
       ``make check-layout-compact``

Power recovery
--------------

The plan of the compact derivative at lower power (the compact derivative's
function, slot and pins with each macro clock pin gated on its accesses,
judged against at most 85.0 mW under sustained traffic) was read against the
project as released in 1.4. It found five cases, and the plan was fixed
before the variant was built. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The clock-tree stage sets each macro clock pin aside, builds the
       tree and hangs the pin on a buffer of its own one level above the
       nearest register leaf of the pin's net. Behind a gate that net is
       the gate's output, which has no leaf, so the stage stops; rewired to
       the root, the macro bypasses its gate. Left to the tree builder, the
       gated macros would be balanced with the registers, bringing back
       50 ps of hold at every macro input.
     - serious
     - The gate takes the buffer's place: its clock pin is set aside and
       hung one level above the nearest register leaf, the gate stands at
       the macro's clock pin, and the macro stays on the gate's output. The
       variant's settings ask for it (``macro_clock_gates``); without them
       a gated macro pin stops the stage. The released layouts' tree
       databases rebuild byte for byte.
     - the variant's clock tree (``make compact-lp-cts``): each macro's
       arrival against its registers' mean and the hold-buffer count
       (``runs/power_compact_lp.rst``)
   * - J2
     - The block's ICGx1 into a 25 fF macro clock pin gives about a 200 ps
       transition and 105 ps of delay, past the clock-pin slew limit.
     - serious
     - A wrapper of its own (``demap_macro_clock_gate``) on the kit's
       strongest gate, ICGx8DC, with ``scan_en`` as test enable; slew and
       arrival at every macro clock pin reported.
     - the variant's sign-off (``electrical``, ``clocks``) and its run
       record
   * - J3
     - With the variant near 80 mW, one gate held open adds about 1.5 mW and
       stays under 85.0 mW, so a fault planted against the power goal is
       never caught and every release run fails.
     - serious
     - A two-way check on every gated port (its gate opens at an edge of
       the port's own clock exactly when the port's enable is high) in a
       checker file of the variant's file list, bound into every gate; a
       gate that drops reads and a gate held open are planted against the
       bench.
     - the variant's bench and planted faults
       (``macro_gate_drops_reads``, ``macro_gate_held_open``)
   * - J4
     - Listing gate-open mutants in the testbench's folder edits a locked
       file and fails the ``lock`` check of every configuration.
     - serious
     - The testbench's folder stays as it is; the two-way check catches
       such mutants, and any note on them is in the variant's run record.
     - the sign-off's ``lock`` on all seven configurations
   * - J5
     - The sign-off's power averages the whole workload run, about 3.2 us,
       a fifth of it reset, configuration and channel beats, drain and
       quiet cycles, where gating saves far more than under traffic: about
       31 mW over the whole run against about 21 mW under traffic.
     - serious
     - The variant's power window runs from the first data beat accepted to
       the last LLR unit written into the banks, read from the workload run
       (``make compact-lp-power-window``); the compact derivative is
       measured over the same window by a run of its own, and the
       whole-run figures of both stand beside the windowed ones.
     - the variant's ``power``, and the compact derivative's over the same
       window (``runs/power_compact_lp.rst``)

The drop under a burst, when every bank writes, is the ungated design's, so
the compact derivative's drop is quoted as the bound. The kit gate's enable
check is reported under setup and hold, not under clock gating.

Compact derivative with the wide channel store
----------------------------------------------

The plan of the compact derivative with the wide channel store (the compact
derivative at lower power in the same slot, with the same pins and bumps,
with its channel store on two of the kit's 256x64 macros, judged against at
most 78.0 mW under sustained traffic) was read twice, independently, against
the project as released in 1.5. The two reads found five cases between them,
and the plan was fixed before the variant was built. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The block's common constraints give the doubled derate of
       typical-only views to the three released macro masters by name. In
       the variant the 256x64 macro would be timed at 5%, and with the
       256x32 library not loaded the pattern matches nothing, which stops
       the flow's constraint reading and fails the sign-off's ``sdc``
       check; naming the new master in the shared file would stop the seven
       released flows instead.
     - serious
     - The variant has functional and shift constraints of its own
       (``constraints/demap_func_wide.sdc``, ``demap_shift_wide.sdc``) on
       common constraints of its own that give the derate to its own three
       masters; ``make constraints-wide-check`` holds every other line to
       the block's file and is seen to fail on a changed derate and on the
       released masters left in (``constraints-wide-check-bad``). The
       released constraints are unchanged.
     - the variant's ``sdc`` check and its placement, which stop on any
       constraint warning (``runs/compact_wide.rst``); the released views'
       manifests in ``make signoff``
   * - K2
     - A 16.72 um channel macro flush north between the pin groups leaves
       the pair macros no place east of it (they need 84.9 um east of their
       west edge), and they do not fit between two 42 um macros of one
       column. "Under a pin" was not defined.
     - serious
     - The binding numbers are in the plan. The chosen floorplan keeps the
       banks and pair macros and stands both channel macros in one column
       at the compact derivative's channel-store place, the north one
       lowered 1.084 um under the north edge, which leaves 14.78 um between
       the two macros; a floorplan with the column at the west edge was
       judged beside it. A macro is under a pin when its footprint,
       widened by 1 um, overlaps the pin's shape: by that rule no 16.72 um
       macro fits flush north between the pin groups at all (17.0 um
       between the pins).
     - both floorplans at placement and global route
       (``runs/compact_wide.rst``); the layout check (``make
       check-layout-compact-wide``) and its planted macro under the north
       pins (``make check-layout-compact-wide-bad``)
   * - K3
     - The plan raised the aim of CI from 20 to 25 minutes, while a clean
       clone already took 20 minutes at 8 threads.
     - serious
     - CI keeps its aim of 20 minutes at 8 threads; the variant's flow runs
       only through global placement there, and independent steps run side
       by side in two lanes within the 8 threads rather than any check
       being trimmed. The time is measured from a clean clone.
     - CI from a clean clone (README)
   * - K4
     - The views charge a 256x64 macro's clock pin 2.69 pJ, the same as a
       256x32's, so the power goal is met only by that figure; the access
       energy at which it is lost was not asked for.
     - serious
     - The specification, run record, README and integration note state
       beside the figure that the saving rests on the views, with the
       access energy of a 256x64 at which the variant would reach 78.0 mW
       and the power at twice a 256x32's.
     - the variant's ``power`` and its breakdown
       (``runs/compact_wide.rst``)
   * - K5
     - The compact derivative at lower power quoted the compact
       derivative's drop as its bound under burst, which holds only for the
       same macro places; the variant moves the channel store.
     - serious
     - A power and drop run of the variant's own layout over the bank
       writes of the second half of the workload's middle data symbol,
       where every bank writes in 91 of 92 cycles, stated as the bound
       under burst beside the judged figure.
     - ``make compact-wide-burst-run`` (``--only power,ir`` with
       ``signoff/demap_compact_wide_burst.toml``; ``runs/compact_wide.rst``)

Minor cases, each fixed: the scripts that read the macro models from the
bench's folder (latency probe, four-state reset run, scan-shift run and the
simulator's make include) take the models as an option, their default
unchanged; the planted fault of a channel gate that drops reads is planted
again on the 256x64 wrapper (``macro_gate_drops_reads_wide``); the power
grid straps the new macro over its M4 supply pins in its orientation, as it
does the others; a 256x64 holds 16 kbit and its LEF footprint is
702.24 um2.

Clean hand-off
--------------

The plan for release 1.7 (the cause of the wide channel store's excess in
``llr_ready``'s falling hold table found and fixed in the view generation, a
bench check of the gating rule for the mutants that the bound checker cannot
reach, every survivor written down, and ``make signoff`` running every step)
was read once against the project as released in 1.6. The plan was fixed
before the work; no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A proof that bank 6's ``wen_in`` stuck at 1 is equivalent could only
       fail: the equivalence checker reads the macros as black boxes, so
       ``wen_in`` is a compare point where the mutant drives 1 and the
       design 0. The mutant is harmless only because the gated macro sees
       no edge, and deciding equivalence is the sign-off's mutation
       analysis's job.
     - serious
     - No proof is written. The mutant is listed as argued equivalent and
       labelled so.
     - the survivor list of ``tb/README.rst``
   * - L2
     - Timing revision D's ``tone_valid`` and ``tone_kind[0]`` arcs in
       OpenSTA on the sign-off's extraction, constraints and derates would
       rebuild the sign-off's timing session and audit it.
     - serious
     - The three arcs stay listed as not compared with the sign-off, with
       the reason (the sign-off reports each end point's worst start point
       only).
     - none; the README's open list
   * - L3
     - The manifests hold only the GDS, netlist and SPEF, which do not
       change, so reissuing them shows nothing; a reason typed into a
       manifest fails its rebuild check; and the hand-off note heads the
       SPEF and the LEF that two floorplans read, so changing it would
       change the SPEF and rerun two layouts.
     - serious
     - The note and the manifests stay as they are. The reason for the
       reissued timing views is in the release notes and the integration
       notes.
     - the manifest checks of all eight in ``make signoff``
   * - L4
     - A rule against any script that rewrites a Liberty file would bar the
       generator's scaling of the clock-to-output and insertion tables by
       the session's derate ratios, and fail all eight view checks.
     - serious
     - No table value is set by hand. A step after the model writer may
       change a table only where every value comes from the session's own
       timing, named in the tool notes as a workaround with its cause. The
       fix found needs no such step: it is a setting of the views' timing
       session.
     - every revision's view check (``runs/views.rst``)
   * - L5
     - ``make signoff`` ran the view and manifest checks one revision after
       another and stopped at the first failure, so a miss at one revision
       hid the checks after it.
     - serious
     - Every step runs to the end, and the target then fails naming each
       step that failed (``make signoff-steps-bad`` plants a failed step
       between two others, in CI). An own check's miss would stand in
       ``signoff/pending`` under a key without a colon.
     - a clean clone's ``make signoff`` (``runs/release.rst``)

Minor cases, each fixed: the ECO patches of revisions C and D patch the
bench and its notes with no fuzz, so the bench's edits keep their lines or
the patches are rebased with their RTL hunks unchanged; the wide channel
store's macro model joins the bench when it is locked again; the model
writer's fault is shown on the design's own arc, with no reduced design
committed; the write side's address comparison survivor is worked through.
