top_cts_tracker_leaves
======================

The top's whole sign-off at the RTL freeze failed the clock-slew limit at one
pin: 63.6 ps at TT (limit 60 ps) at
``u_spine.u_velocity_path.u_tracker.out_region[7]$_DFF_P_/CLK``, in func and
shift. The flow's tree and repair never saw it as a fault. The clock report
of every stage printed the largest slew at a register, 87.6 ps at SS from the
tree on, but no stage judged it against a limit, and the tree builder sized
its leaves before the trackers were on the clock.

Cause
-----

The trackers are taken off the clock while the tree is built and then hung on
the leaf of their gated branch that clocks the flop nearest to their clock
pin. Both ``u_ram0`` and ``u_ram1`` chose ``clkbuf_leaf_6__09519_``, whose 22
flops stand between them. A tracker's clock pin takes 25 fF, as much as forty
flops, so that one BUFx12 then drove 50 fF more than the tree had sized it
for, and the slowest edge reached a flop at the end of its net.

Fix
---

Each tracker now gets a copy of the leaf buffer that clocks its nearest flop,
placed beside it and fed from the same net, so that the tracker is clocked
with the flops around it and the flops' leaf keeps the load it was built for.
The registers' largest clock slew at SS fell from 87.6 ps to 39.9 ps in the
flow's report, and sign-off measured 29.2 ps at TT.

That layout failed the port skew of clk at SS instead: 37.7 ps (limit
35.7 ps), 254 of 1,266 port registers over, all in the last frame-bus
station, whose flops drive the frame-bus outputs. Its branch crosses the
south slice on one 155 um M7 wire from ``clkbuf_4_0_0_clk`` in the spine to
``clkbuf_5_0_0_clk`` in the south strip, 94 ps at SS, with no row over the
slice or in the channel where a repeater could stand. The station's 13 leaves
now move one level up the tree, as the first station's already did for the
hold of the frame-bus inputs. In the flow's report the station's flops moved
from 441 to 444 ps to 385 to 391 ps at SS.

.. code-block:: text

   tree: u_spine.u_velocity_path.u_tracker.u_ram0.u_macro on clkbuf_tracker_0, beside clkbuf_leaf_6__09519_, 9.8 um from its nearest flop
   tree: u_spine.u_velocity_path.u_tracker.u_ram1.u_macro on clkbuf_tracker_1, beside clkbuf_leaf_6__09519_, 3.7 um from its nearest flop
   tree: u_spine.u_velocity_path.u_tracker.u_ram2.u_macro on clkbuf_tracker_2, beside clkbuf_leaf_20__09519_, 3.9 um from its nearest flop
   tree: 13 leaves of u_fbus_st1 moved one level up
   tree: 13 leaves of u_fbus_st3 moved one level up

Results
-------

Sign-off's clocks and slack checks (``signoff run --only clocks,slack``) on
each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze (whole run)
     - Tracker leaves
     - Tracker leaves and station 3 up
   * - Clock slew at TT, worst pin (ps, limit 60)
     - 63.6
     - 29.2
     - 28.7
   * - Port skew of clk at SS (ps, limit 35.7)
     - 27.7
     - 37.7 (fail)
     - 24.2
   * - Setup at SS (ps)
     - +23.2
     - +6.8
     - +24.6
   * - Hold, worst corner (ps)
     - +8.8
     - +7.2
     - +0.8 (SS), +2.0 (FF)
   * - Router violations
     - 0
     - 0
     - 0

The slice's clock pins were checked the same way. Its whole run at the freeze
read 33.2 ps at TT at the worst of 9,723 register clock pins, and the flow's
final report reads at most 46.0 ps at SS, so the slice needs no change. The
slice's memory clock pins reach 114 ps at SS in the flow's report, and
sign-off's slew limit does not count them.

Open
----

The worst hold is now on one input path, ``s_axis_tdata[69]`` to
``u_spine.u_ingest.port_data[69]``, at +0.8 ps at SS and +2.0 ps at FF. It
passes, with little to spare. The flow's routed repair keeps 2 ps of hold
margin on its own extraction, which read this path some 6 ps better than
sign-off. No ECO was needed, because no clock pin is over its limit on the
routed database.
