Karst-SDE floorplan guide
=========================

The slice ``sde_slice`` is one block of 157.8 um by about 153 um that the top
places four times. Its 32 banks stand in two rows along the north edge, its
logic fills the band below them, and every signal pin sits in the east quarter
of the south edge, which faces the spine. The flow scripts under
``flow/sde_slice/`` derive every position given here from the macro and cell
sizes, so you change a setting in ``flow/sde_slice/setup.tcl`` and not a
coordinate.

Slice outline
-------------

The width follows from the bank rows. A bank (``fakeram7_256x32``) is
8.36 um wide and 42.0 um tall, with all its signal pins on its left edge on
M4. Two banks form a pair: one mirrored (MY) beside one upright (R0), with
their pin edges across a channel of 3.0 um. A pair is therefore 19.72 um wide,
and pairs stand back to back with no gap, because their outer edges carry no
pins. Each half of the slice holds four pairs in a row, so the core is
8 x 19.72 = 157.76 um wide, rounded up to 2,922 sites of 0.054 um
(157.788 um). Die and core are the same box.

The height follows from the utilization target. Utilization is the area of
the standard cells with the taps, over the core less the macros, and must be
63% on the routed slice. The floorplan script takes the synthesized cell
area, adds 0.0729 um2 for each flop that the scan swap turns into a scan flop,
and adds 12% for taps, the clock tree and repair. That area over 0.63, plus the
macro area, over the width gives the core height, rounded up to whole rows of
0.27 um.

.. list-table:: Outline of the current netlist
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area
     - 6,307 um2 (9,721 flops)
   * - Expected routed cell area
     - (6,307 + 9,721 x 0.0729) x 1.12 = 7,857 um2
   * - Macro area
     - 32 x 8.36 x 42.0 + 2 x 8.36 x 28.0 = 11,704 um2
   * - Core height
     - (7,857 / 0.63 + 11,704) / 157.788 = 153.2, so 153.36 um (568 rows)
   * - Placed utilization
     - 57.8% (7,218 um2 over 12,494 um2)

The plan's estimate of 7,500 um2 of cells gave 158 x 150 um. The height moves
with the netlist until the RTL is frozen, when the outline is fixed from the
first routed slice.

Bank rows
---------

Pipe 0 and its sixteen banks take the west half, pipe 1 and its sixteen the
east half, because pipe 0 reads angles 0 and 1 and pipe 1 angles 2 and 3. In
each half, set 0 takes the upper row, flush with the north edge, and set 1 the
row directly below it. Within a row the pairs hold pixels 0 to 3 from the west,
and a pair holds the two angles of its pixel, the even angle mirrored on the
west side of the channel.

The script finds each bank by its master and reads the set and bank index from
its instance name (``u_set[S].u_bank[K]``, with bank K = pixel x 4 + angle).
It stops with an error if it does not find exactly 32 banks so named. A bank's
origin is kept on the 0.048 um M4 pitch, so its pins fall on M4 tracks. The
upper row therefore starts at the highest multiple of 0.048 um that leaves
42.0 um above it, and with the current height the lower row spans 69.36 um to
111.36 um.

Every memory is placed R0, MY, MX or R180 and never turned a quarter turn,
because M4 is horizontal only and a turned macro's pins would be unreachable.

Logic band and accumulators
---------------------------

The band below the banks (69.36 um tall at present) holds the loader, the
crossbar, both pipes and the spectrum links. The placer is free inside it,
so the pipes run from the banks toward the south edge by themselves.

The two accumulators (``fakeregfile_64x64``, 8.36 x 28.0 um) stand near the
south edge, centred at 3/8 and 5/8 of the width, the one of pipe 0 mirrored
(MY) and the one of pipe 1 upright, so that both pin edges face the centre
line. Each is found by its master, and its pipe by the ``u_pipe[P]`` in its
name. They sit west of the pin span, and 10.8 um (40 rows) above the south
edge. The spectrum link of pipe 0 runs east beneath them to the pins, and with
the accumulators on the edge it crowded the pin edge of pipe 1's accumulator.

