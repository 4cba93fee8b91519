Karst-SDE floorplan guide
=========================

The slice ``sde_slice`` is one block of 157.8 um by about 153 um that the top
places four times. Its 32 banks stand in two rows along the north edge, its
logic fills the band below them, and every signal pin sits in the east quarter
of the south edge, which faces the spine. The flow scripts under
``flow/sde_slice/`` derive every position given here from the macro and cell
sizes, so you change a setting in ``flow/sde_slice/setup.tcl`` and not a
coordinate.

.. figure:: images/sde_slice_layout.png
   :width: 80%

   The routed slice, drawn by ``make picture``. Set 0 of the banks (red) fills
   the row along the north edge and set 1 (purple) the row below it, with
   pipe 0's banks in the west half and pipe 1's in the east half. The cells of
   pipe 0 are yellow and those of pipe 1 cyan, and the accumulators are green.
   The south edge holds every signal pin in its east quarter. Supply, fill and
   the cells outside the two pipes are not drawn.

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
     - 57.8% (7,219 um2 over 12,494 um2)
   * - Routed utilization
     - 61.9% (7,734 um2 over 12,494 um2)

The plan's estimate of 7,500 um2 of cells gave 158 x 150 um. The height moves
with the netlist until the RTL is frozen, when the outline is fixed from the
first routed slice.

The routed slice is 1.1 points under the target. Taps, the clock tree, hold
buffers and repair added 10% to the scan netlist (7,016 um2 to 7,734 um2),
not the 12% that the script allows. With a growth of 1.10 the script would
give a core of 157.788 x 152.01 um (563 rows), which holds the same cells at
63.0% (7,734 um2 over 12,282 um2). The outline stays at 153.36 um for now,
because the top is laid out around it. Change ``layout_growth`` in
``flow/sde_slice/setup.tcl`` when the outline is fixed, and rebuild the top.
Note that the hold margin moves the growth: with 15 ps of hold margin in place
of 20 ps the routed cells took 7,558 um2 (60.5%).

Bank rows
---------

Pipe 0 and its sixteen banks take the west half, pipe 1 and its sixteen the
east half, because pipe 0 reads angles 0 and 1 and pipe 1 angles 2 and 3. In
each half, set 0 takes the upper row, flush with the north edge, and set 1 the
row below it. Within a row the pairs hold pixels 0 to 3 from the west, and a
pair holds the two angles of its pixel, the even angle mirrored on the west
side of the channel. The pairs abut, across the centre line too, so the bank
rows span 157.76 um from the west edge and leave 0.028 um free at the east
edge.

The script finds each bank by its master and reads the set and bank index from
its instance name (``u_set[S].u_bank[K]``, with bank K = pixel x 4 + angle).
It stops with an error if it does not find exactly 32 banks so named. A bank's
origin is kept on the 0.048 um M4 pitch, so its pins fall on M4 tracks. The
upper row therefore starts at the highest multiple of 0.048 um that leaves
42.0 um above it. The lower row stands 0.096 um (two M4 tracks) below it, and
with the current height it spans 69.264 um to 111.264 um. Without that gap,
the lowest pin of each upper bank (``rd_out[0]``, 0.048 um above its edge) had
its wire too near the supply bar and the obstruction at the top of the bank
below, and the router left 40 violations there (run record
``slice_route_bank_rows``).

Every memory is placed R0, MY, MX or R180 and never turned a quarter turn,
because M4 is horizontal only and a turned macro's pins would be unreachable.

Logic band and accumulators
---------------------------

The band below the banks (69.264 um tall at present) holds the loader, the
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
After the placement's electrical repair, every input but ``clk``,
``scan_en`` and ``test_mode`` that drives anything other than a buffer gets a
``BUFx2`` behind its pin, because sign-off wants a buffer between each
switching port and the logic.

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
   * - M5 over each register file
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 1.08
   * - M5 beside each register file
     - one VSS and VDD pair just inside the rows on either side
     - 0.12
     -

The straps cross the whole slice, over the banks as well, and each macro's M4
supply bars are joined to the M5 straps that cross it. The M6 straps are the
slice's supply pins, on which the top's grid lands from above. Nothing in the
slice uses a layer above M6, and signal routing is held to M2 to M6. The
slice's share of the static IR drop is 1.0%.

