slice_signoff_port_buffers
==========================

The first GDS of the slice went through sign-off's timing and electrical
checks (``--only slack,electrical,clocks,sdc,constrained,exceptions,corners,
parasitics``, 10 minutes with 8 jobs). Every check passed but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 236 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ld_valid, pipe_hold
   PASS  slack        42 of 42 items passed, 238 s
   PASS  clocks       10 of 10 items passed, 602 s
   figures: period_ns=0.714 setup_slack_ns=0.023002 hold_slack_ns=0.008299

``ld_valid`` and ``pipe_hold`` each drove the AND gate of their input
register's synchronous reset directly. The other inputs met a buffer only by
chance, because hold repair had put one behind the pin. Placement now puts a
buffer behind every switching input that drives anything but a buffer, after
its electrical repair (148 buffers). ``scan_en`` and ``test_mode`` are
constant in both modes and keep their buffer trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - First GDS
     - Inputs buffered
   * - Inputs that meet logic directly
     - 2
     - 0
   * - Setup WNS at SS, flow, extracted (ps)
     - 25.3 (ideal clocks)
     - 20.0
   * - Hold WNS at FF, flow, extracted (ps)
     - 15.0 (ideal clocks)
     - 10.6
   * - Cells with taps (um2)
     - 7,533
     - 7,509
   * - Routed utilization
     - 60.3%
     - 60.1%

Sign-off's clock figures on the first GDS were 231 ps of mean insertion delay
at SS, 15 ps of skew, 8 ps between the port registers and the mean, and 27 ps
of clock slew at TT. The whole sign-off run is recorded in
``slice_signoff_whole``.
