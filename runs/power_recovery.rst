power_recovery
==============

Release 1.2 draws 219.9 mW in each slice and 914.2 mW in the block at TT on
the sustained workload. This record splits those figures by class and by
unit, gives each bank's activity, and follows each measure of release 1.3
with what it saved and what it cost.

The tables come from ``make power-table``, which reads a level's sign-off
run: the instance table (``power/instances.tsv``), the workload's pin
activity (``activity/activity.tcl``), the macros' Liberty views and the
fixed per-macro figures of the level's configuration. A macro's clock pin
power is its clock pin's transitions per second times the Liberty energy
per transition, and the rest of its dynamic power counts as accesses. Cells
whose name carries no unit (synthesized logic, repair buffers) are given the
unit of the first named register or macro that they drive. The classes must
add up to sign-off's figure within 1% or the target fails
(``make power-table-check`` drops the largest instance from a copy and sees
it fail). All macro figures rest on the kit's abstract SRAM and register file
views, which are typical only, so every figure here is an estimate.

Before: release 1.2
-------------------

Both tables are from the whole sign-off runs of release 1.2's
``make signoff SIGNOFF_FLAGS=--record`` (commit 0a4c30e, runs/release_1_2.rst).
The top carries each slice at the 218.7 mW typed into its configuration.

.. list-table:: Power by class at TT, mW
   :header-rows: 1

   * - Class
     - Slice
     - Share
     - Top
     - Share
   * - Macro clock pins
     - 134.4
     - 61.1%
     - 0.6
     - 0.1%
   * - Macro accesses
     - 0.1
     - 0.0%
     - 0.0
     - 0.0%
   * - Fixed per-macro figure
     - 34.4
     - 15.6%
     - 7.5
     - 0.8%
   * - Slices, as typed
     -
     -
     - 874.8
     - 95.7%
   * - Registers
     - 23.9
     - 10.8%
     - 14.7
     - 1.6%
   * - Clock tree and gates
     - 7.0
     - 3.2%
     - 6.0
     - 0.7%
   * - Other cells
     - 15.7
     - 7.1%
     - 10.1
     - 1.1%
   * - Leakage, cells and macros
     - 4.5
     - 2.0%
     - 0.4
     - 0.0%
   * - Total
     - 219.9
     -
     - 914.2
     -

Of the slice's macro clock pin power, 120.6 mW is the 32 banks' (3.77 mW
each) and 13.8 mW the two accumulator register files'. Leakage is almost all
the macros' (0.129 mW each).

.. list-table:: Slice power by unit at TT, mW
   :header-rows: 1

   * - Unit
     - mW
   * - Banks, with their fixed figure
     - 157.6
   * - Pipes: FFT
     - 28.6
   * - Pipes: accumulators, with their fixed figure
     - 17.5
   * - Clock tree
     - 7.0
   * - Pipes: power and peak
     - 3.6
   * - Pipes: window
     - 2.9
   * - Ports and unattributed buffers
     - 0.8
   * - Pipes: own registers
     - 0.6
   * - Loader
     - 0.5
   * - Crossbar
     - 0.4
   * - Pipes: spectrum links
     - 0.3
   * - Sequencer
     - 0.1

.. list-table:: Top power by unit at TT, mW
   :header-rows: 1

   * - Unit
     - mW
   * - Four slices, as typed
     - 874.8
   * - Spine: velocity path, with the trackers
     - 15.3
   * - Frame-bus stations
     - 13.3
   * - Clock tree
     - 6.0
   * - Spine: ingest
     - 3.1
   * - Ports and unattributed buffers
     - 0.9
   * - Spine: settings
     - 0.6
   * - Spine: core bridge
     - 0.1

Bank activity
-------------

Every bank is accessed in 6.19% of the workload's cycles (5.72% reads,
0.48% writes), the same share in all 32 banks, because the sequencer reads
every bank of a set in the same cycles and the loader writes a beat to the
banks of the other set. The clock pin of every bank runs in every cycle.

.. code-block:: text

   bank          access   write    read  clocked     mW
   set 0 bank  0   6.19%   0.48%   5.72%  100.04%   3.90
   ...
   set 1 bank 15   6.19%   0.48%   5.72%  100.04%   3.90

   32 banks, access 6.19% to 6.19% of cycles, mean 6.19%

Where the power goes
--------------------

The banks' clock pins are 55% of the slice, and 94% of that is spent in
cycles in which the bank is neither read nor written. Gating each bank's
clock with its registered access enable is the measure with the largest
return, and the slice's goal of 140 mW cannot be met without it. The fixed
per-macro figure is the specification's and no design change moves it. The
accumulators' register files are read and written in 68.6% of the cycles,
and their clock is the pipe's gated clock, which runs in 91.6%.