Each register file draws 1.2 mW, and with only the core's straps one M5
strap crossed it, so the drop at its centre was 1.7%. Each now has a grid of
its own, with M5 straps at a fifth of the core pitch over the macro, joined to
its M4 bars and to the M6 straps above. That grid has no halo, because a halo
cuts the core's M5 straps beside the macro and leaves the rows there fed from
one side. Sign-off then reads a drop of 0.84% on VDD and 0.73% on VSS, with
the workload's activity at TT and the M6 pins as ideal sources (run record
``slice_ir_register_files``).

The rows beside a register file start at its halo, and the core's M5 straps
of both nets there lie just outside the rows, so those rows drew their supply
along M1 and M2 from the next straps 5 um away. On the 152.01 um outline a
clock buffer at such a row end dropped 1.06% on VSS. A VSS and VDD pair of M5
straps just inside the rows on either side of each register file brings the
slice to 0.81% on VDD and 0.63% on VSS (run record ``slice_signoff_freeze``).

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

These chains serve placement and its checks only. Once the clock tree is
built, the clock stage takes them apart and stitches them again by clock leaf
(``flow/common/scan_leaf_stitch.tcl``), before timing repair. The leaves are
cut by the x of their centres into four slabs of equal flop count. Each chain
climbs through the leaves of the west half of its slab and comes down through
the east half, in stripes of 5 um by leaf centre and of 1 um by flop, so both
of its ends still lie near the south edge. About 9,500 of the 9,717 hops then
join two flops of one leaf, whose clock paths are shared but for the last wire.
A hop between leaves loses the skew of the two branches and the 5% derate on
the clock path that they do not share, up to about 10 ps at FF behind
different clock gates, and hold repair pads it with delay cells.

Clock tree
----------

The clock stage (``make slice-cts``) builds one tree from the ``clk`` pin out
of ``BUFx12_ASAP7_75t_L`` buffers alone (331 of them, four to six levels),
with the skew bounded to 30 ps. Its wires are estimated with the resistance of
M5 (19 ohm/um), where the trunks run, because the platform's average clock
wire (51 ohm/um) makes the tree slower and deeper than it routes.