Keep-outs
---------

Every macro has a halo of 2.0 um in which no row is made, so no standard cell
can be placed there. The 3 um pin channels between the banks of a pair are
narrower than two halos, so they carry no rows at all and stay free for the
routes from the bank pins. These routes leave the channels on M5 and M6, which
the banks leave free above their M1 to M4 obstructions.

Pins
----

Every signal, clock and scan pin lies on the south edge, between 3/4 and all
of the width (118.3 um to 157.8 um), on M3 and M5, at least two tracks apart
and at least 1 um from the corner. The south edge is the one that faces the
spine, and its east quarter is the quarter nearest the die's vertical centre
line in the slice's own frame. The top places the slices NW at R0, NE at MY,
SW at MX and SE at R180, so this one pin set meets the centre of the spine in
all four placements. The pins are placed once in the floorplan and again
after a first global placement, in the same span, to shorten their nets.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, VDD and VSS 0.096 um apart, block pins
     - 0.288
     - 5.4

The straps cross the whole slice, over the banks as well, and each macro's M4
supply bars are joined to the M5 straps that cross it. The M6 straps are the
slice's supply pins, on which the top's grid lands from above. Nothing in the
slice uses a layer above M6, and signal routing is held to M2 to M6. The
slice's share of the static IR drop is 1.0%.

Scan
----

Synthesis maps every flop to a plain ``DFFHQN`` flop. After the floorplan,
each one is replaced by the ``SDFH`` scan flop of the same drive and threshold,
with ``scan_en`` on its scan enable. The two flops of the reset synchroniser
have an asynchronous clear, which no scan flop has, so they stay plain and
outside the chains.

After a first global placement the scan flops are stitched into the four
chains of ``sde_pkg::SLICE_SCAN_CHAINS``, from ``scan_in[i]`` to
``scan_out[i]``. The flops are cut by x into four slabs of equal count, and
each chain climbs the west half of its slab and comes down the east half in
stripes of 5 um, so both of its ends lie near the south edge.

Checking the floorplan
----------------------

Run ``make slice-check`` after placement. It runs
``scripts/check_floorplan.py`` on the placed DEF and on
``flow/sde_slice/setup.tcl``, and fails when any of these does not hold:

* the placed utilization is at most 63%, and the flow aims at 63%,
* every memory is R0, MY, MX or R180,
* no standard cell lies within 2.0 um of a macro,
* every signal pin is on the south edge in its east quarter,
* signal pins and wires stay at or below M6, and supply at or below M6,
* no plain flop is left outside the reset synchroniser,
* the chains run from each ``scan_in`` to its ``scan_out`` and hold every scan
  flop once.

``python3 tests/floorplan_check/run_tests.py`` feeds the check a small good
DEF and edits of it that break each rule, and shows that each edit fails. Run
``python3 scripts/slvt_share.py`` on a netlist or DEF for the share of SLVT
cells, which must stay at most 32%. The placed slice has 15.6%.

The place stage ends with a global route that it does not keep, as an
estimate of congestion. Its report is
``build/sde_slice/reports/3_place_congestion.rpt``, and at present 9 gcell
edges exceed the adjusted capacity, all with free tracks left.

Top level
---------

The top ``sde_top`` places the four slices as two mirrored pairs around the
spine, stands the three trackers in a column east of them, and carries the
frame bus straight over the west part of the slices on M7. The scripts under
``flow/sde_top/`` read the slice's size from its abstract and the tracker's
from its LEF and derive every position below from them, so you change a
setting in ``flow/sde_top/setup.tcl`` and not a coordinate. The figures here
are those of the current slice abstract, which moves until the slice outline
is frozen.

Top outline
~~~~~~~~~~~

