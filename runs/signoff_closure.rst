signoff_closure
===============

The closing sign-off of both levels: ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit f20406c, which built the slice (8 threads) and
the top (6 threads) from the RTL frozen at eca9945, ran the whole sign-off of
each level, flat timing, the own checks, the netlist simulations and the
top's spread drop check. An earlier build of the same flow scripts in another
checkout gave byte-identical DEF files of both levels. The two whole
runs took 38 and 61 minutes and recorded their figures in
``runs/signoff.csv``.

The last step, ``make handoff``, stopped on a folder that its abstract rule
had not made (commit 4eac240 mends it); ``make handoff`` then passed in the
same build, its Liberty check within 0.71 ps at SS, 0.68 ps at TT. From an
empty build folder on a clean checkout of commit 40b8672, ``make handoff``
built both levels and all 25 files with their manifest in 394 s.

.. code-block:: text

   SIGNOFF PASS sde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1815 s
         fail drop/VDD: 4.4561 % (at most 1.5), 31.2 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
         fail drop/VSS: 3.0661 % (at most 1.5), 21.5 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3655 s
         note: the deck ran on 311 of the die's 1554 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN sde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, freeze
     - Slice, closure
     - Top, freeze
     - Top, closure
   * - Verdict
     - OPEN (mutants)
     - PASS
     - FAIL (drc, clocks)
     - OPEN (ir, ``tool:``)
   * - Setup, func at SS (ps)
     - +23.3
     - +23.3
     - +23.2
     - +24.6
   * - Hold, worst corner (ps)
     - +11.7
     - +11.7
     - +8.8
     - +0.8
   * - Clock slew at TT (ps, limit 60)
     - 33.2
     - 33.2
     - 63.6
     - 28.7
   * - Port skew of clk at SS (ps, limit 35.7)
     - 7.0
     - 7.0
     - 27.7
     - 24.2
   * - DRC markers judged
     - 0
     - 0
     - 14 (M4.S.2)
     - 0
   * - Mutants, all and control
     - 25/30, 20/20
     - 28/30, 20/20
     - 26/30, 17/20
     - 26/30, 17/20
   * - Static drop, VDD and VSS (%)
     - 0.81, 0.63
     - 0.81, 0.63
     - 4.46, 3.07
     - 4.46, 3.07
   * - Power at TT (mW, estimate)
     - 219.8
     - 219.8
     - 913.2
     - 913.5

The slice's run drew the same 52 of 256 DRC windows as at the freeze, and a
run of its DRC alone with ``--seed 2`` drew 52 others, which passed too. The
classes that closed and their causes are in ``slice_mutants_gating``,
``slice_pdn_bank_vias``, ``top_cts_tracker_leaves``, ``top_equiv`` and
``floorplan_fixed_outlines``.

Own checks of the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass in func and shift, no failing end in or across the slices
       (``flat_timing``)
   * - ``make slice-check top-check latency``
     - pass; 15 cycles of velocity latency
   * - ``make scan-shift reset-xcheck``
     - pass; 4 slice and 8 top chains, every control output known
   * - ``make top-ir-spread``
     - pass; at most 1.024% (VSS, north strip), 0.299% and 0.329% at the
       slice pins
   * - ``make handoff``
     - pass after commit 4eac240, 25 files and a manifest

CI (``.ci/run`` with an empty HOME) on a clean checkout of commit b5cde99,
which holds these records and the same flow, passed in 1,034 s, and its
builds of both levels gave DEF files byte-identical to the ones signed off
here, since each level's stages now run on a fixed thread count.

Open: the top's static drop, where sign-off sinks each slice's load at the
middles of its pin straps (the two ``tool:`` rows of ``signoff/pending``).
The top's worst hold, +0.8 ps at SS on the ingest input ``s_axis_tdata[69]``,
passes with little to spare. Not run on this layout: the top's full set of
DRC windows (sign-off drew 311 of 1,554) and ``make flat-timing-check``.