.. list-table:: Late clock arrival on the routed slice, derates included (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - TT
     - FF
   * - Scan flops
     - 9,721
     - 246 to 266
     - 181 to 197
     - 144 to 159
   * - Reset synchroniser flops
     - 2
     - 248
     - 184
     - 148
   * - Clock gates (pipe 0, pipe 1, loader write path)
     - 3
     - 97 to 182
     - 72 to 136
     - 58 to 110
   * - Memory clock pins (32 banks, two pins on each register file)
     - 36
     - 221 to 256
     - 174 to 194
     - 148 to 160

The gated branches are balanced against the free ones, so each clock gate is
clocked early by the delay of the branch behind it, and its enable path has
that much less time. The memories stay on the tree. Each bank has a leaf net
of its own, driven from the top of the logic band, because a bank's clock
pin lies at its top, 43 um (lower row) or 85 um (upper row) above the nearest
row. These wires make the bank clocks slow to rise (up to 111 ps at SS,
against the memories' limit of 227 ps), and their delay hardly changes with
the corner. The banks therefore arrive up to 31 ps before the registers' mean
at SS and up to 10 ps after it at FF. An early bank at SS gives its read path
more time and costs only the setup of its inputs, which keep at least 94 ps
of slack. A late bank at FF eats into the hold of its inputs, which hold
repair covers. Hanging the memories on the nearest register leaf after the
tree was tried instead, and made them 90 to 215 ps late, with slews of up to
478 ps.

From release 1.3 each bank's clock pin is driven by a clock gate of its own
(``u_set[s].u_bank[b].u_ram.u_clock_gate``), so the tree has 35 gates: the
two pipe gates, the loader's write gate and the 32 bank gates. The tree
builder takes each bank gate's clock pin as a sink and hangs it early by the
gate's own delay, and the gate's output drives only the long wire to its
bank's pin. The layout may size and swap the gates, and the bank pins still
see slews of up to 111 ps at SS. On the development build of release 1.3 the
banks' clock pins arrived 12 ps before to 17 ps after the registers' mean at
SS (flow report ``clock 6_final: banks``), against 24 ps before to 0 ps after
at release 1.2, so the bank read into the crossbar keeps 58 ps of setup
slack at SS instead of 90 ps. The tables above are release 1.2's.

Plan the top around these figures, which sign-off measured on the routed
slice:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay from ``clk`` to the registers, mean (ps)
     - 233
     - 173
     - 139

The skew at the registers is 18 ps, the port registers lie within 9 ps of the
mean (the limit is 5% of the period, 33.3 ps at 666 ps) and the largest clock slew at a
register is 28 ps at TT (limit 60 ps). The timing views carry the insertion
delay as the clock tree path of the ``clk`` pin.

``scan_en`` reaches the 9,721 scan enables through a buffer tree that the
placement's electrical repair builds, with at most 64 pins on a net.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the registers' mean arrival. Setup is
then repaired at SS with 10 ps in hand, and hold at FF with 20 ps in hand,
while hold repair keeps the 10 ps of setup (without that it took the worst
setup from +15.8 to +4.0 ps at 666 ps).
Hold repair covers the memory inputs, whose 50 ps of hold is in the memories'
Liberty. It adds about 3,600 hold buffers, half of them on memory inputs and
1,350 on scan hops, where a flop's output drives the next flop's scan input
directly. With the chains stitched by location alone it added 6,000, 4,150 of
them on scan hops (run record ``slice_scan_hold``). With 15 ps in hand and
those chains it added 2,600 and the router's extraction read
7.7 ps of hold at FF after routing, against 10.1 ps now. Sign-off read
8.3 ps then and 7.8 ps now, on a bank's ``ce_in``, so the larger margin
pads the paths near the limit and leaves room for flat timing at the top,
which reads hold inside a block a few picoseconds worse.

Routing
-------

Signals route on M2 to M6 and clock trunks on M4 to M6. M1 holds the cell
pins and rails only, and nothing uses a layer above M6. Global routing
(``make slice-grt``) cuts the capacity of every layer by 25%, then repairs
setup on the global routes with 10 ps in hand and routes again what
legalizing moved. That repair is there because flat timing of the top reads
some of the slice's multiplier paths 18 to 33 ps slower than the slice's own
timing does (``runs/speed_grade.rst``). Detailed routing
(``make slice-route``) ends with no violation.

.. list-table:: Timing of the release 1.4 layout (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
   * - Clock tree, estimated wires
     - 11.3
     - 20.0
   * - Global route, estimated from the routes
     - -7.5
     - 7.8
   * - Global route after its repair
     - 10.1
     - 7.8
   * - Detailed route, extracted
     - 13.8
     - 12.7

The estimate from the global routes is the most pessimistic of the three on
setup.

Finishing
---------

The finish stage (``make slice-final``) fills every empty site with
``FILLER`` and ``FILLERxp5`` cells of all three threshold flavours, because a
filler must match the implant of its neighbours. It then runs the router's
checker again, and writes the final database and DEF, the routed netlist
without fillers, the extracted SPEF and the SDC as the router read it. The
database and DEF are written before extraction, which would drop the
router's patches.

``make slice-gds`` streams the final DEF with KLayout and merges the kit's
cell layouts. The kit has no layout of either memory (``fakeram7_256x32`` or
``fakeregfile_64x64``), so both stay empty cells in the GDS, and sign-off's
DRC and LVS take them as black boxes with their LEF pins. The merge may leave
exactly these cells empty (``fake.*``) and fails on any other cell without a
layout.

Timing views and abstract
-------------------------

``make slice-views`` writes the hand-off views from the final database, and
``make slice-handoff`` builds them together with the GDS. Give ``NUM_CORES=8``
to run the slice's stages on eight threads.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``build/sde_slice/views/sde_slice.lef``
   * - Timing at SS, TT and FF
     - ``build/sde_slice/views/sde_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Netlist, parasitics, constraints
     - ``build/sde_slice/6_final.v``, ``6_final.spef``, ``6_final.sdc``

Each timing view is written in a session of its own with one corner's
libraries loaded, because with several loaded every view gets the slow
clock-to-output. The views are written in functional mode (``scan_en`` and
``test_mode`` held at 0) and without the input driving cells, which would be
counted into every arc. ``rst_n`` is then timed only into the clear of the
reset synchroniser, which its view shows as a check against ``clk`` with no
requirement beyond recovery. Set ``SLICE_VIEW_STAGE`` to write views from an
earlier stage, for instance ``3_place`` for a top that starts before the
slice is routed. A placed slice gets a provisional tree in that session,
which is not saved.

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
     - 8.10 um (30 rows)
     - see below
   * - Spine
     - 40.23 um (149 rows)
     - 40 um, rounded up to whole rows
   * - Channel between slices
     - 10.026 um
     - 10.0 um, widened to put the mirrored slices' pins on track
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
     - 363.15 um
     - 2 x 8.10 + 2 x 153.36 + 40.23

A strip must hold, under the 67.5 um of the bus, each bit's station flop
(1.35 um), its bus driver (0.32 um), its port buffer (0.27 um) and the delay
cells that hold at the frame-bus inputs needs, about 1.1 um of them for each
bit of station 1. That is 528 x 3.1 = 1,640 um of rows, or 24 rows of 67.5 um,
and 28 rows remain once the slices' halo has taken two. At 5.4 um (20 rows)
hold repair found no room for its cells beside station 1, and the route
crowded there.

Slices and spine
~~~~~~~~~~~~~~~~

The NW slice stands at R0 and the NE slice at MY north of the spine, the SW
slice at MX and the SE slice at R180 south of it. The spine runs from y =
161.46 um to 201.69 um. Every slice pin lies in the east quarter of the
slice's own south edge, so all four pin sets face the spine between x = 118 um
and 208 um, on either side of the channel. The channel carries no rows and a
placement blockage, so no cell is placed between the slices.

The floorplan lets the placement command move each macro by less than a track
pitch, so that its pins fall on the top's tracks. Mirrored in x, the slice's
pins can only all meet the tracks if they lie on one vertical layer: tracks of
M3 lie at 0.009 um and of M5 at 0.012 um plus whole pitches, and a mirrored
slice puts one layer or the other between tracks. The placement stops with an
error when a slice has pins on both.

Tracker column
~~~~~~~~~~~~~~

The three trackers stand upright and are centred on the spine, from y =
98.304 um to 264.904 um, which puts their M4 pins on M4 tracks. The script
finds them by their master and places them in the order of their instance
names:

.. list-table::
   :header-rows: 1

   * - Tracker
     - x (um)
     - Orientation
     - Pins face
   * - ``u_ram0``
     - 327.602
     - MY
     - the pin channel to the east
   * - ``u_ram1``
     - 359.932
     - R0
     - the pin channel to the west
   * - ``u_ram2``
     - 380.262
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

Before global placement the flop of bit i of each station, and the inverter
that it drives onto the bus, are put right under the pins of bit i
(``flow/sde_top/bus_place.tcl``). The bits take the 16 rows of a band in the
middle of the station's region in turn, so that neighbours in a row lie
2.05 um apart, and the cells stay fixed until global placement is done.
Every stretch of the bus then runs down its own M7 track. Left to the placer,
the stations crowded into the west 40 um and the route could not cross the
slices there.

Each station has a region, and its flops, the cell that drives each flop onto
the bus and the port buffers on its side are kept in it during placement:

.. list-table::
   :header-rows: 1

   * - Station
     - Region (um)
     - Band of rows from y (um)
   * - ``u_fbus_st1``
     - x 0 to 119.5, y 355.05 to 363.15 (north strip)
     - 357.21
   * - ``u_fbus_st2``
     - x 0 to 119.5, y 161.46 to 201.69 (spine)
     - 179.28
   * - ``u_fbus_st3``
     - x 0 to 119.5, y 0 to 8.10 (south strip)
     - 1.62

A region is the bus width plus 48 um on each side, cut at the die edge. The
two inner segments run from a strip to the middle of the spine, about 176 um
each, and the outer two stay inside the strips. No cell can stand over a
slice, so the wire of an inner segment cannot be buffered. The flow drives it
from an x6 inverter beside the launching flop (``bus_drive``), and repair may
size that cell up but never buffers the net. At x8 from the start, the larger
cells crowded the north strip and global routing failed. The clock tree stage
lifts the regions, because the tree and the repairs place their buffers
outside every region, and holds the stations' cells where they stand
instead. In the routed top every stretch
into station 2 crosses the NW slice on M7 alone.

Keep-outs
~~~~~~~~~

Every macro has a halo of 2.0 um in x and 0.54 um (two rows) in y, in which no
row is made. The slices have no pins on their strip edges, so two rows are
enough there. The trackers' grid keeps the core's straps out of the halo on
the trackers' sides only, so that the core's M5 straps reach the last row
below and above the tracker column. With a halo there too, that row's rail
fed a clock buffer along 20 um (3.1% of VDD at sign-off). The channels between the slices and the gap between the east
slices and the column have no rows at all and carry a placement blockage.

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
     - M4
   * - ``scan_out``
     - west
     - the south strip
     - M4
   * - ``m_axis_*``
     - east
     - the spine
     - M4
   * - ``fbus_in``
     - north
     - x 4.048 to 71.504 um
     - M7
   * - ``fbus_out``
     - south
     - below ``fbus_in``
     - M7

No pin lies beside a slice, because the slices block M1 to M6 along their
whole outline. The side pins use M4 alone, because pins on M6 at the die edge
met the M6 supply straps there.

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
     - vertical straps over the cell areas (10.8 um over the trackers)
     - 0.12
     - 2.7
   * - M6
     - horizontal straps over the cell areas and the trackers, from
       y = 0.54 um, so that each strip holds one of each net
     - 0.288
     - 5.4
   * - M7
     - vertical straps east of the frame bus, over the slices too
     - 0.544
     - 10.8
   * - M7
     - narrow straps between the frame-bus bits, on every fourth free track,
       and a second set halfway between them outside the slices
     - 0.032
     - 1.024
   * - M8
     - horizontal straps over the whole die, VSS centred on y = 0.675 um,
       1.0 um apart, the spacing that the layer asks at this width
     - 2.0
     - 6.0
   * - M9
     - vertical straps over the whole die, the supply pins, at the layer's
       maximum width of the rule manual
     - 2.0
     - 6.0

The wide M7 straps land on the slices' M6 straps and carry their supply up to
M8. They start 5.4 um east of the last bus track, in the cell areas and over
the NW and SW slices alike, so no supply wire or via lands on a bus track.
Over the NE and SE slices they start at the slice edge. The M8 straps keep
clear of the slices' north and south edges. The trackers' M4 supply bars are
joined to the M5 straps that cross them. The vias above M6 are spaced with a
cut pitch of 0.078 um (M6 to M7 and M7 to M8) and 0.114 um (M8 to M9), because
the default arrays break the cut spacing rules.

The SoC feeds the top through flip-chip bumps on the M9 straps. The bumps are
16 um wide at a pitch of 27.0 um both ways, the first column on the first VDD
strap whose pad lies inside the die (x = 10.5 um), and the columns alternate
VDD and VSS, because a step of 27.0 um moves from a strap of one net to one of
the other. That gives 104 bumps on VDD and 91 on VSS. A pad covers three M9
straps of its net, and sign-off feeds each of them at points 2 um apart under
the pad, which ``make top-bumps`` writes from the power grid's DEF and
``signoff/sde_top.toml`` holds as ``power.sources``. The top's share of the
static IR drop is 1.5%, and the slice's own share is 1.0%. Each slice draws
218.7 mW at TT, as its own sign-off measured on the workload, and the top
itself about 37 mW, so the top's grid carries about 912 mW over 0.15 mm2.

The wide M7 straps leave the frame bus alone, and the cells under it, in the
strips and at the west end of the spine, would draw their supply along some
70 um of M6, which drops 48% of the supply. Narrow M7 straps (0.032 um, the
track width) therefore run on every fourth track that the bus leaves free
between its bits, VDD and VSS in turn, so no supply shape lands on a bus
track. ``bus_strap_step`` in ``flow/sde_top/setup.tcl`` sets the spacing in
free tracks (0 leaves them out). With a strap on every second free track,
16 stretches of the bus found no track near their own, detoured east of the
bus and broke the slew limit of 320 ps at SS.

The frame-bus stations draw about 12 W/mm2 in the strips and at the spine's
west end, more than the slices. With M5 at 10.8 um each strap there carried
over 1 mA from its M6 strap to the rows, and the strips dropped over 4% with
no slice current at all. M5 at 2.7 um and M6 at 5.4 um bring every rail within
1.35 um of an M5 strap of its net, and the top's own cells then drop 0.95% on
VDD and 0.78% on VSS without the slices' load (run record ``top_ir_grid``).
At the M8 pitch of 6.0 um every 8.1 um strip holds a whole M8 strap of each
net above its narrow straps. The grid generator
trims a strap to its last via and leaves that V7 cut 9 nm from the strap's
end, while the rule asks for 11 nm of M7 on two opposite sides. Because the
strap is no wider than the cut, the script extends the ends of every narrow
strap by 20 nm.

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

Spare cells
~~~~~~~~~~~

The spine holds 18 groups of spare cells, so that a later fix of its logic
can be made in the metal layers alone. Each group has 13 spare cells and a
tie cell of each polarity, 270 cells in all. They are placed by
``flow/sde_top/spares.tcl``, which the place stage runs right after the scan
chains are stitched, so that timing repair works around them and detailed
placement legalises them with the rest.

The count is 1% of the spine's standard cells at that point: every core cell
outside the frame-bus stations, without taps, end caps, ties and macros. The
script counts them itself and prints the figure. With the current netlist it
finds 23,870 cells, which gives 239 spares, or 18 groups of 13 (234 spares).
To change the share, set ``spare_share`` in ``flow/sde_top/spares.tcl``.

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - ``NAND2x1``
     - 2
     - ``TIELO``
   * - ``NOR2x1``
     - 2
     - ``TIEHI``
   * - ``INVx2``
     - 2
     - ``TIELO``
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - ``TIELO``, ``TIEHI``
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - ``TIELO``, ``TIEHI``
   * - ``AO22x1`` (mux)
     - 1
     - ``TIELO``
   * - ``SDFHx1``
     - 2
     - ``TIELO`` on D, SI and SE; the clock on CLK
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - none

Every cell is of the regular threshold (``_ASAP7_75t_R``) and the smallest
size that ``DONT_USE_CELLS`` allows. The ASAP7 library has no multiplexer
cell in any of its Liberty files, so ``AO22x1`` stands in for one: with the
select on A2 and, through one of the group's inverters, its complement on B2,
it is a two-input mux. The flops are the ``SDFH`` scan flops of the scan swap.
Every output is left open. The combinational spares, the tie cells and the
tie nets are marked dont_touch, so the repairs neither size, buffer nor remove
them.

Each spare flop is clocked, by ``pclk`` in the group beside the APB registers
and by ``clk`` elsewhere. A flop with a tied clock pin would be reported as an
unclocked register, and sign-off's constrained check requires
``check_setup`` to be clean. Clocked, the flop is one more sink of the tree (36
against some 8,800 flops) and its tied data input starts no timed path. The
flops are left free of dont_touch, because the tree builder has to move their
clock pins onto its leaves. They are not on a scan chain, and a fix that uses
one stitches it in if it must be tested.

Six groups are anchored at the middle of the APB registers, the settings, the
egress, the solver, the ingest and the tracker control, each at the cell of
that block nearest to the mean of its cells. The other twelve are spread over
the spine's logic by k-means on every third logic cell, with the anchored
groups held where they are. Every centre is then moved to the nearest logic
cell outside the station fences and the macro halos, so no group lies in a
strip or beside station 2. The cells of a group are laid out in rows of at
most 4 um about the centre, and legalising moved no group centre by more than
1.9 um.

.. list-table:: Spare groups in the routed top (build of commit ecdcd2a, mean position of each group's 15 cells)
   :header-rows: 1

   * - Group
     - Centre x (um)
     - Centre y (um)
     - Near
   * - ``spare_g0``
     - 242.6
     - 173.3
     - APB registers (``u_apb_regs``, on ``pclk``)
   * - ``spare_g1``
     - 245.8
     - 178.7
     - settings (``u_settings``)
   * - ``spare_g2``
     - 389.3
     - 276.6
     - egress (``u_egress``)
   * - ``spare_g3``
     - 296.8
     - 199.0
     - solver (``u_solver``)
   * - ``spare_g4``
     - 157.7
     - 180.3
     - ingest (``u_ingest``)
   * - ``spare_g5``
     - 356.5
     - 222.3
     - tracker control (``u_tracker``)
   * - ``spare_g6``
     - 136.1
     - 192.0
     - maximum-frequency finders (``g_link``)
   * - ``spare_g7``
     - 135.8
     - 168.7
     - maximum-frequency finders (``g_link``)
   * - ``spare_g8``
     - 177.4
     - 174.9
     - ingest (``u_ingest``)
   * - ``spare_g9``
     - 195.0
     - 191.1
     - maximum-frequency finders (``g_link``)
   * - ``spare_g10``
     - 208.2
     - 169.6
     - maximum-frequency finders (``g_link``)
   * - ``spare_g11``
     - 220.5
     - 187.5
     - maximum-frequency finders (``g_link``)
   * - ``spare_g12``
     - 261.1
     - 187.3
     - solver (``u_solver``)
   * - ``spare_g13``
     - 269.1
     - 169.7
     - solver (``u_solver``)
   * - ``spare_g14``
     - 280.3
     - 186.9
     - solver (``u_solver``)
   * - ``spare_g15``
     - 353.3
     - 124.6
     - tracker control (``u_tracker``)
   * - ``spare_g16``
     - 353.7
     - 267.4
     - solver (``u_solver``)
   * - ``spare_g17``
     - 405.1
     - 267.3
     - egress (``u_egress``)

The block of a free group is the most common block among the 25 named cells
nearest to it. Groups 0 and 1 lie 6 um apart, because the APB registers and
the settings were placed side by side. The layout picture of the top shows the
groups in green, each labelled by its number.

Every spare is named ``spare_g<N>_<kind>``, with the kinds ``nand2_0``,
``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``, ``aoi21``,
``oai21``, ``aoi22``, ``oai22``, ``ao22``, ``flop_0``, ``flop_1``, ``tiehi``
and ``tielo``, and the tie nets are ``spare_g<N>_hi`` and ``spare_g<N>_lo``.
A fix takes the cells of the group nearest to the logic it changes, moves
their inputs off the tie nets and connects their outputs.

ECO 1 (release 1.2, commit 0a4c30e) used six cells of ``spare_g0``: both
``NAND2x1``, ``nor2_0``, ``inv_0``, ``oai21`` and ``ao22``, and tied three
inputs to the group's ``spare_g0_hi`` net (``eco/eco_1.tcl`` of that
commit). From release 1.3 its change is in the RTL, so every spare of the
mainline build is free.

Top clock tree
~~~~~~~~~~~~~~

The clock stage (``make top-cts``) builds the trees of ``clk`` and ``pclk``
from the west clock pins out of ``BUFx12_ASAP7_75t_L`` buffers, the cell of the
slice's own tree, with the wires estimated on M5. The tree builder balances
each slice by the insertion delay that the slice's timing view gives for its
``clk`` pin, so the slice pins are clocked that much before the top's
registers. The three trackers are taken off the clock while the tree is built
and then each hangs on the leaf that clocks the nearest flop of the tracker's
gated branch, because the tree builder would give them a macro tree of their
own and clock them well before their flops. ``scan_en`` reaches every scan
enable through the buffer tree of the placement's electrical repair.

The tree builder hangs the slices three buffers from the root, as near as its
buffer levels come to the view's insertion delay, so a slice can come some
25 ps before the registers' mean or a few ps after it, depending on the tree
and its leaf wires. After the tree, the clock stage therefore measures each
slice's offset, by the pin's arrival and the view's insertion delay at the
pin's slew. A slice that comes after its target of 5 ps before the mean is
first lifted one level: its pin moves to a copy of the buffer above its leaf,
placed on that buffer and fed from its input net. The stage then puts a
buffer before the slice's ``clk`` pin, tries twelve cells (``BUFx2`` to
``BUFx12``, L and R) and keeps the one that brings the slice's registers
nearest the target, or none where no buffer comes nearer. Routing and
extraction put the slice's registers 1 to 10 ps later against the top's than
the estimate does, and two-level lifts came 30 to 45 ps earlier than
estimated, so one level is the most. ``make flat-timing`` fails where a
slice's registers end more than 10 ps from the top's at SS
(``runs/top_clock_balance.rst``, ``runs/speed_grade.rst``).

The leaves of the first and last frame-bus stations move up the tree one
level at a time until their flops lie at least 10 ps before the registers'
mean in the placement estimate, and a level that brings them no earlier is
taken back. A leaf that moves up hangs on a copy of the buffer at the level
it skips, placed on that buffer and fed from its input net, so that the
station's long wire has a driver of its own. Hooked straight onto the upper
net, a station's wire and pins once made every branch under that net 90 to
108 ps late. The first station's data comes from the frame-bus inputs at the
registers' mean arrival, and every picosecond of hold there costs three at
SS against the input's setup budget. The last station's branch crosses the
south slice on one unbufferable M7 wire and would otherwise be clocked after
the port registers' mean by more than sign-off's port skew allows. Then the
latest leaf more than 20 ps after the mean moves, one at a time, onto an
earlier net of its clock within 40 um where that brings it nearer the mean
(``runs/top_cts_late_leaves.rst``). The release 1.4 tree needed no such move.
The clock figures of every group are in the integration notes (section Clock
insertion delay).

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the registers' mean arrival. In the
layout's own runs every port's hold budget is then tightened by 5% of the
slow corner's mean latency, because the router's timer counts a port's hold
from the reference register's mean latency where sign-off takes its early
one (``runs/hold_margin.rst``). Setup is then repaired at SS and hold at both
corners with 5 ps in hand, with the delay cells ``HB1xp67`` to ``HB4xp67``
freed for hold repair alone.

Top routing
~~~~~~~~~~~

Signals route on M2 to M7 and clock nets on M4 to M7, with 25% of every
layer's capacity held back in global routing. M8 and M9 carry supply only.
Before global routing, the buffers that drive the slices' ``test_mode`` pins
become ``BUFx6f``, because the layout's runs hold ``test_mode`` constant, so
that no repair limits its slew, and each slice pin takes 11 fF.
Global routing (``make top-grt``) repairs setup and hold on its own
parasitics and routes again what legalizing moved. Detailed routing
(``make top-route``) ends with a repair on extracted parasitics that routes its
changes and keeps 8 ps of hold in hand. The final stage (``make top-final``) fills every row with decap and
filler cells of all three flavours, runs the router's checker again, and
writes the final database, DEF, netlist and SPEF. ``make top-gds`` streams
the final DEF with the kit's cell layouts and then adds the slice's GDS
(``scripts/merge_block_gds.py``). The trackers have no layout in the kit and
stay empty cells.

Flat timing
~~~~~~~~~~~

``make flat-timing`` times the top and its four slices as one design: the
final netlists of both levels, the top's SPEF and the slice's SPEF read once
for each placement, in ``func`` and in ``shift`` at SS and at FF, each in a
session of its own. A session of the top alone with the slice's timing view
first names the registers that the top's port budgets count from, as at the
top's own sign-off, and the flat session counts from the same registers. It
prints, for each mode, corner and check, the failing ends inside a slice,
across a slice boundary and in the top alone, the worst path through each
slice's pins, and the mean clock arrival of each slice's registers against
the top's, and writes those paths to ``build/sde_top/flat/``. It fails on any
failing end, and where a slice's registers lie more than 10 ps from the top's
at SS. ``make flat-timing-check`` runs func mode at SS with 300 ps more setup
uncertainty on ``clk``, and again with an offset limit of 1 ps, and both must
fail.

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
  supply shape on M7 lies on a frame-bus track,
* each station's flops lie in its strip or in the spine,
* no plain flop is left outside the reset synchronisers and the lockup
  latches,
* the eight chains run from each ``scan_in`` through the slices to its
  ``scan_out`` and hold every scan flop once, but for the spare flops,
* every spare group holds the whole mix, each spare input is tied within its
  group but the flops' clocks, no spare output is connected, every spare flop
  is clocked, and no spare lies in a strip or beside station 2.

``python3 tests/floorplan_check_top/run_tests.py`` feeds the check a tiny top
DEF and edits of it that break each rule, and shows that each edit fails. The
same checks pass on the final DEF of the routed top.
