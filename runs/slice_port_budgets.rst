slice_port_budgets
==================

Up to release 1.0 every slice port had one budget, 60% of the period outside
and 40% inside, with zero minimum delays. ``make port-budgets`` compares, for
every bit of every slice port in each of the four placements, the flat slack
with the slack of the slice alone under its budget. On the release 1.0
layouts it found 23 bits (45 checks over func and shift) where the flat slack
was the smaller, so the top had taken more than its share there:

.. code-block:: text

   u_slice_ne/sp0_power[36], hold in func mode: 45.4 ps flat, below the 57.9 ps of the slice alone
   u_slice_se/scan_out[3], setup in func mode: 102.1 ps flat, below the 123.6 ps of the slice alone
   u_slice_se/scan_out[1], hold in func mode: 59.0 ps flat, below the 59.4 ps of the slice alone

Cause
-----

Two things were missing from the budgets. On hold, the top captures the
spectrum links in registers whose clock branches leave the slice pins' branch
after ``clkbuf_1_0__f_clk``. Flat timing derates those branches, about 190 ps
at FF to the capturing registers and 42 ps to the slice pins, late on the one
side and early on the other, which takes about 12 ps, and ``u_slice_ne`` was
clocked 2.2 ps early as well. The slice alone sees neither. On setup, the
slices' scan outputs end in the top's lockup latches, which close on the
falling edge, so the top has half a period and not 60% of it.

Fix
---

The budgets are now set for each interface from the worst of the four
placements, in the slice's SDC and, mode by mode, in its sign-off
configuration. The derivation is in the integration notes (section Slice
port budgets).

.. list-table::
   :header-rows: 1

   * - Interface
     - Before
     - After
   * - Loader inputs, ``pipe_hold``, scan inputs
     - 60% outside, min 0
     - unchanged, with at least 245 ps of setup and 26 ps of hold to spare
   * - Spectrum links and ``ld_free``
     - 60% outside, min 0
     - 60% outside, min -22 ps (10 ps clock offset, 12 ps derate)
   * - Scan outputs
     - 60% outside, min 0
     - func 475 ps outside (half period and 118 ps), shift 60%, min -22 ps
   * - ``sts_busy``
     - 60% outside, min 0
     - unchanged (into the top's synchroniser)
   * - ``rst_n``
     - one period from the pin
     - unchanged

The slice was laid out again under the new budgets, and the top over it.

Result
------

``make port-budgets`` on the build of commit ecdcd2a passes: no bit of any
port falls below its budget in any placement, in func or shift mode. The
tightest slice-alone figures under the new budgets are ``scan_out`` with
33.2 ps of setup and 13.7 ps of hold in func mode, and ``sp0_power`` with
17.8 ps of hold. In flat timing the same ports keep 50.7 ps of setup
(``scan_out`` of ``u_slice_se``) and 53.1 ps of hold (``sp0_power`` of
``u_slice_ne``).

The slice's timing checks in sign-off (``--only slack,clocks,sdc,electrical,
constrained,exceptions`` on that build) passed with the new entries: setup
+24.8 ps at SS, hold +32.6 ps at SS and +7.1 ps at FF. The row
``sde_top_port_budgets`` leaves ``signoff/pending``.

Not checked: placements other than the four of this floorplan.
