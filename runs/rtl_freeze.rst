rtl_freeze
==========

The RTL is frozen at commit eca9945 ("Hold the ingest and egress assertions
off from the first edge of a reset"). Both levels were rebuilt from it, and
the whole sign-off runs, flat timing and the netlist simulations of this pass
were made on that build. A later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, named in its commit.

Last changes
------------

The full-size runs of this pass asked for three RTL changes, all in the
spine. The slice's RTL did not change.

.. list-table::
   :header-rows: 1

   * - Report or test
     - Change
   * - Crossing check of the top: ``rst_n to u_spine.u_ingest.s_axis_tready:
       stage 1 of 2 (u_spine.u_ingest.s_axis_tready) must feed one flip-flop
       of its own clock and nothing else``, and the same for
       ``m_axis_tvalid``
     - ``s_axis_tready`` resets from a port copy of the core reset and the
       ingest from a second copy a cycle later, ``m_axis_tvalid`` from the
       egress copy. Both ports are low from the second ``clk`` edge at which
       ``rst_n`` is low, as the interface guide now states.
   * - ``make reset-xcheck`` on the top: ``XCHECK OUTPUT m_axis_tlast: 3223
       unknown samples``
     - The last flag of the egress port is a flop of its own with a reset.
   * - Gate-level simulation of the slice from all-ones registers:
       ``Assertion failed in sde_tb.dut.u_spine.u_ingest.g_checks[0].credit_limit``
     - The ingest's and egress's assertions are held off by the reset
       synchroniser's output as well, which reaches no logic. No gate
       changes.

With them, the crossing check's ``reset/rst_n`` item passes and every control
output of both levels is known after reset, as netlist and as RTL.

Outline
-------

The routed slice at a layout growth of 1.12 reached 61.7% utilization, below
the 63% that the floorplan is sized for. At 1.10 the core is 157.788 x
152.010 um and the routed slice is at 62.9% by the floorplan check's measure
(cells and taps over the core less the memories). The top's die follows from
the slice's outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - die_area_um2
   * - ``sde_slice``
     - 157.788 x 152.010
     - 23,985.4
   * - ``sde_top``
     - 412.614 x 360.450
     - 148,726.7

Release 1.3
-----------

The RTL of release 1.3 is frozen at commit f02c3fe ("Gate each bank's clock
with its registered access enable"). Two changes went in after the freeze
above, each with its reason.

.. list-table::
   :header-rows: 1

   * - Reason
     - Change
   * - ECO 1 of release 1.2 (runs/eco_1.rst), which a new revision of the
       base layers carries into the RTL
     - ``sde_apb_regs`` clamps SHIFT writes above 8 to 8 without
       ``pslverr``, and ID reads 0x53444502 (commit 114e462). The main
       testbench is the locked one of release 1.2.
   * - The power table of runs/power_recovery.rst: the 32 banks' clock pins
       drew 120.6 mW of the slice's 219.9 mW while each bank is accessed in
       6.19% of the workload's cycles
     - ``sde_bank`` clocks its macro through a clock gate enabled by the
       registered access enable, with ``scan_en`` as its test enable, and
       ``sde_slice`` passes ``scan_en`` to the banks (commit f02c3fe). The
       plan was reviewed first (design review, section Bank clock gating
       review).

The function at the ports is release 1.2's. Both levels are rebuilt from
this commit for the release runs of runs/release_1_3.rst.

Release 1.4
-----------

The RTL of release 1.4 is that of release 1.3, frozen at commit f02c3fe:
no file under ``rtl/`` or ``tb/`` changed for the 1.5 GHz grade. The grade
changes the period (commit 53509fc), the layout flow and the flat timing
script (runs/speed_grade.rst). No pipeline, stage boundary or cycle count
moved, so the latency of 15 cycles, the three cycles of the frame bus and
the 24,616 cycles of a region block per slice are release 1.3's. The die
areas are unchanged.

Release 1.4.2
-------------

One change went in after the freeze of release 1.3, with its failing test.

.. list-table::
   :header-rows: 1

   * - Reason
     - Change
   * - The spine control test's APB reset cases (commit 37b9adb): a write
       completed in the first pclk cycles after ``presetn`` rose reached the
       bundle sent after the reset, which the interface guide, section
       Resets, defines as the defaults. Five checks failed in two and four
       states.
     - ``sde_apb_regs`` sends the defaults with the first bundle after an
       APB reset, and a COMMIT written before that send stays pending and
       follows it (commit 55e2e65). The locked top testbench passes all 16
       runs unchanged.

No pipeline, stage boundary or cycle count moved.
