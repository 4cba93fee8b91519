slice_mutants_gating
====================

The slice's mutant check caught 25 of its 30 drawn mutants and needed 26
(``runs/slice_mutants.rst``). Three of the five survivors changed only when a
pipe works, never what it sends. Mutants 12 (``u_fft.busy`` of pipe 0 stuck
at 1) and 19 (the busy terms of pipe 0's ``pipe_active`` stuck at 1) keep pipe
0's clock running through idle cycles. Mutant 15 ties the write enable of pipe
1's accumulator register file high. No output changes in any of them, and the
slice testbench checked only outputs, so neither the clock gating nor the write
cycles of the accumulator were tested.

Fix
---

The specification now states both functions cycle by cycle (Karst-SDE
specification, sections Slice and Clocks, resets and modes), with numbers
taken from the frozen RTL. A pipe clock has an edge in cycle n exactly when its
link carries a bin from n - 1 to n + 275. The loader's write clock has an edge
exactly one cycle after each cycle with ``ld_valid`` high. Pixel k writes its
sum of a bin 64 (3 - k) - 1 cycles before pixel 3's sum of that bin leaves, and
no other cycle writes. Every gated clock runs through a reset.

``tb/sde_slice_tb.sv`` checks these relations in all four runs. Probes
are bound into every ``ICGx1_ASAP7_75t_R`` and ``fakeregfile_64x64`` of the
slice. They count gated clock edges and writes, and find their pipe from their
own instance path. The bind goes by cell type because the mutant check
simulates a flattened slice, where only cells and macros keep their instances
and a hierarchical name into the pipes would not resolve. The testbench fails
a run when it does not find exactly one gate per pipe and for the loader and
one register file per pipe, so the checks cannot skip silently. A pipe clock
cycle is judged 275 cycles late, once the bins that justify it have left, and
a write cycle 191 cycles late. Cycles up to two edges after a reset, and those
whose look-ahead reaches into a reset, are left out of these relations. In
reset, every gated clock must have an edge and no register file may be
written, from the second edge of the reset on.

Each run now ends with its own count, for example the ``hold`` run:

.. code-block:: text

   [116188] clocks: 78794 stopped and 153560 running pipe clock cycles, 116177 loader clock cycles, 8 reset cycles checked
   [116188] accumulators: 232358 pipe cycles checked for writes
   [116188] run hold: 3 blocks done, 576 spectra and 36864 bins checked, 5 credits, 0 errors

What was run
------------

``make slice-bench`` (four threads, build folder outside the checkout) and
``make slice-bench-four-state`` pass all four runs on the RTL. The runs also
pass in Verilator from zeros, ones and random register contents
(``--x-initial unique``, ``+verilator+rand+reset+0``, ``1`` and ``2``), on the
RTL and on a netlist of the slice flattened by Yosys, where the probes report
the same three gates and two register files.

Each new check was then seen to fail. The patches in ``tests/mutants/`` for
mutants 12, 15 and 19 were applied to scratch copies of the RTL by
``scripts/mutant_proofs.py prepare``, and the bench was built on each copy
with the simulator's build that ``make slice-bench`` uses. Further scratch
copies broke one gate or write enable each. Every run of every copy failed,
and the unchanged copy passed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First errors
   * - Mutant 12, mutant 19
     - ``pipe 0 clock: edge in cycle 12 with no bin on its link from 1 cycles before to 275 after``
   * - Mutant 15
     - ``pipe 1 accumulator: write in cycle 2 of a reset``, then ``write in cycle 10 with no bin on its link 63, 127 or 191 cycles later``
   * - Pipe gate without the reset term
     - ``pipe 0 clock: no edge in cycle 2 of a reset``
   * - Loader gate enabled in every cycle
     - ``loader write path clock: edge 1 in cycle 12 after ld_valid 0``
   * - Register file write enable tied low
     - ``pipe 0 accumulator: no write in cycle 1188, though its link carries a bin 63, 127 or 191 cycles later``
   * - Pipe gate without ``sp_valid``, or with only the sample and window terms
     - ``pipe 0 clock: no edge in cycle ... with a bin on its link ...``, seen with the error limit raised in a copy of the testbench, because the spectrum checks stop the run first
   * - Bind statements removed
     - ``pipe 0: 0 clock gates found, expected one``
   * - Probe looking for a wrong pipe name
     - ``4 probes outside a pipe or the loader``

Then ``signoff run signoff/sde_slice.toml --only mutants -j 4`` ran on commit
a30a2f1 with the changed testbench in the working tree (447 s). It catches
mutants 12, 15 and 19 in the slice testbench's runs, with the errors above,
and every run without a mutant passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``slice_mutants``)
     - After
   * - Mutants, all
     - 25 of 30 (83.3%)
     - 28 of 30 (93.3%)
   * - Mutants, control
     - 20 of 20
     - 20 of 20
   * - Survivors
     - 12, 15, 17, 19, 31
     - 17, 31
   * - All mutants by the top testbench alone
     - 80.0%
     - 80.0%

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 447 s
           fail pending/all: nothing fails under the pending row sde_slice:mutants:all: remove the row
           note: survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_pipe[0].u_datapath.u_fft.u_twiddle_1.index_pipe (Yosys's $memwr_v2, pin DATA, bit 0 of 6)
           note: survivor 31 (all): rtl/sde_twiddle_mult.sv:174: 'index_pipe[1] <= '0' inverted, in the logic of u_pipe[1].u_datapath.u_fft.u_twiddle_1.index_pipe

The items ``all`` (28 of 30, at least 85%) and ``control`` pass. The check
fails only because the row ``sde_slice:mutants:all`` in ``signoff/pending`` no
longer has anything under it, and that row must be removed. With the same
testbench, ``--only design`` passes 14 of 14 items and ``--only coverage`` 36
of 36.

Open items
----------

Mutants 17 and 31 still survive. They change the reset value of
``index_pipe[1]`` in the first twiddle multiplier, and the argument of
``runs/slice_mutants.rst`` still holds for them. No test at the ports or at
the gates and register files tells them apart, so none was added.

At a release only the top testbench counts, and it still catches 80% of the
draw, against the 85% needed.

The first edge of each reset is not judged, because a register file can still
take a write that was enabled before it. Neither are the two edges after a
reset, where the synchroniser releases. The new checks run only in the slice
testbench. Sign-off's gate-level runs use the top testbench, which has no
probes. Each slice run took up to about 1 s longer in ``make slice-bench``.

Top testbench
-------------

At a release only the top testbench counts, so the same checks were tried in
``tb/sde_tb.sv`` for each of the four slices where it stands. A checker was
bound into every ``sde_slice`` to judge its own slice's links, and the probes
of the slice testbench were bound by cell type into every clock gate and
``fakeregfile_64x64``. Each probe found its slice (``u_slice_nw``, ``ne``,
``sw`` or ``se``) and its pipe or the loader from its own instance path. The
spine's three gates (solver, tracker and APB register file) were told apart
by their path and counted, but not judged, because the specification gives no
cycle relation for them. A run failed unless the probes found exactly 12
slice gates, 8 register files, the three spine gates and 4 slice checkers.
The layout resizes clock gates (the routed netlists hold ``ICGx2``, ``ICGx4``
and ``ICGx8DC`` cells), so the probe was bound into every drive strength and
threshold voltage of the kit's gate. At the top, ``ld_valid`` of a slice comes
from a spine register, so the loader's gated edge is expected two falling
edges after the checker sees it high.

``make bench`` passed all ten runs on the RTL with these checks, and each run
printed its probe count, for example the ``workload`` run:

.. code-block:: text

   [1] probes: 12 slice clock gates, 8 register files, 3 spine clock gates, 4 slice checkers
   [107456] clocks: 71832 stopped and 787272 running pipe clock cycles, 429552 loader clock cycles, 256 reset cycles checked
   [107456] accumulators: 859120 pipe cycles checked for writes

Every run of the top testbench failed on the scratch copies of mutants 12, 15
and 19, in every slice, and the further bad inputs below failed the
``tracker`` run:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First errors
   * - Mutant 12, mutant 19
     - ``slice se pipe 0 clock: edge in cycle 68 with no bin on its link from 1 cycles before to 275 after``
   * - Mutant 15
     - ``slice se pipe 1 accumulator: write in cycle 2 of a reset``
   * - Loader gate enabled in every cycle
     - ``slice se loader write path clock: edge 1 in cycle 68 after ld_valid 0``
   * - Pipe gate without the reset term
     - ``slice se pipe 0 clock: no edge in cycle 2 of a reset``
   * - Bind of ``sde_slice`` and of ``ICGx1_ASAP7_75t_R`` removed
     - ``slice nw: 0 gating checkers bound, expected one``, then ``0 clock gates found`` for every slice unit and spine gate

The change was not kept, because sign-off does not allow it in the main
testbench. ``signoff run signoff/sde_slice.toml --only design`` fails on the
binds, while the same statements pass in the slice testbench, which is an
extra bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 10 s
           fail bench/inside: 42 places where the bench reaches inside the design: tb/sde_tb.sv:2191 bind sde_slice, tb/sde_tb.sv:2193 bind fakeregfile_64x64, ...

The clock gates and the register file writes cannot be seen at the top's
ports, so the top testbench cannot check them without reaching inside the
design. A release run cannot be restricted with ``--only``, so the share that
the top testbench catches alone was read from the verdicts of ``--only
mutants``, where a mutant that the top testbench catches is named by one of
its runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top testbench as committed
     - With the probes (not kept)
   * - All mutants by the top testbench alone
     - 24 of 30 (80.0%)
     - 27 of 30 (90.0%)

``signoff run signoff/sde_slice.toml --only mutants -j 4`` with the probes in
the top testbench (444 s) caught mutants 12, 15 and 19 in its ``tracker`` run
and printed:

.. code-block:: text

   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: control: 100.0% by the design's own bench alone, which is what binds at a release

Mutant 0 (a bit of the window multiplier) is still caught only by the slice
testbench's spectrum checks. The ``--only design`` failure above stands
against this figure, so the release bar is still unmet with the committed
top testbench. The top's own ``--only bench,coverage``, the four-state runs
and the gate-level runs were not run with the probes. ``make bench`` took
127 s for the ten runs with the probes against 111 s without, on a loaded
machine.
