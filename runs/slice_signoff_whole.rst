slice_signoff_whole
===================

Two whole sign-off runs of the routed slice, each about 31 to 36 minutes with
8 jobs, while the machine had at most 10 GB of memory in use. The first ran on the layout of
``slice_signoff_port_buffers`` and failed four checks:

.. code-block:: text

   FAIL  coverage     2 of 3 items passed, 819 s
           fail branches: 84.889 % (at least 90), 191 of 225 covered
   FAIL  ir           0 of 2 items passed, 1770 s
           fail drop/VDD: 1.689 % (at most 1), 11.8 mV at u_pipe[1].u_datapath.u_accum.u_ram.u_regfile (98.572, 24.72)
   FAIL  mutants      1 of 2 items passed, 1826 s
           fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sde_slice: run once with --record, and commit it

The IR drop is the slice's own, and the power grid of the register files was
changed for it (``slice_ir_register_files``). Coverage and mutants are the
testbench's. In the meantime the slice's own testbench joined the
configuration, with the twiddle table's unreachable exponents left out of
coverage, and the surviving mutants were listed as open with their reasons.

The second run, on the layout with the register files' grid and 20 ps of hold
margin, is the one kept, and it wrote ``runs/signoff.csv`` (``--record``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed, 1943 s
   PASS  drc          3 of 3 items passed, 1956 s
   PASS  lvs          7 of 7 items passed, 312 s
   OPEN  mutants      1 of 2 items passed, 2122 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN sde_slice (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Kept run
   * - Setup slack, worst of all modes and corners (ps)
     - 23.2
     - 23.9
   * - Hold slack, worst (ps, at FF)
     - 7.7
     - 7.8
   * - Static IR drop, VDD
     - 1.69%
     - 0.84%
   * - Cell area without taps and fill (um2)
     - 7,461
     - 7,685
   * - Power at TT in the workload (mW)
     - 218.7
     - 220.0
   * - Verdict
     - FAIL (coverage, ir, mutants, record)
     - OPEN (mutants)

The slice is not signed off while the mutant score stays under 85%. Nothing
that the layout decides fails. Not judged by this run: flat timing with the
top, the timing views against the layout (sign-off does not compare them),
and DRC beyond the 52 of 256 windows that the deck draws.
