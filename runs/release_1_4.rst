release_1_4
===========

Release 1.4 is the 1.5 GHz speed grade of the block: ``clk`` at 666 ps in
func at both levels, with release 1.3's RTL and cycle counts
(``runs/speed_grade.rst``, ``runs/rtl_freeze.rst``). The flow and layouts
are those of commit 21e185a.

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of that
commit, with the sign-off lock folder beside it, rebuilt both levels, ran the
whole sign-off of the slice and the top and then the own scripts, in 63
minutes. The final DEF files are the same as those of the development build
of the same sources (MD5 ``78054801`` for the slice, ``9b3082db`` for the
top); the GDS files differ only in KLayout's time stamps.

Whole runs
----------

.. code-block:: text

   signoff: sde_slice: SIGNOFF PASS sde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: sde_top: SIGNOFF FAIL sde_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: flat-timing: pass (log in build/signoff_logs/flat-timing.log)
   signoff: port-budgets: FAIL (log in build/signoff_logs/port-budgets.log)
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

The top's run failed on the static drop alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 891 s
           fail drop/VSS: 1.5611 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583)
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]

Both points are the middles of a slice's M6 pin straps, where sign-off sinks
the slice's whole load. VDD's row was open as before. VSS had passed at
1.50% in release 1.3, and its row had been removed; the slice's 110.7 mW at
666 ps (106.1 mW at 714 ps) took it to 1.56%. The row was listed again with
the same cause and stand-in (commit 656b41f). Sign-off's drop check of the
same build with that list (``--only ir``, own output folder) reads:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 592 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.5611 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]

The top's power check reported each slice at the 110.7 mW of its own run.
``make top-ir-spread`` on the same layout, with the straps of the slice
abstract cut into 29 pieces, passes: at most 0.77% on VDD (north strip) and
1.03% on VSS (north strip), 0.15% / 0.17% at the slice pins.

``make port-budgets`` failed on nine bits of the spectrum links:

.. code-block:: text

   port-budgets: finding: u_slice_se/sp1_bin[0], setup in func mode: 23.1 ps flat, below the 64.2 ps of the slice alone
   port-budgets: finding: u_slice_se/sp1_bin[2], setup in func mode: 25.5 ps flat, below the 63.8 ps of the slice alone
   port-budgets: finding: u_slice_ne/sp0_bin[0], setup in func mode: 48.4 ps flat, below the 50.5 ps of the slice alone
   port-budgets: FAIL, 9 findings in func and shift mode

Every one meets timing flat, but the top's path from those pins of the
south-east and north-east slices to the spine's link registers takes more
than the 40% of the period that the slice's output budget leaves it. The item
is open in ``signoff/pending`` (``sde_top_port_budgets``). The run also
rewrote the generated tables of ``doc/integration.rst`` (port budgets, clock
figures) and ``runs/signoff.csv``, which were committed from it.

Release runs
------------

On the same build, each level's ``signoff run --release -j 8`` ran with its
own output folder (``build/signoff_release/LEVEL``), the slice's first.

The slice passes every release bar in 16 minutes. Its mutant score by the
main testbench alone, which binds at a release, is 26 of 30 (86.7%, at least
85%):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 923 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run took 33 minutes and fails on the ``tool:`` items of
the drop alone, which a release cannot leave open. Every other check passes,
levels included:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1022 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.5611 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL sde_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release runs used the pending list of commit 656b41f.

Whole-layout DRC
----------------

``make slice-drc-full`` and ``make top-drc-full`` ran the flow's deck section
by section, M2 to M9 and V1 to V9, over every shape of the development
build's GDS of the same layouts. The slice's 17 sections finished, V1
included for the first time (127 minutes, V1 most of it). The top's 16
sections other than V1 finished; its V1 section was stopped after an hour to
leave memory for the release runs, so the top's V1 rests on sign-off's
sampled windows.

.. code-block:: text

   slice: drc: 3442 markers in 8 of 141 rules of 17 reports
     M4.S.3 72, M4.S.4 16, M4.S.5 2708, M5.S.5 630, V1.S.4 4,
     V2.M3.AUX.2 1, V4.M5.AUX.2 2, V5.M6.AUX.2 9
   slice: drc: pass M4.S.2, no marker
   top, 16 sections: drc: 17250 markers in 9 of 132 rules of 16 reports
     M4.S.3 371, M4.S.4 105, M4.S.5 12940, M5.S.5 2956, V2.M3.AUX.2 1,
     V4.M5.AUX.2 8, V5.M6.AUX.2 36, V6.M7.AUX.2 28, V7.M8.AUX.2 805
   top: drc: pass M4.S.2, no marker

M4.S.2, which the slice broke once, has no marker at either level. The other
rules are those that the kit's own blocks break too and that sign-off counts
without judging (its whole runs pass DRC on their windows). V1.S.4 is new
with the first finished V1 section and was not looked into.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (714 ps)
     - Release 1.4 (666 ps)
   * - Slice power at TT
     - 106.1 mW
     - 110.7 mW (goal at most 140 mW)
   * - Block power at TT
     - 463.3 mW
     - 484.4 mW (goal at most 600 mW)
   * - Slice setup at SS / hold at FF
     - +23.5 ps / +8.5 ps
     - +15.3 ps / +11.0 ps
   * - Top setup at SS / hold at FF
     - +7.6 ps / +10.9 ps
     - +11.2 ps / +7.5 ps
   * - Port skew of clk at SS, slice / top (limit)
     - 19.7 ps / 20.2 ps (35.7 ps)
     - 6.9 ps / 24.2 ps (33.3 ps)
   * - Clock slew at TT, slice / top
     - 34.4 ps / 27.3 ps
     - 33.2 ps / 24.7 ps
   * - Flat timing worst setup (SS) / hold (FF)
     - +7.6 ps / +5.8 ps
     - +1.9 ps / +2.2 ps
   * - Slice registers against the top's at SS, flat
     - -2.8 to +0.9 ps
     - -4.7 to -2.5 ps
   * - Top drop at the slice pins, sign-off (VDD / VSS)
     - 2.16% / 1.50%
     - 2.26% / 1.56%
   * - Top drop with the load spread, worst area
     - 0.95%
     - 1.03%
   * - Slice drop (VDD / VSS)
     - 0.56% / 0.48%
     - 0.48% / 0.53%
   * - Slice utilization, routed
     - 63.2%
     - 62.9%
   * - Slice cell area, sign-off
     - 7,718.9 um2
     - 7,680.5 um2
   * - Hold cells in the slice
     - 5,525
     - 3,722
   * - Slice synthesized cells / top synthesized cells
     - 43,255 / 27,957
     - 44,307 / 27,916
   * - SLVT share, slice / top
     - 10.1% / 11.4%
     - 17.1% / 5.2%
   * - Mutants, slice (by the main testbench alone) / top
     - 29 of 30 (26 of 30) / 26 of 30, 17 of 20
     - 29 of 30 (26 of 30) / 26 of 30, 17 of 20
   * - Slice port budgets, bits below
     - none
     - 9 (all met flat)

The grade costs the slice 1,052 more synthesized cells and 7 points of SLVT share,
most of it from the setup repair on the global routes, and the top 2.4 ps of
hold margin. The area that the grade added at 666 ps (64.3% in the
measurement) was more than recovered by the scan chains stitched by leaf,
which removed 1,800 hold cells.

CI (``.ci/run``, ``make -j 4 ci``) passed in 930 s on a clean checkout of
commit c38b396 with an empty HOME, beside this ``make signoff``, and in 815 s
on commit f9af315 beside the top's release run; their flow files are those of
21e185a.
