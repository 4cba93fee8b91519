slice_route_bank_rows
=====================

The first detailed route of the slice ended with 40 violations that the
router could not open, all where the two bank rows met at y = 111.36 um:

.. code-block:: text

   [WARNING DRT-9934] 16 pins can be entered only through a routing blockage or too near one
     (first: u_set\[0\].u_bank\[0\].u_ram.u_macro/rd_out[0]).
   [WARNING DRT-9910] 40 violations are left after 17 rounds; this layout does not close.
   violation type: Metal Spacing
     srcs: net:_009788_ inst:u_set\[1\].u_bank\[0\].u_ram.u_macro
     bbox = (8.3360, 111.3600) - (8.3600, 111.4080) on Layer M4

The lower row stood directly below the upper one. Each upper bank has its
``rd_out[0]`` pin 0.048 um above its bottom edge, and the M4 wire into it came
0.048 um from the obstruction at the top of the bank below, where wide metal
needs 0.072 um. The lower bank's top supply bar and the upper bank's bottom one
were also 0.048 um apart (32 markers of metal spacing and 8 of corner spacing
in all). The router's checker on the whole layout showed 440 more markers
between the supply bars of the two banks either side of the centre line,
which stood 0.014 um apart, because the east half started at half the core
width and not at the end of the fourth pair. The router does not count
markers between cells, but sign-off's routing check does.

The floorplan now leaves 0.096 um (two M4 tracks) between the bank rows and
places the pairs back to back across the centre line as well, so that all 16
banks of a row abut like the other pairs. The logic band keeps the same rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rows abutting
     - Rows 0.096 um apart
   * - Violations left by the detailed route
     - 40
     - 0
   * - Markers of the router's checker on the routed slice
     - 498
     - 0
   * - Gcell edges over the adjusted capacity at global route
     - 24
     - 27

In that first run the stages after the clock tree read the constraints
without ``clock_tree_built``, so their timing reports used ideal clocks. The
clock tree stage itself was right (setup WNS 19.6 ps at SS and hold WNS
14.9 ps at FF, on estimated wires). The later stages now set it before they
load, and every timing figure of the floorplan guide is from propagated
clocks.
