top_bench_low_amplitude
=======================

At a release only the slice's main testbench counts, which is the top
testbench with the slice where it stands. It caught 24 of the slice's 30 drawn
mutants (80%, at least 85%), and one of the six it missed is a datapath fault
that a port can show: mutant 0, bit 2 of pipe 0's second window partial
product of the real part stuck at 1 (``rtl/sde_window.sv:110``,
``re_part[1]``, coefficient bits 9 to 5). The slice testbench catches it by
comparing every spectrum bin.

Cause
-----

The stuck bit adds 128 to the window's sum before the shift by 15 whenever
that bit of the product is low. A windowed sample then comes out one LSB high
if its sum lies within 128 below a rounding step. Over all 16-bit samples and
window positions that happens for 0.17% of them. For samples of at most 16 LSB
it never happens, and up to 64 LSB for 0.07%. The change reaches pipe 0's
angles 0 and 1 in every slice.

One LSB in one windowed sample moves a bin's summed power by about the square
root of that power, so a record changes only when a bin whose crossing of the
floor changes the finder's result lies that close to the floor. The reference
model, with the stuck bit added to its window for the I samples of angles 0
and 1, changes thousands of bins in every committed case (7,857 in ``basic``)
and no record at all:

.. list-table::
   :header-rows: 1

   * - Case
     - Records
     - Records changed by mutant 0
   * - basic, saturation, same_region, noflow, ties
     - 192 each
     - 0
   * - workload
     - 768
     - 0
   * - settings (both bundles)
     - 384 each
     - 0
   * - malformed
     - 144
     - 0

Small flow alone does not help. In the model, random flow of 60 to 150 LSB
with 20 to 60 LSB of noise changed at most 2 of 192 windows, with the floor at
any percentile from 50 to 99 of the bin powers, because samples that small
seldom reach the stuck bit's range.

Fix
---

The new case ``weak_flow`` (``model/gen_cases.py``, ``tests/cases/weak_flow/``)
keeps the samples large and the deciding bins weak. Its four blocks (regions
30, 2090, 4150 and 6120) carry flow of about 3 LSB with 0.7 LSB of noise
beside wall clutter of 5,600 to 8,000 LSB near DC, whose phase swings by
0.3 rad. The generator puts the floor at the percentile of the bin powers where
the most finder decisions change when it moves by 2%. That is 321, where 128
of the 768 decisions move. The model then changes 31 of the 192 records under
mutant 0.

The new run ``weak_flow`` of ``tb/sde_tb.sv`` programs the case's settings and
checks every record and tracker word, as ``saturation`` and ``same_region``
do. It is the eleventh run in ``designs/sde_top.json``,
``designs/sde_slice.json`` and ``make bench``, and takes 31,923 cycles, 0.7 s
in the Verilator build of the bench check and 1.3 s in four states.

The mutant check's run of mutant 0 now fails in ``weak_flow``:

.. code-block:: text

   [5865] ERROR record 0408482a05ca38fa (region 2090 window 2 slice 1 vx 14586 vz 1482 noflow 0000 sat 0 peak 1), expected 0400482a05493e2a (region 2090 window 2 slice 0 vx 15914 vz 1353 noflow 0000 sat 0 peak 1)
   [6385] ERROR record 0000a01e07031b78 (region 30 window 5 slice 0 vx 7032 vz 1795 noflow 0000 sat 0 peak 0), expected 0400a01efffd641d (region 30 window 5 slice 0 vx 25629 vz -3 noflow 0000 sat 0 peak 1)
   BENCH FAIL

Mutant figures
--------------

A release run refuses ``--only`` (``SIGNOFF ERROR: a release runs every
check: drop --only``), and a whole release run needs the layouts, which the
build folder of this work did not hold. The figure that binds at a release
was therefore read from the note of the mutant check, which counts the main
testbench alone. Before is a clean checkout of commit 5d9a699, after is commit
fde6dfb:

.. code-block:: text

   signoff run signoff/sde_slice.toml --only mutants -j 3 --out ...   (5d9a699, 551 s)
   signoff run signoff/sde_slice.toml --only mutants -j 4 --out ...   (fde6dfb, 390 s)

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 390 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_pipe[0].u_datapath.u_fft.u_twiddle_1.index_pipe (Yosys's $memwr_v2, pin DATA, bit 0 of 6)
           note: survivor 31 (all): rtl/sde_twiddle_mult.sv:174: 'index_pipe[1] <= '0' inverted, in the logic of u_pipe[1].u_datapath.u_fft.u_twiddle_1.index_pipe
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (5d9a699)
     - After (fde6dfb)
     - Bar
   * - All mutants, both testbenches
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - All mutants, top testbench alone
     - 24 of 30 (80.0%)
     - 25 of 30 (83.3%)
     - 85% at a release
   * - Control mutants, top testbench alone
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 70%
   * - Missed by the top testbench
     - 0, 12, 15, 17, 19, 31
     - 12, 15, 17, 19, 31
     -

The draw is the same in both runs, because the RTL did not change. The release
bar needs 26 of 30, so ``sde_slice_release_mutants`` stays in
``signoff/pending`` with the new figure. Mutants 12, 15 and 19 change only
the slice's clock gating and accumulator write cycles, which the slice
testbench checks with probes that sign-off refuses in a main testbench
(``runs/slice_mutants_gating.rst``). Mutants 17 and 31 survive both
testbenches (``runs/slice_mutants.rst``).

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Command (commit fde6dfb)
     - Result
   * - ``signoff run signoff/sde_top.toml --only design,bench -j 4``
     - design 14 of 14, bench 15 of 15 items, 11 runs (at most 12), 60 s
   * - ``signoff run signoff/sde_slice.toml --only lock,design,bench -j 4``
     - design 14 of 14, bench 14 of 14 items, lock N/A (no lock folder
       beside this checkout), 57 s
   * - ``make bench-four-state``
     - 11 passed, 0 failed
   * - ``make slice-bench``, ``make slice-bench-four-state``
     - 4 passed, 0 failed, each
   * - ``python3 -B model/test_model.py --cases tests/cases``
     - all checks passed, nine cases
   * - ``weak_flow`` with seeds 2 to 5 and random starts, in the mutant
       check's Verilator build, without a mutant and with mutant 0
     - 4 of 4 pass, 4 of 4 fail

The other eight cases, generated again from the same generator, are equal to
the committed files.

What was not run
----------------

The top's own coverage and mutant checks and the gate-level runs of both
levels were not run with the new run. Nor was a whole release run of either
level. The model's figures for mutant 0 come from its window alone, not from
the RTL, and the simulator's run stops after 20 errors, so the 31 changed
records were not all seen in simulation.
