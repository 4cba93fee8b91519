slice_place_lifted_accumulators
===============================

A global route of the placed slice, which the flow does not keep, left 18
gcell edges over their adjusted capacity. They lay along the south edge at
x = 94 um, against the pin edge of pipe 1's accumulator, which then stood on
the south edge. The spectrum link of pipe 0 runs east from the west half to the
pins in the east quarter, and it had to squeeze between that macro and the die
edge:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_005828_ net:sp0_power[14] net:sp0_power[15] net:sp0_power[17] ...
       comment: capacity:6 usage:7 congestion:1
       bbox = (94.0500, 2.2800) - (94.6200, 2.8500) on Layer -

Both accumulators now stand 10.8 um (40 rows) above the south edge, which
leaves a corridor of full rows beneath them. The place stage now ends with the
same global route as a congestion estimate, written to
``build/sde_slice/reports/3_place_congestion.rpt``. The edges over capacity
fell to 9, all on M3 and M5 and all with free tracks left. Setup still meets at
detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Accumulators on the edge
     - Accumulators lifted
   * - Gcell edges over the adjusted capacity
     - 18
     - 9
   * - Setup WNS at detailed placement (ps)
     - 10.5
     - 6.1
   * - Setup TNS (ps)
     - 0.0
     - 0.0
   * - Hold WNS (ps, ideal clocks)
     - -5.5
     - -3.1
   * - Cell area with taps (um2)
     - 7,209
     - 7,218

The worst setup paths are again in the twiddle multipliers of pipe 0. The
placed netlist was proved equal to the RTL (29 s), ``make slice-check``
passed, and the early sign-off of the constraints and taps passed in both
modes. SLVT cells are 15.6% of the placed cells. The detailed route, the clock
tree and the hold figures with a real tree are still to come, so the
congestion figure is an estimate and the hold figures mean little.
