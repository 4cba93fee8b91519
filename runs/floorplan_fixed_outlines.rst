floorplan_fixed_outlines
========================

Until this change the slice's floorplan computed its height from the netlist's
cell area on every run, and the top's die followed from the slice's view. An
ECO or a new tool version that moved the cell area would have moved a hardened
outline, and with it every pin and strap that the top relies on.

Both outlines are now constants in the level's settings, at the figures fixed
at the RTL freeze: the slice is 157.788 x 152.010 um and the top 412.614 x
360.450 um. The slice's floorplan still computes the routed cell area that it
expects (scan swap and 10% layout growth) and stops when the expected
utilization of the fixed core, less the macros, leaves 63% by more than half a
point. The top's floorplan still computes the die that the slices, strips,
spine and tracker column need, and stops when it differs from the fixed die.

On the frozen netlists the layout is unchanged, and both stages print:

.. code-block:: text

   floorplan: 9721 flops, cells 6307 um2, expected routed 7717 um2, macros 11704 um2
   floorplan: core 157.788 x 152.010 um, expected utilization 62.84% (target 63.0%)
   floorplan: die 412.614 x 360.450 um, strips 8.10 um, spine 40.23 um, column 84.99 um

Each check was seen to fail on a bad input, in a scratch checkout:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Slice height set to 148.230 um
     - ``expected utilization 66.04% leaves 63.0% by more than 0.5 points``, stage stops
   * - Top die height set to 360.720 um
     - ``the slices and trackers need 412.614 x 360.450 um, the fixed die is 412.614 x 360.720 um``, stage stops

The limits files now hold both areas as goals on ``die_area_um2`` (slice 23,985
to 23,986 um2, top 148,726 to 148,727.5 um2), which sign-off checks on every
run.
