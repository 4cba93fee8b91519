top_route_input_hold
====================

With the pins on M4 the detailed route stalled at 885 violations, all of them
at the west end of the north strip (x = 4 to 9 um, y = 355.3 to 356.1 um),
where global-route repair had left 1,342 gcell edges over their adjusted
capacity. Setup missed at the frame-bus inputs:

.. code-block:: text

   Startpoint: fbus_in[61] (input port clocked by clk)
   Endpoint: u_fbus_st1.bus_out[61]$_DFF_P_
      89.1  877.6 v hold5398/Y (HB3xp67_ASAP7_75t_R)
      81.9  984.6 v hold5399/Y (HB3xp67_ASAP7_75t_R)
     115.6 1124.2 v hold5400/Y (HB4xp67_ASAP7_75t_R)
     -41.1   slack (VIOLATED)

The input budget counts from the clock arrival at a reference register (the
one nearest the registers' mean), and the clock path to that register shares
no credit with the path to the station flop. With 5% derates each way, an
input at the north strip needed about 60 ps of hold delay at FF, including a
margin of 10 ps. The delay cells are three times slower at SS, so the hold
repair took the whole setup budget of the input, and the 2,418 hold cells
that global-route repair added crowded the strip's west end, where the low
bits stand.

Three changes went into the next run. The leaves of station 1 hang one level
higher on the tree, so its flops are clocked about 16 ps (SS) and 10 ps (FF)
earlier and stay within 21 ps of the mean. The hold margin before routing fell
from 10 to 5 ps, and the route stage now ends with a repair on extracted
parasitics in the router's own hook, which routes its changes and takes back
a round that loses. That repair found -1.9 ps of hold after the route and
left +10.0 ps with 227 more hold cells, and the final stage then read:

.. code-block:: text

   route 6_final: 0 violations by the router's checker
   timing 6_final at slow: setup WNS 26.6 ps, TNS 0.0 ps, hold WNS 27.6 ps, TNS 0.0 ps
   timing 6_final at fast: setup WNS 141.7 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS after global-route repair (ps)
     - -48.1
     - 28.8
   * - Router violations at the end
     - 885 (stalled, stopped)
     - 0
   * - Setup WNS at SS, extracted (ps)
     - (not routed)
     - 26.6
   * - Hold WNS at SS / FF, extracted (ps)
     - (not routed)
     - 27.6 / 10.0
   * - Hold cells inserted
     - about 4,250 before routing
     - 5,259, of which 4,990 delay cells remain

The final stage fills the rows with decap cells first and filler cells after
them, which brought the layout from 1,076,246 filler instances to 133,355
fill and decap instances, and the router's checker finds nothing after it.
Every figure here rests on the trial slice abstract of top_route_pin_access.
The hold cells are many (about 5,200 for 8,760 flops); their share by endpoint
was not analysed.
