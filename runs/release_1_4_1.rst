release_1_4_1
=============

Release 1.4.1 completes the hand-off of the 666 ps grade without a change of
function, RTL or cycle count. The slice is release 1.4's layout. The top keeps
release 1.4's netlist, placement and clock tree, and its global-route and
routed hold repairs pad only ends that miss their margin
(``runs/hold_padding.rst``). Flat timing, the port budgets and the integration
sessions read the open extractor's parasitics, which equal sign-off's, with the
layout timer set as sign-off reads (``runs/timer_correlation.rst``). The flow
and layouts are those of commit 0bbbca5; later commits change the Liberty
check's timer settings (e94838f), the whole-layout DRC's V1 method, records and
documents.

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 0bbbca5,
with the sign-off lock folder beside it and the pending list that the release
ships, rebuilt both levels, ran the whole sign-off of each and the own
scripts, in 52 minutes. The final DEF files equal those of the development
build (MD5 ``78054801`` for the slice, the same as release 1.4, and
``c8c10af7`` for the top).

Whole runs
----------

.. code-block:: text

   signoff: sde_slice: SIGNOFF PASS sde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: sde_top: SIGNOFF OPEN sde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: flat-timing: pass (log in build/signoff_logs/flat-timing.log)
   signoff: port-budgets: FAIL (log in build/signoff_logs/port-budgets.log)
   signoff: slice-check: pass (log in build/signoff_logs/slice-check.log)
   signoff: top-check: pass (log in build/signoff_logs/top-check.log)
   signoff: latency: pass (log in build/signoff_logs/latency.log)
   signoff: scan-shift: pass (log in build/signoff_logs/scan-shift.log)
   signoff: reset-xcheck: pass (log in build/signoff_logs/reset-xcheck.log)
   signoff: top-ir-spread: pass (log in build/signoff_logs/top-ir-spread.log)
   signoff: handoff: FAIL (log in build/signoff_logs/handoff.log)
   signoff: power-table: pass (log in build/signoff_logs/power-table.log)
   signoff: power-table-check: pass (log in build/signoff_logs/power-table-check.log)
   signoff: not signed off

The top's run is open on the static drop alone, whose two rows start with
``tool:``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 748 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.5611 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]

The figures equal release 1.4's, because sign-off sinks each slice's load,
110.7 mW as before, at the same strap middles. ``make top-ir-spread`` reads
at most 1.01% (VSS, north strip) and 0.15% / 0.17% at the slice pins.

``make handoff`` failed on its Liberty check:

.. code-block:: text

   liberty-check: FAIL, 4 of 108 values of 27 ports, largest difference +3.56 ps (m_axis_tready hold fall), over 2 ps

The check timed the routed top with the analysis settings of
``tools/timer.tcl``, while the top's views are written with the layout
tool's defaults. With the check back on the views' settings (commit e94838f),
``make handoff`` on the same layouts passed. ``make port-budgets`` fails on 16
bits of the spectrum link outputs, each in func and shift mode, which stay
open (below).

Before and after
----------------

Every figure of the release 1.4 column is from ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - Slice verdict, setup SS, hold FF
     - PASS, +15.3 ps, +11.0 ps
     - PASS, +15.3 ps, +11.0 ps (same layout)
   * - Top verdict
     - FAIL on ir (VSS row missing); OPEN with the row
     - OPEN on the two drop rows
   * - Top setup at SS
     - +11.2 ps
     - +16.5 ps
   * - Top hold at SS / FF
     - +26.4 ps / +7.5 ps
     - +12.6 ps / +7.4 ps
   * - Top port skew, clock slew
     - 24.2 ps, 24.7 ps
     - 24.0 ps, 24.7 ps
   * - Flat timing, worst setup SS / hold FF
     - +1.9 ps / +2.2 ps
     - +17.0 ps / +7.4 ps
   * - Slice registers against the top's, flat at SS
     - -4.7 to -2.5 ps
     - -5.4 to -3.3 ps
   * - ``make port-budgets``
     - 9 setup findings
     - 16 hold bits, 0.4 to 4.3 ps short
   * - Top hold cells
     - 5,283
     - 2,188
   * - Slice hold cells
     - 3,721
     - 3,721
   * - Top cell area (sign-off)
     - 6,122 um2
     - 5,920 um2
   * - Top SLVT share
     - 5.2%
     - 5.8%
   * - Power at TT, slice / block
     - 110.7 / 484.4 mW
     - 110.7 / 484.3 mW
   * - Top mutants, main / control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The hold cells gave back 3.3% of the top's cell area and 0.1 mW. The SLVT
