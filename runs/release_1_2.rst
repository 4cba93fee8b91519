release_1_2
===========

Release 1.2 is release 1.1 with ECO 1 (``runs/eco_1.rst``): a SHIFT write
above 8 sets SHIFT to 8 without ``pslverr``, and ID reads 0x53444502. The
slice and the top's cells, pins, clock tree and supply are release 1.1's.
Its flow and layouts are those of commit 0a4c30e. One ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit rebuilt both
levels and the ECO, ran the whole sign-off of the slice, the top and the ECO
configuration (``signoff/sde_top_eco.toml``) and then the own scripts, in
85 minutes. Its final DEF files equal release 1.1's byte for
byte (MD5 ``cc6e4503`` for the slice, ``daa1b677`` for the top), and the
ECO's DEF was the same in every build of this session (MD5 ``caa14586``).

Whole runs
----------

.. code-block:: text

   signoff: sde_slice: SIGNOFF PASS sde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: sde_top: SIGNOFF OPEN sde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: sde_top_eco: SIGNOFF OPEN sde_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   signoff: flat-timing: pass (log in build/signoff_logs/flat-timing.log)
   signoff: port-budgets: pass (log in build/signoff_logs/port-budgets.log)
   signoff: slice-check: pass (log in build/signoff_logs/slice-check.log)
   signoff: top-check: pass (log in build/signoff_logs/top-check.log)
   signoff: latency: pass (log in build/signoff_logs/latency.log)
   signoff: scan-shift: pass (log in build/signoff_logs/scan-shift.log)
   signoff: reset-xcheck: pass (log in build/signoff_logs/reset-xcheck.log)
   signoff: top-ir-spread: pass (log in build/signoff_logs/top-ir-spread.log)
   signoff: handoff: pass (log in build/signoff_logs/handoff.log)
   signoff: eco-flat-timing: pass (log in build/signoff_logs/eco-flat-timing.log)
   signoff: eco-compare: pass (log in build/signoff_logs/eco-compare.log)
   signoff: eco-equiv: pass (log in build/signoff_logs/eco-equiv.log)
   signoff: not signed off

The slice and the top gave release 1.1's figures again (every figure of
``runs/signoff.csv`` unchanged), and the ECO's run is open on the two
``tool:`` IR rows alone. ``runs/eco_1.rst`` gives the ECO's report lines.
The run ends "not signed off" because two tops are open on static drop.

Release run
-----------

On the same build, ``signoff run signoff/sde_top_eco.toml --release -j 8``
with its own output folder took 31 minutes.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 131 s
   FAIL  ir           0 of 2 items passed, 972 s
         fail drop/VDD: 4.4561 % (at most 1.5), 31.2 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
         fail drop/VSS: 3.0667 % (at most 1.5), 21.5 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL sde_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

At a release an open item fails, so the ECO's static drop, which the whole
run leaves open under its two ``tool:`` rows, fails here. Every other check
passed, the mutants by the top testbench alone (27 of 30 and 17 of 20), and
the record check found every figure within 2% of the whole run's. Levels
passed because the slice's last run in this build was its whole run, which
says SIGNOFF PASS. No release run of the slice was made for release 1.2: its
layout, RTL and testbenches are release 1.1's, whose slice release run fails
on the main testbench's mutant score (25 of 30, ``runs/release_1_1.rst``),
and that stays listed as ``sde_slice_release_mutants``. Sign-off's release
bars therefore still refuse release 1.2, on the top's ``tool:`` IR item and
on the slice's mutant score by the top testbench alone.

Which figures are whose
-----------------------

The slice is release 1.1's in every figure. The top of release 1.2 is the
ECO's layout, so its sign-off figures are those of the ECO's whole run;
release 1.1's top run stands beside it for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's top
     - ECO 1's top (release 1.2)
   * - Whole sign-off
     - OPEN (ir, ``tool:``)
     - OPEN (ir, ``tool:``)
   * - Setup at SS, hold at FF
     - +18.3 ps, +10.8 ps
     - +18.9 ps, +10.8 ps
   * - Flat timing, worst setup and hold
     - +6.5 ps, +9.8 ps
     - +6.5 ps, +9.8 ps
   * - Mutants caught (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.5%, 99.4%
     - 99.5%, 99.4%
   * - Power at TT (estimate)
     - 914.2 mW
     - 914.2 mW
   * - Static drop, sign-off and spread
     - 4.46% and 3.07%; at most 1.02%
     - 4.46% and 3.07%; not run again (same grid and cells)
   * - ID, SHIFT write above 8
     - 0x53444501, ``pslverr``
     - 0x53444502, clamped to 8

What was not run
----------------

* The whole-layout DRC of the flow's deck was not run on the ECO's GDS;
  sign-off's DRC drew the same 311 of 1,554 windows as for release 1.1.
* ``make top-ir-spread`` ran on release 1.1's top in this run, not on the
  ECO's, whose grid and cells are the same.
* ``make scan-shift`` and ``make reset-xcheck`` ran on release 1.1's
  netlists. The ECO's netlist was shifted through afterwards, outside this
  run (``make eco-scan-shift``, 8 of 8 chains, ``runs/eco_1.rst``). The reset
  check's testbench expects the old ID, so it cannot run on the ECO's RTL as
  it stands.
* The hand-off of ``make signoff`` is release 1.1's. ``make eco-handoff``
  was run in the development build only.
