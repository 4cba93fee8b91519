release_1_3
===========

Release 1.3 is a new revision of the base layers of both levels. Each of the
slice's 32 banks takes its clock from a gate enabled by its registered access
enable (``runs/power_recovery.rst``), and ECO 1 of release 1.2 is in the RTL
and the main testbench, which is the locked one of release 1.2. The function
at the ports is release 1.2's. The top's clock stage moves late leaves of the
tree nearer the registers' mean (``runs/top_cts_late_leaves.rst``), and the
top takes each slice's power from the slice's own run.

The flow and layouts are those of commit 0e74e40. One ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit, with the sign-off
lock folder beside it, rebuilt both levels, ran the whole sign-off of the
slice and the top and then the own scripts, in 55 minutes. The final DEF files
are the same as those of the development build of the same sources (MD5
``02b6a18f`` for the slice, ``efdb2ad8`` for the top).

Whole runs
----------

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
   signoff: power-table: FAIL (log in build/signoff_logs/power-table.log)
   signoff: power-table-check: pass (log in build/signoff_logs/power-table-check.log)
   signoff: not signed off

The top's run is open on the drop of VDD alone:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 782 s
           fail drop/VDD: 2.1614 % (at most 1.5), 15.1 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           note: nothing fails under the pending row sde_top:ir:drop/VSS in signoff 1.6d: remove the row if its fault is mended

VSS passed at 1.4951%, and its row was removed from ``signoff/pending``
(commit 4a72b09). The top's power check reported
``each sde_slice counts with the 106.1 mW of its own run``, so the top now
follows the slice.

The project's power table failed on its own sum for the top, because the
top's configuration no longer types the slice's power and the script then
counted the slices at nothing (39.1 mW against sign-off's 463.3 mW). The
script now takes a hardened block's figure from its own sign-off report
(commit 4a72b09), and ``make power-table`` on the same build then passed:
463.3 mW, of which the slices 424.3 mW. The run also rewrote the generated
tables of ``doc/integration.rst`` (port budgets, clock figures) and
``runs/signoff.csv``, which were committed from it.

Release runs
------------

On the same build, each level's ``signoff run --release -j 8`` ran with its
own output folder (``build/signoff_release/LEVEL``), the slice's first.

The slice passes every release bar in 16 minutes. Its mutant score by the
main testbench alone, which binds at a release, is 26 of 30 (86.7%, at least
85%), so the row ``sde_slice_release_mutants`` that releases 1.0 to 1.2 kept
is removed from ``signoff/pending``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 964 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run took 32 minutes and fails on the ``tool:`` item of
VDD drop alone, which a release cannot leave open. Every other check passes,
levels included, since the slice's release run passes now:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 779 s
           fail drop/VDD: 2.1614 % (at most 1.5), 15.1 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 1893 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL sde_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The worst point is the middle of the north-east slice's M6 pin straps, as in
every release, so the row stays with release 1.3's figures. With the load
spread along the straps, ``make top-ir-spread`` reads at most 0.95% on the
same layout.

CI (``.ci/run``, ``make -j 4 ci``) passed in 700 s on a clean checkout of
commit 7896ca4 with an empty HOME, beside the top's release run, and built
final DEF files equal to these. The commits after 0e74e40 change records,
documents, the pending list and the power table script only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Slice power at TT
     - 219.9 mW
     - 106.1 mW (goal at most 140 mW)
   * - Block power at TT
     - 914.2 mW
     - 463.3 mW (goal at most 600 mW)
   * - Slice setup at SS / hold at FF
     - +24.8 ps / +7.1 ps
     - +23.5 ps / +8.5 ps
   * - Top setup at SS / hold at FF
     - +18.9 ps / +10.8 ps (ECO)
     - +7.6 ps / +10.9 ps
   * - Port skew of clk at SS, slice / top
     - 12.6 ps / 25.5 ps
     - 19.7 ps / 20.2 ps
   * - Flat timing worst setup (SS) / hold (FF)
     - +6.5 ps / +9.8 ps
     - +7.6 ps / +5.8 ps
   * - Slice registers against the top's at SS, flat
     - +4.1 to +5.6 ps
     - -2.8 to +0.9 ps
   * - Top drop at the slice pins, sign-off (VDD / VSS)
     - 4.46% / 3.07%
     - 2.16% / 1.50%
   * - Top drop with the load spread, worst area
     - 1.02%
     - 0.95%
   * - Slice drop (VDD / VSS)
     - 0.73% / 0.55%
     - 0.56% / 0.48%
   * - Hold cells, slice / top
     - 5,382 / 4,662
     - 5,525 / 4,938
   * - Slice synthesized cells / top synthesized cells
     - 43,226 / 27,046
     - 43,255 / 27,957
   * - Spare cells in the spine
     - 234 spares and 36 ties in 18 groups
     - 247 spares and 38 ties in 19 groups
   * - SLVT share, slice / top
     - 10.3% / 5.5%
     - 10.1% / 11.4%
   * - Mutants, slice (by the top testbench alone) / top
     - 28 of 30 (25 of 30) / 27 of 30, 17 of 20
     - 29 of 30 (26 of 30) / 26 of 30, 17 of 20
   * - Coverage, lines and branches, slice / top
     - 100%, 100% / 99.5%, 99.4%
     - 100%, 100% / 99.5%, 99.4%
