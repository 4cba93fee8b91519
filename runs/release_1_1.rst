release_1_1
===========

Release 1.1 is commit 5c135e8: the RTL frozen at eca9945, laid out by the
flow of that commit. Against release 1.0 it changes layout, constraints,
budgets, tests and scripts only. Its whole sign-off is one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of a6d9359, whose flow and
layouts are those of 5c135e8 (127.5 minutes, figures in ``runs/signoff.csv``
and the README). A clean checkout of fb7fc9a (5c135e8 with the records of
that run) was then built with ``make slice-handoff && make top-gds`` in 2.4
minutes. Its final DEF files are byte for byte those of the whole run (MD5
``cc6e4503`` for the slice, ``daa1b677`` for the top). On that build
``signoff run ... --release -j 8`` ran at each level, one after the other,
each with its own output folder. Under the release bars nothing may be open
and an extra testbench no longer counts.

Slice
-----

``signoff run signoff/sde_slice.toml --release -j 8`` took 16 minutes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 958 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         note: survivor 12 (all): rtl/sde_fft64.sv:171: u_pipe[0].u_datapath.u_fft.busy stuck at 1
         note: survivor 15 (all): rtl/sde_accum_ram.sv:18: u_pipe[1].u_datapath.u_accum.ram_write_enable stuck at 1 ...
         note: survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_pipe[0].u_datapath.u_fft.u_twiddle_1.index_pipe ...
         note: survivor 19 (all): rtl/sde_pipe.sv:82: 'sample_valid | window_busy | fft_busy | accum_busy' stuck at 1, ...
         note: survivor 31 (all): rtl/sde_twiddle_mult.sv:174: 'index_pipe[1] <= '0' inverted, ...
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=219.9 period_ns=0.714 setup_slack_ns=0.024789 hold_slack_ns=0.007102 ...
   SIGNOFF FAIL sde_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and the record check found every figure within
2% of ``runs/signoff.csv``. The top testbench now catches mutant 0, one low
bit of pipe 0's window product, with its run ``weak_flow``
(``runs/top_bench_low_amplitude.rst``), so the slice's score at the release
bar rose from 24 to 25 of 30. It needs 26. Survivors 12, 15 and 19 change
only a pipe's clock gating or an idle accumulator write, which no port
shows, and 17 and 31 are the reset-value survivors of
``runs/slice_mutants.rst``.

Top
---

``signoff run signoff/sde_top.toml --release -j 8`` took 30 minutes.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 745 s
         fail drop/VDD: 4.4561 % (at most 1.5), 31.2 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
         fail drop/VSS: 3.0667 % (at most 1.5), 21.5 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 1779 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail sde_slice: /var/cache/rel11/rel_slice/report.json says FAIL
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=914.16 period_ns=0.714 setup_slack_ns=0.018314 hold_slack_ns=0.010775 ...
   SIGNOFF FAIL sde_top (not signed off): 28 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults

At a release an open item fails. The top's static drop, which the whole run
leaves open under its two ``tool:`` rows, fails here with the figures of the
whole run. Sign-off 1.6d was tried again on this layout and still sinks each
slice's load at the middles of its pin straps. Levels follows the slice's
release verdict. Every other check passed, the mutants by the top
testbench alone (27 of 30 and 17 of 20, against 26 and 17 at release 1.0),
and the record check found every figure within 2% of ``runs/signoff.csv``.

Against release 1.0
-------------------

Release 1.0's figures are those of ``runs/release_1_0.rst`` and
``runs/signoff_closure.rst``. Release 1.1's come from its whole run, the
release runs above, ``make flat-timing`` and ``make port-budgets`` of the
whole run, and a count of the repair's hold cells in the final DEF files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS at SS, slice and top
     - +23.3 ps, +24.6 ps
     - +24.8 ps, +18.3 ps
   * - Hold WNS, slice (FF)
     - +11.7 ps
     - +7.1 ps (+32.6 ps at SS)
   * - Hold WNS, top (SS and FF)
     - +0.8 ps, +2.0 ps
     - +22.7 ps, +10.8 ps
   * - Flat timing, failing ends at the top's ports
     - 43 setup, 91 hold (worst -8.9 ps setup at SS, -2.3 ps hold at FF)
     - none (worst end +6.5 ps setup at SS, +9.8 ps hold at FF)
   * - Slice port bits below their budget in some placement
     - 23 bits, 45 checks
     - none
   * - Slice registers against the top's, flat, at SS and FF
     - -2.5 to -13.7 ps, -2.1 to -13.2 ps
     - +4.1 to +5.6 ps, +0.9 to +2.8 ps
   * - Hold cells from the repair, slice and top
     - 5,111 and 6,610
     - 5,382 and 4,662
   * - Spare cells in the spine
     - none
     - 270 (234 spares and 36 tie cells)
   * - Slice mutants caught at the release bar
     - 24 of 30
     - 25 of 30
   * - Power at TT, slice and top with its slices (estimates)
     - 219.85 mW, 913.5 mW
     - 219.9 mW, 914.2 mW
   * - Release verdict, slice and top
     - FAIL (mutants), FAIL (ir, levels)
     - FAIL (mutants), FAIL (ir, levels)

Verdict
-------

Sign-off's release bars still refuse release 1.1 at both levels, for the
same two reasons as release 1.0. The slice's own functions that no port
shows are checked by the slice testbench alone, which a release does not
count, and a release cannot leave the top's ``tool:`` IR item open. Both
stay listed in ``signoff/pending`` (``sde_slice_release_mutants``,
``sde_top:ir:drop/VDD`` and ``VSS``).

What was not run
----------------

The release runs drew the same DRC windows as the whole runs (52 for the
slice, 311 of 1,554 for the top). The whole-layout DRC of the flow's deck
was not run again on release 1.1.
