slice_ir_register_files
=======================

The first whole sign-off of the routed slice failed its static IR drop,
which the slice's share of the budget holds to 1.0%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1770 s
           fail drop/VDD: 1.689 % (at most 1), 11.8 mV at u_pipe[1].u_datapath.u_accum.u_ram.u_regfile (98.572, 24.72)
           fail drop/VSS: 1.7049 % (at most 1), 11.9 mV at u_pipe[1].u_datapath.u_accum.u_ram.u_regfile (98.572, 24.72)

Only the two register files lay above 7 mV. Each draws 1.2 mW through its
M4 bars, and of the core's M5 straps, at a pitch of 5.4 um, a single VDD
strap crossed the 8.36 um wide macro. The drop was that of the current from
its centre along the bars to that strap.

The power grid now gives each register file M5 straps of its own at a pitch
of 1.08 um, seven or eight of each supply, joined to the bars below and to the core's
M6 straps above. With the grid's halo at 2 um, as the other memories have,
the check moved to the rows beside the macro:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 804 s
           fail drop/VDD: 1.1064 % (at most 1), 7.75 mV at clkbuf_leaf_20__010876_ (91.8, 36.99)

The halo had cut the core's VDD strap at x = 92.292 um from y = 8.4 um to
41.3 um, so the rows west of the macro were fed from one side, 4.9 um along
their rails. The register files' grid now has no halo, the core straps beside
them run through, and the check passes.

.. list-table:: Static drop by sign-off (VDD, VSS)
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Worst VSS drop
     - Where
   * - Core straps only
     - 1.69%
     - 1.70%
     - register file centre
   * - Own straps, halo 2 um
     - 1.11%
     - under 1%
     - row end beside the register file
   * - Own straps, no halo
     - 0.84%
     - 0.73%
     - (passes)

The last row is from the layout with 20 ps of hold margin, which moved cells
as well. The drop rests on the memories' power as the limits state it
(1.0 mW a bank, 1.2 mW a register file) and on the M6 pins as ideal sources,
so it is an estimate until the top's grid is known. The top's share of the
drop comes on top of it.
