flat_timing
===========

``make flat-timing`` times both levels as one design: the top's final
netlist and parasitics, with the slice's final netlist and parasitics read
once for each of the four placements. Each mode and corner runs in a session
of its own, func and shift at SS and FF, as sign-off times them. Every
failing end fails the target, whether it lies inside a slice, across a slice's
pins or at the top's own ports.

Reference of the top's port budgets
-----------------------------------

The top's SDC counts its port budgets from the register nearest the mean clock
arrival. In the flat design the timer sees the slices' 38,892 registers as
well as the top's own, so up to release 1.0 the flat run counted the top's
budgets from a register inside ``u_slice_ne``, while the top's sign-off, its
Liberty view and the latency in the integration notes count from a spine
register. The release 1.0 run therefore found 43 failing setup ends
(``fbus_out[455]``, -8.9 ps) and 91 failing hold ends (-2.3 ps at FF) at the
top's ports, and passed because it judged only the paths in and across the
slices.

Each flat session now starts with a session of the top alone, with the
slice's timing view of the same corner, which reads the SDC and notes the
register that each clock's budgets count from (``scripts/flat_reference.tcl``).
The flat session hands those registers to the SDC, so that the top's ports
are timed from the same reference as at its own sign-off. On the release 1.0
layouts, with nothing else changed, all 134 failing ends were gone:

.. code-block:: text

   flat func slow setup: top    none failing
   flat func fast hold: top    none failing
   flat func slow clock: u_slice_se registers at -13.4 ps from the top's
   flat func slow clock: u_slice_sw registers at -13.7 ps from the top's

The same sessions give the mean arrival of each slice's registers less that
of the top's own registers, each register taken midway between its early and
late arrival. The target fails above 10 ps at SS. The release 1.0 layouts
failed it with the south slices 13.4 and 13.7 ps early, which
``runs/top_clock_balance.rst`` mends.

Result
------

On the build of commit ecdcd2a, whose flow is that of release 1.1, every
session passes. It took 14 s or less a session on 4 threads.

.. list-table:: Worst flat slack (ps)
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - +6.5
     - +22.9
     - +142.8
     - +9.8
   * - shift
     - +1,874.0
     - +22.9
     - +2,327.8
     - +11.0

.. list-table:: Worst slack through each slice's pins, func (ps)
   :header-rows: 1

   * - Slice
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``u_slice_ne``
     - +128.1
     - +114.2
     - +53.1
   * - ``u_slice_nw``
     - +81.6
     - +57.2
     - +35.4
   * - ``u_slice_se``
     - +50.7
     - +104.8
     - +51.3
   * - ``u_slice_sw``
     - +98.8
     - +59.3
     - +37.4

The slices' registers lie +4.1 to +5.6 ps from the top's at SS and +0.9 to
+2.8 ps at FF.

Bad inputs
----------

``make flat-timing-check`` runs func mode at SS twice on the same layouts.
With 300 ps more setup uncertainty it must fail, and did (22,965 failing ends:
456 across the pins, 17,724 inside the slices, 4,785 at the top). With the
clock offset limit at 1 ps it must fail, and did, on all four slices.

Not checked here: a corner other than slow and fast, and the typical-only
memory views beyond their 10% derate.
