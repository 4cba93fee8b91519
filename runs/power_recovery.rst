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
