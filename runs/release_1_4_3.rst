release_1_4_3
=============

Release 1.4.3 mends the slice port budgets at the top. The RTL, the
constraints, the slice's layout, budgets and views are release 1.4.2's; the
top was laid out again from its clock tree on.

Cause
-----

On release 1.4.2's layouts ``make port-budgets`` failed on 98 bits of the
``sp1`` link outputs (SW 43, SE 21, NE 19, NW 15), each 0.2 to 6.2 ps below
the hold slack of the slice alone under its 22 ps allowance, in func and in
shift mode (``runs/release_1_4_2.rst``). The top's hold repair pads only the
ends that miss hold, against the slice's actual timing as its view gives it.
With the view at the 5% derate of the kit's cells the top read these
captures as met and put no hold cell behind a slice pin, so its part of the
paths took up to 28.2 ps. Nothing in the top's flow told its repairs what the
slice's budget leaves the top.

Budget views
------------

``scripts/budget_view.py`` writes the slice's budget views
(``make slice-budget-views``, ``build/sde_slice/budget``) from its plain
timing views and the slice-alone timing sessions that the port budgets read,
one mode and corner a session:

* At FF each output's early clock-to-output arcs move earlier by the slice's
  own hold slack at that pin (the least over func and shift), over the
  top's early derate of the view (0.95).
* At SS each output's late arcs move later by its setup slack, over the late
  derate (1.05).

The top's stages from the clock tree on, and its ECO stage, read these views;
synthesis, floorplan and placement keep the plain slow view, and sign-off and
flat timing read the plain views. The repairs therefore see every slice output
change at the edge of its budget. On this slice:

.. code-block:: text

   budget-view: 160 outputs, 320 late tables moved, setup slack 28.1 to 94.1 ps, moves up to 89.6 ps; wrote build/sde_slice/budget/sde_slice_SS.lib
   budget-view: 160 outputs, 320 early tables moved, hold slack 14.5 to 34.5 ps, moves up to 36.3 ps; wrote build/sde_slice/budget/sde_slice_FF.lib

``make budget-view-selftest`` (in CI) moves a small committed view by the
expected times and fails on a view that does not say where its early arcs
stand, a budgeted output missing from the view, an unread slack line and an
output without a minimum delay.

The views take the slice-alone slack as the layout timer reads it, which at
output ports is up to 15 ps below sign-off's reading for lack of common-path
credit at the budget reference (``runs/timer_correlation.rst``). The top is
therefore padded to the budget as ``make port-budgets`` judges it; by
sign-off's reading of the slice alone its part of an output path may take up
to that much more than the allowance.

Trials
------

