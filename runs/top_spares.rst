top_spares
==========

The top had no spare cells, so any fix of the spine after tape-out would have
needed new base layers. The place stage now runs
``flow/sde_top/spares.tcl`` right after the scan chains are stitched. It
counts the spine's standard cells, places 1% of them as spares in 18 groups,
and leaves them for timing repair and detailed placement to work around.
``doc/floorplan.rst`` (Spare cells) gives the mix, the connections and the
position of every group.

.. code-block:: text

   spares: 23857 spine cells, so 234 spares in 18 groups of 13 and two tie cells
   spares: spare_g0 at (242.7, 175.2) um beside u_apb_regs
   ...
   spares: 270 cells placed in 18 groups

The library has no mux cell in any of its Liberty files, so ``AO22x1``
stands in for one, with one of the group's inverters on the select. The
spare flops are ``SDFHx1``, the flop of the scan swap. A flop with a tied
clock would be an unclocked register, which sign-off's constrained check
fails, so each spare flop is clocked by ``clk``, or by ``pclk`` in the group
beside the APB registers. The tree took them as 36 more sinks (8,296 on
``clk`` and 506 on ``pclk``, against 8,262 and 504), and every one hangs on a
leaf buffer of its own clock. The combinational spares, the ties and the tie
nets are dont_touch, and the flops are not. In the final database all 270
spares are present with their masters unchanged, 234 of them dont_touch.

The top check (``make top-check``) gained a rule for the spares. On the
placed DEF of the build without spares it fails (``FAIL spares: ... no spare
group found``), and on the placed and final DEFs of this build it passes:

.. code-block:: text

   PASS scan chains: 8 chains of 1095 (2 slices), ... top flops, 36 spare flops aside
   PASS spares: 18 groups of 234 spare cells and 36 tie cells, inputs tied, outputs open, none in the strips or west of x 72.41 um in the spine

Both layouts were built in one clone, the first from commit 5d9a699 by
``make slice-views top`` and the second from commit 9384b74 by ``make top
top-gds`` (8 and 6 threads). The build without spares had the 38,877 cells of
the closing layout. The spares moved the placement a little, and the repairs
after the tree then added 2,320 fewer hold cells, so the build with spares has
fewer cells and less area in all.

.. list-table:: Routed top without and with spares (final stage, the flow's own timing)
   :header-rows: 1

   * - Figure
     - Without (5d9a699)
     - With (9384b74)
   * - Standard cells, without fill and taps
     - 38,877
     - 36,792
   * - Hold cells (``HB*``)
     - 6,458
     - 4,138
   * - Setup WNS at SS
     - 7.6 ps
     - 12.9 ps
   * - Hold WNS at FF
     - 8.0 ps
     - 9.5 ps
   * - Clock skew of the tree, ``clk``
     - 12.9 ps
     - 14.2 ps
   * - Global route edges over capacity
     - 3
     - 3
   * - Router violations, first pass and last
     - 2,860 and 0
     - 2,608 and 0
   * - Signal nets without a wire (of 38,692)
     - not counted
     - 0

Sign-off was run on the layout with spares for the checks that spares can
reach: ``signoff run signoff/sde_top.toml --only timing,layout,lvs -j 4
--out /var/cache/h_spares/so_x`` (21 minutes), and then ``--only
structure,equiv,rtl -j 4 --out /var/cache/h_spares/so_logic``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 574 s
   PASS  slack        42 of 42 items passed, 575 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  routing      6 of 6 items passed, 967 s
   PASS  constrained  19 of 19 items passed, 1215 s
   PASS  clocks       16 of 16 items passed, 1215 s
   OPEN  ir           0 of 2 items passed, 1259 s
         fail drop/VDD: 4.4561 % (at most 1.5), 31.2 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
   SIGNOFF PARTIAL sde_top (not signed off): 14 passed; open: ir; not applicable: antenna; not run: ...

   PASS  structure    7 of 7 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  rtl          7 of 7 items passed, 217 s

Grid, placement, parasitics, corners, macros, power, exceptions and sdc passed
too. The constrained check found no register clock pin without a clock and no
unconstrained endpoint in either mode. The static drop stays open on its two
``tool:`` rows, at the figures of the closing run (VDD 4.4561%, VSS 3.0666%
against 3.0661%).

.. list-table:: Sign-off figures against the closing run (``runs/signoff_closure.rst``)
   :header-rows: 1

   * - Figure
     - Closing run
     - With spares
   * - Setup slack
     - 24.6 ps
     - 25.1 ps
   * - Hold slack
     - 0.8 ps
     - 5.1 ps
   * - Cell area
     - 6,111 um2
     - 5,994 um2
   * - Power at TT on the workload
     - 913.5 mW
     - 913.2 mW
   * - Wire length
     - 516,460 um
     - 510,276 um

Not run: DRC and mutants, as asked, and the other checks of a whole run
(bench, coverage, gatesim, crossings and the project checks), so the record
check has not compared these figures with ``runs/signoff.csv``, which still
holds the closing run. The spare flops are on no scan chain and were not
simulated, and no fix has yet been tried with the spares. The slice has no
spares of its own.