From south to north the die holds the south strip, the SW and SE slices, the
spine, the NW and NE slices and the north strip. From west to east it holds
the west slice column, the channel between the slices of a row, the east slice
column, a gap of one halo and the tracker column. Die and core are the same
box.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Slice
     - 157.788 x 153.36 um
     - the slice abstract
   * - Strip
     - 5.40 um (20 rows)
     - a station's 528 scan flops (1.35 um each), its 528 bus drivers and
       the port buffers fill about half of 18 rows of 119.5 um
   * - Spine
     - 40.23 um (149 rows)
     - 40 um, rounded up to whole rows
   * - Channel between slices
     - 10.0 um
     - at most 12 um
   * - Gap to the tracker column
     - 2.0 um
     - one macro halo
   * - Tracker column
     - 84.99 um
     - 3 x 20.33 um of trackers and two channels of 12.0 um
   * - Die width
     - 412.614 um
     - 2 x 157.788 + 10.0 + 2.0 + 84.99 = 412.566, rounded up to sites
   * - Die height
     - 357.75 um
     - 2 x 5.40 + 2 x 153.36 + 40.23

The plan's 413 x 348 um rested on a slice 150 um tall and strips of 4 um. The
strips are 5.4 um, because at 4 um the halo of the slices left 13 rows and the
north station region was overfull once the bus drivers joined it.

Slices and spine
~~~~~~~~~~~~~~~~

The NW slice stands at R0 and the NE slice at MY north of the spine, the SW
slice at MX and the SE slice at R180 south of it. The spine runs from y =
158.76 um to 198.99 um. Every slice pin lies in the east quarter of the
slice's own south edge, so all four pin sets face the spine between x = 118 um
and 208 um, on either side of the channel. The channel carries no rows and a
placement blockage, so no cell is placed between the slices.

Tracker column
~~~~~~~~~~~~~~

The three trackers stand upright and are centred on the spine, from y =
95.58 um to 262.18 um. The script finds them by their master and places them
in the order of their instance names:

.. list-table::
   :header-rows: 1

   * - Tracker
     - x (um)
     - Orientation
     - Pins face
   * - ``u_ram0``
     - 327.576
     - MY
     - the pin channel to the east
   * - ``u_ram1``
     - 359.906
     - R0
     - the pin channel to the west
   * - ``u_ram2``
     - 380.236
     - MY
     - the east channel at the die edge

The first two face each other across the 12 um pin channel, and the third
faces the 12 um channel at the east edge, where the egress and the output pins
are. The free ends of the column above and below the trackers take spine
logic.

Frame bus
~~~~~~~~~

Bit i of ``fbus_in`` enters on M7 on the north edge at x = 4.048 + 0.128 i um,
every other M7 track, and bit i of ``fbus_out`` leaves exactly below it on the
south edge. The bus spans x = 4.048 um to 71.504 um over the NW and SW slices,
which use nothing above M6.

Each station has a region, and its flops, the cell that drives each flop onto
the bus and the port buffers on its side are kept in it:

.. list-table::
   :header-rows: 1

   * - Station
     - Region (um)
     - Rows
   * - ``u_fbus_st1``
     - x 0 to 119.5, y 352.35 to 357.75 (north strip)
     - 20
   * - ``u_fbus_st2``
     - x 0 to 119.5, y 158.76 to 198.99 (spine)
     - 149
   * - ``u_fbus_st3``
     - x 0 to 119.5, y 0 to 5.40 (south strip)
     - 20

A region is the bus width plus 48 um on each side, cut at the die edge. The
two inner segments run from a strip to the middle of the spine, about 176 um
each, and the outer two stay inside the strips. No cell can stand over a
slice, so the wire of an inner segment cannot be buffered. The flow drives it
from an x4 inverter or buffer beside the launching flop and leaves the net
untouched by repair.

Keep-outs
~~~~~~~~~