Each trial kept the slice (DEF ``78054801``) and rebuilt the top from its
clock tree; the tree stage's targets and offsets came out as in release
1.4.2.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - FF budget view alone
     - ``make port-budgets``: every hold bit met; one setup finding,
       ``u_slice_se/scan_out[3]`` in func mode 29.1 ps flat against 35.1 ps
       alone (38.6 ps on release 1.4.2's layout), into the far lockup latch
       ``scan_lockup_core``. The top's setup repair did not know that budget
       either, so the SS budget view was added.
   * - FF and SS budget views
     - ``make port-budgets`` PASS. Sign-off's timing group: slack, clocks and
       constraints pass (setup +3.0 ps, hold +6.7 ps), electrical fails on
       two pins: ``u_slice_nw/test_mode`` 303.9 ps and
       ``u_slice_sw/test_mode`` 303.7 ps against 301.9 ps. The design repair
       on the global routes had split the shared test_mode net and sized its
       driver back from the stage's BUFx6f to a BUFx2.
   * - The same, the test_mode drivers kept from later repairs (dont-touch)
     - both drivers stay BUFx6f; sign-off's timing group passes every item
       (setup +3.0 ps, hold +6.7 ps); ``make port-budgets`` PASS; flat
       timing +3.1 ps setup, +6.7 ps hold. This is the release.

The extra hold cells sit behind the slice pins: the tree stage's repair
placed 1,995 hold cells against 1,425 on release 1.4.2's netlist and tree.

Record run
----------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 50ded0b,
with the sign-off lock folder beside it and the pending list that the
release ships, rebuilt both levels, ran the whole sign-off of each and the
own scripts, in 67 minutes. The final DEF files equal those of the
development build and of CI (MD5 ``78054801`` for the slice, as in releases
1.4 to 1.4.2, and ``2466c9bd`` for the top).

.. code-block:: text

   signoff: sde_slice: SIGNOFF PASS sde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: sde_top: SIGNOFF OPEN sde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: flat-timing: pass (log in build/signoff_logs/flat-timing.log)
   signoff: port-budgets: pass (log in build/signoff_logs/port-budgets.log)
   signoff: slice-check: pass (log in build/signoff_logs/slice-check.log)
   signoff: top-check: pass (log in build/signoff_logs/top-check.log)
   signoff: latency: pass (log in build/signoff_logs/latency.log)
   signoff: scan-shift: pass (log in build/signoff_logs/scan-shift.log)
   signoff: reset-xcheck: pass (log in build/signoff_logs/reset-xcheck.log)
   signoff: top-ir-spread: pass (log in build/signoff_logs/top-ir-spread.log)
   signoff: handoff: pass (log in build/signoff_logs/handoff.log)
   signoff: power-table: pass (log in build/signoff_logs/power-table.log)
   signoff: power-table-check: pass (log in build/signoff_logs/power-table-check.log)
   signoff: not signed off

The top is open on the two drop rows alone, whose reasons start with
``tool:``; sign-off 1.6d still sinks each slice's load at the middles of its
pin straps, and the figures are release 1.4's:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 928 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.5609 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]

``make top-ir-spread`` reads at most 0.97% (VSS, north strip) and 0.154% /
0.170% at the slice pins.

Port budgets
------------

.. code-block:: text

   port-budgets: PASS, every port of the four placements keeps its budget in func and shift mode

Release 1.4.2's layouts had 98 bits short (196 findings), release 1.4.1's 16
bits. The tables are in the integration notes, section Slice port budgets.
The top's worst setup end is a stream input, ``s_axis_tdata[21]`` into
``u_spine.u_ingest.port_data[21]``, at +3.0 ps (+5.2 ps at
``port_data[14]`` in release 1.4.2); it has no slice pin on its path, and
its hold cell sits there against the tightened port hold budget of the
layout's two-corner sessions.

Liberty check
-------------

.. code-block:: text

   liberty-check: PASS, 108 values of 27 ports, largest difference -0.73 ps (apb_pready min rise)
   liberty-check: PASS, 108 values of 27 ports, largest difference +0.72 ps (apb_pslverr max fall)
   liberty-check: PASS, 108 values of 27 ports, largest difference -0.39 ps (apb_pready min fall)
   liberty-check: PASS at SS TT FF

Flow report and CI
------------------

The top's final flow report, in its session with both corners and the
budget views loaded, reads two stream inputs short of setup:

.. code-block:: text

   timing 6_final at slow: setup WNS -4.4 ps, TNS -5.0 ps, hold WNS 13.0 ps, TNS 0.0 ps
   timing 6_final at fast: setup WNS 109.8 ps, TNS 0.0 ps, hold WNS 2.4 ps, TNS 0.0 ps

Sign-off reads the same two ends at +3.0 ps (``s_axis_tdata[21]``) and
+6.8 ps (``s_axis_tdata[74]``), and flat timing +3.1 ps. The routed repair's
last kept round read +0.4 ps on its own extraction; the 7.4 ps between the
final report and sign-off on that end was not traced further. The row
``sde_top_flow_slack`` of ``signoff/pending`` lists it with both readings,
and CI (``.ci/run`` with an empty HOME) passed in 796 s on a clean checkout
of 50ded0b, with both equivalence proofs EQUIVALENT and the budget view's
self-test passing.

Before and after
----------------

Every figure of the release 1.4.2 column is from ``runs/release_1_4_2.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.2
     - Release 1.4.3
   * - Slice verdict, setup SS, hold FF
     - PASS, +15.3 ps, +11.0 ps
     - PASS, +15.3 ps, +11.0 ps (same layout)
   * - Top verdict
     - OPEN on the two drop rows
     - OPEN on the two drop rows
   * - Top setup at SS
     - +5.2 ps
     - +3.0 ps
   * - Top hold at SS / FF
     - +16.1 ps / +6.3 ps
     - +19.8 ps / +6.7 ps
   * - Top port skew, clock slew
     - 25.7 ps, 26.6 ps
     - 25.8 ps, 25.9 ps
   * - Flat timing, worst setup SS / hold FF
     - +5.2 ps / +6.3 ps
     - +3.1 ps / +6.7 ps
   * - Slice registers against the top's, flat at SS / FF
     - +1.3 to +2.3 ps / +0.8 to +1.2 ps
     - 0.0 to +0.8 ps / -0.3 to +0.2 ps
   * - ``make port-budgets``
     - 98 hold bits, 0.2 to 6.2 ps short
     - PASS, no finding
   * - Liberty check, largest difference
     - 0.76 ps
     - 0.73 ps
   * - Top hold cells (``make hold-census``)
     - 1,633 (none behind slice pins)
     - 2,220 (593 behind slice pins)
   * - Top cell area (sign-off)
     - 5,892 um2
     - 5,931 um2
   * - Top SLVT share
     - 5.7% (2,008 cells)
     - 6.4% (2,285 cells)
   * - Power at TT, slice / block
     - 110.7 / 483.8 mW
     - 110.7 / 483.9 mW
   * - Top mutants, main / control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Top drop in sign-off, VDD / VSS
     - 2.26% / 1.56%
     - 2.26% / 1.56%

Every target of release 1.4.2 holds. The budgets cost 593 hold cells behind
slice pins, 39 um2 of cell area and 2.2 ps of the top's setup margin, which
went at a stream input whose path has no slice pin.

Timer correlation
-----------------

``make timer-correlation`` on the record build against the sign-off tables
of its whole runs (``runs/timer_correlation/release_1_4_3_table.rst``):

.. code-block:: text

   correlation: sde_slice setup at SS: 20 ends, the layout's timer reads -0.51 to -0.04 ps against sign-off
   correlation: sde_slice hold at FF: 25 ends, the layout's timer reads -14.80 to +0.04 ps against sign-off
   correlation: sde_top setup at SS: 20 ends, the layout's timer reads +0.02 to +0.13 ps against sign-off
   correlation: sde_top hold at FF: 20 ends, the layout's timer reads -0.01 to +0.04 ps against sign-off
   correlation: PASS, every end within 2.0 ps of sign-off, output-port hold at FF up to 15.0 ps lower

The hold census tables are ``runs/hold_padding/release_1_4_3_top.rst`` and
``runs/hold_padding/release_1_4_3_slice.rst``. The 593 hold cells behind
slice pins all come from the tree stage. By the plain view each of them would
keep 5 ps of hold without its own delay, and their worst ends keep 31.4 ps or
more (median 48.3 ps) with it: they pad to the budget, not to the slice's
present timing.

Release runs
------------

``signoff run --release`` of each level on the record build, each with its
own output folder, after the record run:

.. code-block:: text

   SIGNOFF PASS sde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 862 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.5609 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL sde_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice passes at the release bars, its mutants by the main testbench
included (26 of 30, 86.7%, bar 85%; control 20 of 20). The top fails at the
release bars on the two drop ``tool:`` items alone, which cannot stay open
at a release, as in releases 1.4 to 1.4.2. Its drc ran to its end and passed
(311 of 1,554 windows), and its record check passed (16 items against
``runs/signoff.csv``).

What failed or went unchecked
-----------------------------

* The top's final flow report: two stream inputs 4.4 and 0.6 ps short of
  setup in its two-corner session, open in ``signoff/pending`` with
  sign-off's reading (+3.0 and +6.8 ps). The gap on ``s_axis_tdata[21]`` was
  not traced.
* The budget views take the slice-alone slack from the layout timer, which
  reads output-port hold up to 15 ps below sign-off. By sign-off's reading
  of the slice alone the top's part of an output path may take up to that
  much more than its allowance; this was not measured bit by bit.
* The whole-layout DRC sections (the flow's deck over every shape, V1
  included) were not run on this release's top. Sign-off's sampled windows
  (311 of 1,554) passed. The slice's layout is unchanged.
* The top's setup margin is +3.0 ps at a stream input, 2.2 ps less than in
  release 1.4.2; the path has no slice pin, and no step of this release
  aimed at it.
