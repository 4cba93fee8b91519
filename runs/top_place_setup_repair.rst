top_place_setup_repair
======================

The top at 714 ps on the real RTL and the slice abstract and SS view of the
placed slice (157.788 x 153.36 um), timed at SS with scan flops, clock gates,
5% OCV, 10% on the trackers and the slice, 21 ps of setup uncertainty, ideal
clocks and placement parasitics. Synthesis gave 26,077 cells, of which 7,986
registers. The figures are estimates, because the trackers and the slice's
banks have typical views only.

With electrical repair alone (top_place_design_repair) 78 registers or buses
missed. Two causes stood out. The synchronous core reset leaves one
synchroniser (``u_spine.u_core_reset``) for some 8,000 flops, and the tree
that electrical repair built took 570 ps of buffers:

.. code-block:: text

   Startpoint: u_spine.u_core_reset.stage2$_DFF_PN0_
   Endpoint: u_spine.u_velocity_path.u_tracker.ram_wd[..]
   logic 136 ps, buffers 568 ps, wire 171 ps     -280.8 slack

The other was logic depth of more than 450 ps in the solver, the maximum
frequency finders, the tracker's read-modify-write and the egress. The table
is from the run just before, which differed only in the scan order (WNS
-460.3 ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Logic (ps)
     - Slack (ps)
   * - ``u_solver.v_x4``
     - ``u_solver.shift3`` (15 ends)
     - 462
     - -460.3
   * - ``u_tracker.ram_we``
     - tracker ``rd_out``
     - 421
     - -222.2
   * - ``u_egress.out_record``
     - ``m_axis_tready``
     - 326 after 285 outside
     - -98.6
   * - ``g_link[0].u_maxfreq.best_power``
     - ``u_maxfreq.in_positive``
     - 528
     - -77.1
   * - ``u_ingest.at_first``
     - ``s_axis_tvalid``
     - 150 after 390 outside
     - -80.7

The flow now runs one setup repair after electrical repair and before
legalizing. It rebuilt the reset tree and resized the long paths, and every
RTL path then meets within 10 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Electrical repair only
     - With setup repair
   * - Setup WNS after global placement (ps)
     - -486.4
     - -8.4
   * - Setup WNS after detailed placement (ps)
     - -459.5
     - -72.3
   * - Setup TNS after detailed placement (ps)
     - -65,054
     - -292.8
   * - Hold WNS (ps, ideal clocks)
     - 8.1
     - 19.6
   * - SLVT share
     - 9.6%
     - 5.2%

Of the eight endpoints that still miss, four are the slices' ``rst_n`` pins
(-72.3 ps at SE). The slice view asks about 500 ps of setup at ``rst_n``,
because the view carries the test bypass of the slice's reset synchroniser,
and the pin lies 216 um from the west edge. The other four are
``u_solver.rounded_x3`` (-9.7 ps, 524 ps of logic), ``u_tracker.ram_we`` from
the tracker's read data (-5.0 ps), ``u_solver.cross_x5`` (-4.9 ps) and
``u_ingest.at_first`` from ``s_axis_tvalid`` (-2.3 ps). Shift mode meets setup
with 1,939 ps to spare.

Not checked: the clock tree, routing and congestion, hold with a real tree,
hold at FF, and the static IR drop.
