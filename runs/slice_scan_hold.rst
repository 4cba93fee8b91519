slice_scan_hold
===============

At 666 ps the routed slice filled 64.3% of the core less the memories, against
the target of 63%, and held 6,080 hold cells. Most of them sat on the scan
chains, on hops from a flop's ``QN`` to the next flop's ``SI``.

Cause
-----

The chains were stitched by location after the first global placement, before
the clock tree existed. The tree groups the flops into 211 leaves behind four
clock sources (the datapath gates of pipe 0 and pipe 1, the loader's write
gate and the ungated root), and the location order crossed from one leaf to
another on 3,629 of the 9,717 hops, 908 times into another clock source. A
hop between leaves loses the skew of the two branches and the 5% derate on
the part of the clock path that the two flops do not share, out of an
insertion delay of about 145 ps at FF. Hold repair after the tree keeps 20 ps in hand, while a hop within a leaf
has only about 23 ps.

Hold slack on the hops at FF after the tree and before repair, with placement
parasitics (a timing session on ``3_place`` with the stage's tree):

.. list-table::
   :header-rows: 1

   * - Hop
     - Hops
     - Median (ps)
     - Below 20 ps before repair
   * - Within a leaf
     - 6,088
     - 23.0
     - 574
   * - Between leaves of one clock source
     - 2,721
     - 18.0
     - 2,035
   * - Across clock sources
     - 908
     - 10.2
     - 834

Fix
---

The clock stage now takes the chains apart once the tree is built and
stitches them again leaf by leaf (``flow/common/scan_leaf_stitch.tcl``),
before setup and hold repair. The leaves are cut by the x of their centres
into four slabs of equal flop count. Each chain climbs through the leaves of
the west half of its slab and comes down through the east half, so both ends
stay near the south edge. The chains keep their ports, the port buffers and
the ``scan_out`` buffers, and the five repeaters that fed only the old scan
inputs are removed. The placement's chains stay, so that placement and
``make slice-check`` see the same netlist as before.

.. code-block:: text

   scan stitch: chain 0 has 2431 flops, 2383 hops within a leaf, 43 between leaves of one gate, 4 across gates
   scan stitch: chain 1 has 2431 flops, 2379 hops within a leaf, 37 between leaves of one gate, 14 across gates
   scan stitch: chain 2 has 2431 flops, 2375 hops within a leaf, 39 between leaves of one gate, 16 across gates
   scan stitch: chain 3 has 2428 flops, 2370 hops within a leaf, 36 between leaves of one gate, 21 across gates
   scan stitch: 5 repeaters of the old chains removed

Result
------

Both columns come from ``make slice-handoff`` with every stage rebuilt and
the floorplan's utilization tolerance widened to 2 points for the run only.
The floorplan's estimate (63.73%) still stops the committed flow. Hold cells
are counted on the routed netlist by ``scripts/scan_hold_census.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by location
     - Chains by leaf
   * - Hold cells in the routed slice
     - 6,080
     - 3,669
   * - on scan hops (within a leaf, one source, across sources)
     - 4,157 (906, 2,127, 1,119)
     - 1,352 (1,259, 45, 43)
   * - on memory inputs
     - 1,476
     - 1,798
   * - on flop data inputs
     - 375
     - 404
   * - Hold ends below 20 ps at the repair after the tree
     - 4,915
     - 2,431
   * - Routed utilization (``area 6_final``)
     - 64.3% (7,903 um2)
     - 62.8% (7,712 um2)
   * - Flow timing at SS, setup and hold WNS (ps)
     - 3.6, 41.5
     - 2.9, 32.4
   * - Flow timing at FF, setup and hold WNS (ps)
     - 99.1, 11.2
     - 100.1, 10.7
   * - Sign-off setup and hold (``--only slack,clocks,electrical``, ps)
     - +10.3 (SS), +10.0 (FF)
     - +12.8 (SS), +11.2 (FF)
   * - Sign-off items passed (slack, clocks, electrical)
     - 42, 10, 13 of 42, 10, 13
     - 42, 10, 13 of 42, 10, 13
   * - ``scan_out`` setup at SS, sign-off (ps)
     - +36.8
     - +39.4
   * - ``make slice-check``
     - all passed, chains of 2431, 2431, 2431, 2428
     - all passed, the same
   * - ``make scan-shift``, slice and top
     - 4 of 4 and 8 of 8 chains
     - 4 of 4 and 8 of 8 chains

The routed ``6_final.def`` passes the floorplan script's scan checks too: every
flop but the reset synchroniser's is on a chain, in chains of 2431, 2431, 2431
and 2428 flops.
On the new layout ``make scan-shift-selftest`` failed both bad copies, as it
must, and ``make slice-equiv`` proved the routed netlist equal to the RTL
(exit 0 after 14 s).

Open points
-----------

* Hops within a leaf still take 1,259 hold cells: 783 of them had less than
  20 ps before repair. Their clock-to-``QN`` at FF less the ``SI`` hold and the
  uncertainty leaves about 23 ps, so the 20 ps margin pads the fast ones.
* Hold cells on memory inputs rose by 322. The setup repair that follows the
  new stitch sized the netlist differently. The cause was not traced.
* The chains' last flops lie further west (x of 34, 76, 114 and 156 um
  against 53, 94, 126 and 150 um). Before repair the tail of chain 0 was the
  worst setup end (-111.1 ps to ``scan_out[0]``). Repair closed it, and
  sign-off reads ``scan_out`` at +39.4 ps.
* The top rebuilt on the new slice ended its flow with -1.7 ps of hold at FF,
  on ``s_axis_tdata[44]`` into the ingest, against +8.5 ps on the old slice.
  The path lies in the top alone, and the top's repair after global routing
  ended near zero on both slices (+0.8 ps on the old, +0.3 ps on the new).
  The top was not signed off in this run.
