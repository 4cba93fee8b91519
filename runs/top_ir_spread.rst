top_ir_spread
=============

Sign-off's drop analysis sinks each slice's 312 mA at the middle of its M6
pin straps, which cross the whole slice, so the top's grid delivers the
slices' current on their vertical centre lines (run record
``top_ir_grid``). The slice's cells draw along the whole length of those
straps. ``make top-ir-spread`` is the project's own check of the top with
that load spread out, and it stands in for the slice-pin figures of
sign-off's ir items.

The check
---------

The target cuts every M6 strap of the slice abstract's VDD and VSS pins into
29 equal pieces (28 VDD straps give 812 pieces and 29 VSS straps 841) and
keeps the pin names, the other shapes and the obstructions. OpenROAD then
reads the top's final DEF with this abstract and sets every instance's power
from the power table of the top's sign-off run. Each slice gets 218.7 mW
and each tracker memory 2.5 mW on top of its table entry, which are the
figures of the sign-off files. The supply is fed at the bump points that the
sign-off file lists under ``[power]``, each as a 2 um square on M9, so that it
covers the strap's width for 1 um either side of the point, as sign-off
does. VDD and VSS are solved at 0.7 V, and the worst drop at any instance
terminal is reported per area. The check fails when an area reads over
``IR_SPREAD_LIMIT`` (1.5%), and also when a name with power in the table is
missing from the layout.

The areas follow the slices' outlines in the DEF: the strips lie below
y = 8.1 um and above y = 352.35 um, the spine between y = 160.11 and
200.34 um, and the tracker column east of x = 325.602 um. Cells outside these
areas would be reported as the channel between the slices, and this layout
has none. The analysis joins all pin shapes of one net of a block at a single
node, so the slice pins are read as one voltage per slice and net.

The resistances are the kit's. The platform's correlation figures cover M1
to M7 and V1 to V8. M8 and M9 take the extraction rules' 8.44656e-3 and
8.89465e-3 kohm/um at their 0.040 um width, because the technology LEF gives
them none. The log lists them per square:

.. list-table:: Layer resistances of the check
   :header-rows: 1

   * - Layer
     - ohm per square
     - Via
     - ohm per cut
   * - M1, M2, M3
     - 1.268, 0.832, 0.654
     - V1, V2, V3
     - 17.2
   * - M4, M5
     - 0.487, 0.463
     - V4, V5
     - 11.8
   * - M6, M7
     - 0.380, 0.401
     - V6, V7
     - 8.2
   * - M8, M9
     - 0.338, 0.356
     - V8
     - 6.3

Results
-------

The layout is the final DEF of commit 3470b45. The power table is from the
top's whole sign-off run of that layout (``top_signoff_freeze``), passed as
``IR_SPREAD_POWER``. It lists
37,907 instances with power, and every one of them is in the layout. The
top's own cells draw 38.35 mW, and the slices 874.8 mW. A power table of an
earlier layout, in which 3,872 names with 1.17 mW were missing, was refused.
Each run took about six minutes.

.. code-block:: text

   ir-spread: VDD north strip     0.816 %   5.71 mV  pass at clkbuf_leaf_40_clk (47.034, 356.670)
   ir-spread: VSS north strip     1.043 %   7.30 mV  pass at _29818_ (15.957, 355.320)
   ir-spread: VDD slice pins      0.299 %   2.09 mV  pass at u_slice_nw (78.894, 259.433)
   ir-spread: VSS slice pins      0.329 %   2.30 mV  pass at u_slice_nw (78.894, 261.168)
   ir-spread: pass, every area at most 1.5 %

.. list-table:: Worst drop by area, VDD / VSS (%)
   :header-rows: 1

   * - Area
     - Load spread (the check)
     - Point load, this check with uncut straps
     - Point load, sign-off
     - Slices at 0.001 mW
     - Load spread, ``top_ir_grid``
   * - North strip
     - 0.82 / 1.04
     - 0.75 / 1.50
     - 0.79 / 1.60
     - 0.68 / 0.83
     - 1.03 / 0.91
   * - South strip
     - 0.44 / 0.56
     - 0.39 / 0.96
     - 0.46 / 1.05
     - 0.32 / 0.32
     - 0.54 / 0.52
   * - Spine
     - 0.59 / 0.56
     - 0.52 / 0.75
     - 0.53 / 0.82
     - 0.51 / 0.48
     - 0.49 / 0.58
   * - Tracker column
     - 0.24 / 0.30
     - 0.24 / 0.31
     - 0.24 / 0.32
     - 0.24 / 0.30
     - 0.20 / 0.33
   * - Slice pins
     - 0.30 / 0.33
     - 4.37 / 2.98
     - 4.46 / 3.07
     - 0.00 / 0.01
     - 0.32 / 0.35