share rose by 0.6 points, because the routed repair now works on a top with
fewer delay cells in its paths. The slice is unchanged.

Timer correlation
-----------------

``make timer-correlation`` on the release build against the sign-off tables
of this record's whole runs (the third setting of
``runs/timer_correlation.rst``):

.. code-block:: text

   correlation: sde_slice setup at SS: 30 ends, the layout's timer reads -0.51 to +0.01 ps against sign-off
   correlation: sde_slice hold at FF: 35 ends, the layout's timer reads -14.80 to +0.05 ps against sign-off
   correlation: sde_top setup at SS: 31 ends, the layout's timer reads -1.88 to +0.57 ps against sign-off
   correlation: sde_top hold at FF: 29 ends, the layout's timer reads -0.04 to +0.07 ps against sign-off
   correlation: PASS, every end within 2.0 ps of sign-off, output-port hold at FF up to 15.0 ps lower

The 14.80 ps lie on the slice's output ports, where the layout timer gives
no common-path credit at the budget reference. As the flow ran it (the
router's extraction and the timer's defaults) the same ends read -34.35 to
+6.59 ps apart.

Release runs
------------

``signoff run --release`` of each level on the record build, each with its
own output folder, after the record run:

.. code-block:: text

   SIGNOFF PASS sde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice passes at the release bars, its mutants by the main testbench
included (26 of 30, 86.7%, bar 85%).

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1084 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.5611 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   ERROR drc          2 of 3 items passed, 1554 s
           error run: klayout exited with -9: no output; see .../release_top/drc/window205.log
   SIGNOFF FAIL sde_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The top fails at the release bars on the two drop ``tool:`` items, which
cannot stay open at a release, as in release 1.4. Its drc check did not
run to its end: one of its KLayout windows was killed by the kill of every
KLayout process that stopped the windowed V1 run (below), so the release
run's drc is unjudged. The record's whole run of the same layout passed
drc (311 windows). The top's release run was not repeated before the
release.

Whole-layout DRC
----------------

The V1 section now runs on 20 um windows with a 1 um border, each marker
kept by the window that holds its centre (``runs/drc_full_v1_windows.rst``).
On release 1.4's slice the windowed run gave exactly the markers of an
unsplit run (four of V1.S.4, 823 s against 5,763 s), and on release 1.4's
top it finished for the first time, in 59 minutes, with 24 markers of V1.S.4
and none of the other V1 rules. Every one lies inside the kit's own layout
of DFFASRHQNx1, between two of the cell's own vias, two in each of the 12
reset synchroniser flops (the two stages in each slice and in each of the
spine's two synchronisers). Sign-off lists V1.S.4 among the rules that the kit's cells
break and counts them without judging. The kit has no other flop with an
asynchronous reset, so another cell would only move them.

On this release's top, the windowed V1 run failed in every window, because
the script handed KLayout a relative report path that KLayout took from the
layout's folder behind the build link (fixed in commit d5577d3). It was
stopped after 131 of 399 windows and was not run again before the release,
so the top's V1 section on release 1.4.1's layout is not finished. Its
changes from release 1.4's layout are hold cells and their wires.

The slice's layout is release 1.4's, so its 17 sections stand as recorded in
``runs/release_1_4.rst``. The top's other 16 sections were not rerun on this
release's layout, whose changes from release 1.4 are hold cells and their
wires; sign-off's sampled windows passed DRC on it.

What failed or went unchecked
-----------------------------

* ``make port-budgets``: 16 link hold bits short, open in ``signoff/pending``.
* ``make handoff`` of the record run, fixed after it as above.
* The top's V1 section on this release's GDS, and its other sections, as
  stated above.
* While the windowed V1 run was stopped, a kill of every KLayout process also
  ended some of the DRC windows of the top's release run in progress
  (15:20); see that run's verdict above.