Measure 1: bank clock gates
---------------------------

Each bank now takes its clock from a gate enabled by the register that drives
its chip enable (specification, section Resets and clock gates; design
review, section Bank clock gating review). A bank's clock pin then runs in
6.20% of the cycles instead of 100.04%, and its power falls from 3.90 mW to
0.36 mW. The figures below are from the development build's sign-off runs
(slice whole run, top ``--only power``) and are estimates like those above.

.. list-table:: Power by class at TT after the bank gates, mW
   :header-rows: 1

   * - Class
     - Slice
     - Share
     - Change
   * - Macro clock pins
     - 21.3
     - 20.1%
     - -113.1
   * - Macro accesses
     - 0.1
     - 0.1%
     - 0.0
   * - Fixed per-macro figure
     - 34.4
     - 32.4%
     - 0.0
   * - Registers
     - 24.0
     - 22.6%
     - +0.1
   * - Clock tree and gates
     - 6.3
     - 6.0%
     - -0.7
   * - Other cells
     - 15.6
     - 14.7%
     - -0.1
   * - Leakage
     - 4.5
     - 4.2%
     - 0.0
   * - Total
     - 106.1
     -
     - -113.8

The clock tree lost 0.7 mW because 32 gates with one short output net each
replaced the banks' leaf nets, which the free clock had driven in every
cycle. The banks' unit, fixed figure included, fell from 157.6 mW to
44.6 mW. The top takes each slice at the 106.1 mW of the slice's own run and
reads 463.3 mW for the block, so both goals are met: 106.1 mW against 140 mW
and 463.3 mW against 600 mW.

The cost: the bank read into the crossbar's pipe registers keeps +58.3 ps of
setup slack at SS instead of +89.8 ps, the slice's worst setup slack is
+23.5 ps (+24.8 ps at release 1.2) and its worst hold slack +8.5 ps at FF
(+7.1 ps). The slice gained 143 hold cells (5,525 against 5,382) and 17 um2
of cell area (19,471 um2 against 19,454 um2 in the flow's report), with the
outline unchanged.

Classes above 5% after the bank gates
-------------------------------------

Every class of the slice above 5% of its power was looked at again. The top
spends 91.6% of its power in the four slices, and none of its own classes
reaches 5% (registers 14.7 mW, 3.2%), so its measures are the slice's.

Fixed per-macro figure, 34.4 mW (32.4%)
   The specification's figure for each macro instance. No design change
   moves it, so no measure was taken.

Registers, 24.0 mW (22.6%)
   Two thirds of it is in the FFT stages, whose delay lines shift at every
   edge of the pipe clock: their data inputs change in 43% of the clocked
   cycles, and the pipe clock already stops when the pipe is idle (it runs
   in 91.7% of the cycles). The groups that hold their value while clocked
   are few and small: the pipes' tag queues (192 flops, 0.28 mW, whose data
   never changes on the workload), the banks' address registers on the free
   clock (256 flops, 0.56 mW) and the input data registers (128 flops,
   0.26 mW). Gating all of them would save at most 1.1 mW (1% of the slice),
   against another change to the clock structure, so no measure was taken.

Macro clock pins, 21.3 mW (20.1%)
   7.5 mW of it is the gated banks' and 13.8 mW the accumulators' register
   files'. Their two clock pins follow the pipe clock (91.7% of the cycles)
   and their read and write enables are high in 68.6% of the cycles, so
   gating each clock pin with its enable would save at most 25% of 13.8 mW,
   3.4 mW (3% of the slice). It was not taken in this release because it is
   a second change to the clock structure, on enables that the accumulator
   forms in the same cycle, for a figure that the goal does not need. It is
   the next candidate.

Other cells, 15.6 mW (14.7%)
   The layout's power recovery (``repair_timing -recover_power 50`` after the
   clock tree's hold repair, with and without a setup margin of 10 ps) was
   run on the development slice and changed no cell. Of this class, 7.7 mW
   is in x1 cells and 6.2 mW in x2 cells, which are the smallest sizes that
   the flow allows (the platform's xp and x1p cells are barred to ease
   routing). The change was not kept.

Clock tree and gates, 6.3 mW (6.0%)
   The tree is built from ``BUFx12_ASAP7_75t_L`` alone, with the skew bound
   to 30 ps, and the top balances each slice by the insertion delay of its
   timing views (run record ``top_clock_balance``). A tree of smaller buffers
   would change both and reopen the top's clock balance for at most part of
   6.3 mW, so no measure was taken.

Leakage, 4.5 mW (4.2%), stays below 5%; 4.4 mW of it is the macros' own.