Every macro has a halo of 2.0 um in x and 0.54 um (two rows) in y, in which no
row is made. The y halo is small because the strips are only 20 rows tall and
the slices have no pins on their strip edges. The channels between the slices
and the gap between the east slices and the column have no rows at all and
carry a placement blockage.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layers
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``s_axis_*``, ``apb_*``,
       ``scan_in``, ``scan_en``, ``test_mode``
     - west
     - the spine
     - M4, M6
   * - ``scan_out``
     - west
     - the south strip
     - M4, M6
   * - ``m_axis_*``
     - east
     - the spine
     - M4, M6
   * - ``fbus_in``
     - north
     - x 4.048 to 71.504 um
     - M7
   * - ``fbus_out``
     - south
     - below ``fbus_in``
     - M7

No pin lies beside a slice, because the slices block M1 to M6 along their
whole outline.

Top power grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over the cell areas and the trackers
     - 0.12
     - 10.8
   * - M6
     - horizontal straps over the cell areas and the trackers
     - 0.288
     - 10.8
   * - M7
     - vertical straps east of the frame bus, over the slices too
     - 0.544
     - 10.8
   * - M8
     - horizontal straps over the whole die
     - 1.6
     - 21.6
   * - M9
     - vertical straps over the whole die, the supply pins
     - 1.6
     - 21.6

The M7 straps land on the slices' M6 straps and carry their supply up to M8.
They start 5.4 um east of the last bus track, in the cell areas and over the
NW and SW slices alike, so no supply wire or via lands on a bus track. Over the
NE and SE slices they start at the slice edge. The trackers' M4 supply bars
are joined to the M5 straps that cross them. The vias above M6 are spaced
with a cut pitch of 0.078 um (M6 to M7 and M7 to M8) and 0.114 um (M8 to M9),
because the default arrays break the cut spacing rules. The top's share of the
static IR drop is 1.5%. It has not been analysed yet.

Top scan
~~~~~~~~

Every flop is swapped for its scan flop after the floorplan, as in the slice,
and the two flops of each reset synchroniser stay plain. After a first global
placement the scan flops are stitched into the eight chains of
``sde_pkg::TOP_SCAN_CHAINS``. Chain i starts where the slice chains that
``scan_in[i]`` feeds end (NW and NE for chains 0 to 3, SW and SE for chains 4
to 7), at the centre of the spine, and ends on ``scan_out[i]``.

The flops are put in one order that sweeps the top: east along the upper half
of the spine, round the column, back along the lower half, west to the strips,
then through the north strip, the west end of the spine and the south strip.
They are dealt out to the chains in turn, each to the chain furthest behind its
share, so every chain ends in the south strip next to the scan outputs, and
no hop between two flops of a chain is much longer than a slice is tall. Each
synchroniser's second stage follows its first on the chain, so the first
stage feeds nothing else.

The APB flops come first on chain 7, between two lockup latches
(``scan_lockup_core`` on ``clk`` and ``scan_lockup_apb`` on ``pclk``), so that
no chain passes between the clocks without one. Chain 7 takes that many fewer
core flops.

Checking the top floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``make top-check`` after placement. It runs ``scripts/check_floorplan.py``
with ``--level top`` on the placed DEF and on ``flow/sde_top/setup.tcl``, and
fails when any of these does not hold:

* the slices are NW R0, NE MY, SW MX and SE R180, with channels of at most
  12 um between the slices of a row,
* every memory is R0, MY, MX or R180,
* no standard cell lies within a macro's halo or between the slices,
* every pin is on its edge, none beside a slice, and ``fbus_out[i]`` lies
  exactly below ``fbus_in[i]``,
* signal pins and wires stay at or below M7, supply at or below M9, and no
  supply shape on M7 crosses the frame bus,
* each station's flops lie in its strip or in the spine,
* no plain flop is left outside the reset synchronisers and the lockup
  latches,
* the eight chains run from each ``scan_in`` through the slices to its
  ``scan_out`` and hold every scan flop once.

``python3 tests/floorplan_check_top/run_tests.py`` feeds the check a tiny top
DEF and edits of it that break each rule, and shows that each edit fails.
