flat_timing
===========

``make flat-timing`` times both levels as one design: the top's final
netlist and parasitics, with the slice's final netlist and parasitics read
once for each of the four placements, at the slow and the fast corner, in
the func and shift modes of the top's SDC. It sorts every failing end into
paths inside one slice, paths across a slice's pins and paths of the top
alone, and fails on the first two kinds. A failure there is a path across a
boundary that the slice's timing views missed.

The top's own paths are judged by the top's sign-off and not here, because
the port budgets of the top's SDC count from the mean clock arrival of the
registers that the timer sees. In the flat design those include the slices'
registers, whose mean lies about 37 ps earlier than that of the top's own
registers, so every port budget of the top is that much tighter here than in
the block's own timing and in its Liberty views.

The run was made by ``make signoff`` on the build of commit f20406c (RTL
freeze eca9945), whose layouts are those of the whole sign-off runs recorded
in ``runs/signoff_closure.rst``. It took 26 s in func mode and 25 s in shift
mode on 4 threads.

.. code-block:: text

   flat func slow setup: across none failing
   flat func slow setup: inside none failing
   flat func slow setup: top    43 failing ends, worst -8.9 ps
   flat func fast hold: across none failing
   flat func fast hold: inside none failing
   flat func fast hold: top    91 failing ends, worst -2.3 ps
   flat: PASS, no failing end in or across the slices in func mode
   flat: PASS, no failing end in or across the slices in shift mode

.. list-table:: Worst slack of the paths across each slice's pins, func (ps)
   :header-rows: 1

   * - Slice
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``u_slice_ne``
     - 176.4
     - 111.5
     - 45.2
   * - ``u_slice_nw``
     - 115.8
     - 72.7
     - 45.3
   * - ``u_slice_se``
     - 102.1
     - 136.2
     - 50.2
   * - ``u_slice_sw``
     - 103.8
     - 94.3
     - 54.7

No path inside a slice or across its pins fails at either corner in either
mode, and the tightest crossing keeps 102.1 ps of setup and 45.2 ps of hold.

The top's own failing ends are all at its ports. The 43 setup ends are
frame-bus outputs (``fbus_out[455]`` at -8.9 ps), which the flat timer
measures against a reference register inside ``u_slice_ne`` clocked at 342 ps
where the top's own sign-off takes a spine register at 379 ps; there they
pass with 47.6 ps of output setup at SS. The 91 hold ends (-2.3 ps at FF,
one at -2.8 ps at SS) are first registers of inputs, such as the ingest's
``port_data[69]``, which the top's sign-off passes with +2.0 ps and +0.8 ps,
and flops of the first frame-bus station. At the RTL freeze the top's own
paths read +5.8 ps and +2.8 ps here. Since then the last frame-bus station
clocks 55 ps earlier and the routed top holds 765 more hold buffers (6,458
against 5,693), some of them on the frame-bus outputs
(``runs/top_cts_tracker_leaves.rst``).

``make flat-timing-check`` is the bad input: func mode with 300 ps more setup
uncertainty must fail. It failed as it must when it was last run, on the
layouts of commit 3470b45; it was not rerun on these layouts.

Not checked here: a corner other than slow and fast.