The sign-off column is taken from the voltage files of that run and sorted
into the same areas. With uncut straps the check puts the worst drop on the
same cells as sign-off in seven of the ten figures, and reads 2% to 15% less.
A copy of the check with M8 and M9 at 0.010 kohm/um (0.40 ohm a square)
instead of the extraction rules' figures came within 0.013% of sign-off in
every area (4.45 / 3.06% at the slice pins against 4.46 / 3.07%), so
sign-off appears to take that figure for both layers. The check keeps the
extraction rules' values. With sign-off's figure, the spread load reads
0.31 / 0.34% at the slice pins and at most 0.85 / 1.08% at the top's cells
(north strip).

With the load spread the slice pins read 0.30 / 0.33%, and 0.31 / 0.34% with
sign-off's M8 and M9, against 0.32 / 0.35% in ``top_ir_grid``. The top's
own cells differ from that record by up to 0.21%, in both directions. Its
figures come from the grid's trial run, a separate layout with its own
placement, clock tree and power table. In this layout the worst cells of
most areas are clock buffers.

The point load also lifts the top's own cells, mostly on VSS. In sign-off's
run the north strip reads 1.60% on VSS, so that figure fails as well as
the slice pins. With the load spread it reads 1.04%.

Bad inputs
----------

``make top-ir-spread-check`` runs the same layout against a limit of 0.3%.
Eight of the ten figures exceed it, the run exits 1, and the target passes
because of that failure:

.. code-block:: text

   ir-spread: FAIL, 8 areas over 0.3 %
   ir-spread-check: the 0.3% limit failed, as it should

Feeding only every other bump (``IR_SPREAD_BUMP_OPTIONS=--every-other``,
1,248 VDD and 1,104 VSS points) raises every area but passes the 1.5% limit,
so it is not used as a bad input. It reads 1.09 / 1.16% in the north strip
and 0.48 / 0.50% at the slice pins. A power table of another layout stops
the check, as above.

A copy of the abstract without the pins' M1 and M2 shapes
(``IR_SPREAD_CUT_OPTIONS=--only-layer``) gave the same figures to 0.001%, so
the rail ends at the slice's edges carry no noticeable share of its current.

Closing layout
--------------

``make signoff`` reran the check on the layout of commit f20406c with the
power table of that layout's whole run (``runs/signoff_closure.rst``), in
which all 38,880 names with power are in the layout. The top's own cells draw
38.71 mW. It took 357 s.

.. code-block:: text

   ir-spread: VDD north strip     0.787 %   5.51 mV  pass at _30062_ (46.953, 356.670)
   ir-spread: VDD slice pins      0.299 %   2.09 mV  pass at u_slice_nw (78.894, 259.433)
   ir-spread: VSS north strip     1.024 %   7.17 mV  pass at _29818_ (15.957, 355.320)
   ir-spread: VSS slice pins      0.329 %   2.30 mV  pass at u_slice_nw (78.894, 261.168)
   ir-spread: pass, every area at most 1.5 %

The slice's whole run of the same commit reads 0.81% on VDD and 0.63% on VSS
inside the slice. The drop at a slice's cells is then at most 0.30% + 0.81% =
1.11% on VDD and 0.33% + 0.63% = 0.96% on VSS. Even the top's worst area
added to the slice's worst stays at 1.60% on VDD and 1.65% on VSS, within the
2.5% that the two levels share on each rail. The 0.3% bad input was not rerun on this layout.

What the check does not model
-----------------------------

* The slice's own grid. Its pieces are joined at one node, so the current
  divides among them by the top's grid alone. The slice's own drop (1.0% of
  the budget) comes on top, as before.
* The slice's real load map. Every piece can take any share, whereas the
  slice's cells draw by their placement and activity.
* Package and bump resistance. The points are ideal 0.7 V and 0 V sources.
* Current density, dynamic drop and decoupling.
