top_place_scan_order
====================

A run of the stitch at the top. The SDFH scan flops have a setup check on SI
that no ``when`` condition covers, so every hop of a chain is timed at 714 ps
in func mode too, and a hop across a slice cannot be buffered on the way.
In most of these runs the slice view of the day gave ``scan_out[3]`` a
clock-to-output of 12.8 ns, which set their WNS (-12,865 ps in the row of
runs.csv) and was mended in the slice's next views. The figures below leave
those paths out. The first run used the stand-in slice abstract.

The first stitch cut the flops into eight slabs by x, as the slice does. The
chain of the column slab then ended 450 um from the west edge:

.. code-block:: text

   Startpoint: u_spine.u_velocity_path.u_solver.v_z5[..]
   Endpoint: scan_out[..] (output port)
   -162.2   slack (VIOLATED)

Dealing the flops out in turn over one order of the areas fixed that tail,
and the next runs moved the order:

* With the strips taken one after the other, each chain crossed both slice
  rows once (-157.0 ps from station 1 to station 3).
* A sweep that ended in the south strip left every chain 175 um from the scan
  pins, which were in the spine (-503.6 ps).
* With the APB flops last on chain 7, that chain ended among them, 405 um from
  its pin (-94.8 ps). With them first and a fixed count of core flops, chain
  7 took its share early and ended in the column (-460.9 ps).

The stitch now sweeps east along the upper half of the spine, round the
column, back along the lower half, then through the north strip, the west end
of the spine and the south strip, and deals each flop to the chain furthest
behind its share. The scan outputs moved to the west end of the south strip,
where the chains end, and the APB flops come first on chain 7 between two
lockup latches.

.. list-table::
   :header-rows: 1

   * - Stitch
     - Worst scan path (ps)
   * - Slabs by x
     - -162.2
   * - Strips in turn
     - -157.0
   * - Sweep, outputs in the spine
     - -503.6
   * - APB flops first, fixed share
     - -460.9
   * - Sweep, outputs in the south strip, shares dealt by progress
     - met (every scan hop and tail)

Not checked: hold on the hops with a real clock tree, and a shift simulation
through the chains.
