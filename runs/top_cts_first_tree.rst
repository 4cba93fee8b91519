top_cts_first_tree
==================

The first clock trees of the top, built on the placed top with the slice's
views of the day. The first tree left the slices on the register tree, kept
the station fences and bounded the skew by 30 ps. Its latency was long and the
station flops had slow edges:

.. code-block:: text

   clock 4_cts: registers       7982 pins, arrival 334.3 to 805.5 ps (mean 723.4, -389.1 to +82.1 from the registers' mean), slew up to 331.9 ps
   timing 4_cts at slow: setup WNS -110.0 ps, TNS -11735.2 ps, hold WNS 3.7 ps, TNS 0.0 ps

Three causes were found in the tree and in the placement picture. The tree
builder places its buffers outside every fence, so the leaf buffers of each
station stood at the region's east edge (x = 118 um) while the station flops
stand at x = 4 to 72 um. The bound of 30 ps made the tree builder pad every
branch to meet those late station leaves, with up to 16 buffers in series.
The slices hung on leaves as deep as the registers', and every register was
then delayed to meet their insertion delay.

The flow now lifts the station fences for good at the clock tree, holds the
stations' cells in place (FIRM) from there on, builds the tree with no skew on
purpose instead of a bound, and takes the trackers off the clock while the
tree is built, then hangs each on the leaf that clocks its nearest flop of the
tracker's gated branch. The tree builder balances the slices by the insertion
delay of their views by itself once the leaves are sound.

Two intermediate runs failed. Fences set again after the tree let timing repair
keep the stations, but hold repair then found no room beside the frame-bus
inputs (4,505 buffers), and legalizing failed for lack of 2,778 free sites. With the fences
lifted but the stations not held, setup repair moved station 1 flops from the
north strip into the spine (y = 197.9 um). Hold repair uses the delay cells
``HB1xp67`` to ``HB4xp67``, freed for that repair alone.

.. list-table::
   :header-rows: 1

   * - Figure (4_cts, placement parasitics)
     - First tree
     - Fences lifted, stations held, no bound
   * - Register latency at SS (ps)
     - 334 to 806
     - 286 to 477
   * - Slice registers against the top's mean (ps)
     - about +40
     - -13 to -4
   * - Largest clock slew at a register (ps)
     - 332
     - 72
   * - Setup WNS at SS (ps)
     - -110.0
     - 1.8
   * - Hold WNS at SS / FF (ps)
     - 3.7 / -18.3
     - 20.0 / 10.1
   * - Hold cells
     - 111
     - 2,284

The slice view of the day had an insertion delay of 227 ps at SS. The
latencies of the three ways of bounding the tree, and the tree builder's
messages, are in the tool layer's log excerpts (``tools/logs/``). Not checked
here: routed clock figures, which the routed runs give.
