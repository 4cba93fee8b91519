route_m3_pins
=============

A clean build of the committed flow stopped at the top's floorplan, because
the slice's abstract had pins on both M3 and M5:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_slice_ne/scan_in[2] from the RightWayOnGridOnly layer M5 with the track-grid.

Mirrored in x, the two layers' tracks land on the top's grids 6 nm apart, so
no position of the NE and SE slices serves both. The top's earlier routes had
used a trial abstract with every pin on M3, made outside the flow. The slice
flow now places every edge pin on M3, and the abstract step opens the bloated
obstruction 0.2 um deep over the pin span, so that the top's wires reach the
pins without spacing faults. The top also waits for the slice's abstract and
fast view before synthesis and the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After (clean build, flow reports)
   * - sde_slice
     - +18.5 ps setup, +10.1 ps hold, 0 violations (pins on M3 and M5)
     - +16.4 ps setup, +11.0 ps hold, 0 violations, 61.7% utilization
   * - sde_top
     - floorplan stopped (MPL-0005)
     - +24.4 ps setup, +8.7 ps hold, 0 violations

Not run on this layout: a whole sign-off of either level. The top's last
whole run, and its DRC and LVS misses at the slice pin edges, came from the
trial abstract and the older slice GDS.
