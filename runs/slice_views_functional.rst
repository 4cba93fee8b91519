slice_views_functional
======================

The top missed setup by up to 72.3 ps at the four slices' ``rst_n`` pins
(run record ``top_place_setup_repair``). The slice's timing view had been
written from the flow's merged mode, in which ``test_mode`` is free, so the
view timed ``rst_n`` through the test bypass of the reset synchroniser into
every flop's synchronous reset. It asked for over half a period of setup:

.. code-block:: text

   pin("rst_n") ... timing_type : setup_rising;
    values("542.82,544.68,546.54,550.45,557.54,568.3,583.39,604.39", ...

The views are now written in functional mode (``scan_en`` and ``test_mode``
held at 0 by the constraints' own ``func`` branch) and, as before, without
the input driving cells and with one corner's libraries loaded per session.
A typical view was added beside the slow and fast ones. ``rst_n`` then reaches
only the asynchronous clear of the two synchroniser flops, and its only check
is the recovery of that clear against ``clk``, which the clock's insertion
delay more than covers:

.. code-block:: text

   pin("rst_n") ... timing_type : setup_rising;
    values("-205.34,-204.17,-203.04,-201,-198,-194.1,-189.39,-184.95", ...

.. list-table:: Setup asked at ``rst_n`` by the SS view (ps)
   :header-rows: 1

   * - View
     - Fastest input edge
     - Slowest input edge
   * - Merged mode, placed slice
     - 543
     - 604
   * - Functional mode, placed slice with a provisional tree
     - -154
     - -92
   * - Functional mode, routed slice
     - -205
     - -185

The views of the placed slice were handed to the top first. The views are
now written from the final database by default. The shift mode is not
modelled by any view, so the top's shift-mode timing of ``rst_n`` and the scan
enables into the slice rests on the top's own constraints.
