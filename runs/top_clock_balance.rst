top_clock_balance
=================

Each slice's registers must reach a mean clock arrival within 10 ps of the
mean of the top's own registers at SS on the routed, extracted top, because
the slice's port budgets count from its own registers and the top's from
its own. ``make flat-timing`` now measures this (``runs/flat_timing.rst``),
each register midway between its early and late arrival.

Cause
-----

The tree builder balances a hardened block by the insertion delay of its
timing view (249 ps at SS, against a mean of 248 ps over the slice's
registers alone), and hangs all four slices three buffers from the root, as
near as its buffer levels come. In release 1.0 both pairs hang on
``clkbuf_1_0__f_clk``: the north pair on ``clkbuf_leaf_1_clk``, whose input
wire takes 10.9 ps at SS and which drives 8.0 fF, and the south pair on
``clkbuf_leaf_0_clk``, 3.2 ps and 6.5 fF. The south pins came 12 ps earlier
(144 ps against 156 ps late at SS), and the tree's log put the pairs 7.7 and
23.3 ps before the registers' mean:

.. code-block:: text

   tree: u_slice_ne/clk at 175.8 ps, its registers 249.4 ps later, at -7.7 ps from the mean
   tree: u_slice_se/clk at 160.8 ps, its registers 248.8 ps later, at -23.3 ps from the mean

Flat timing of the release 1.0 layouts puts the north slices' registers 2.5 ps
and the south slices' 13.4 to 13.7 ps before the top's at SS, and 2.1 to 13.2
ps before at FF. The release 1.0 record spoke of 37 ps, which was the gap
between the two reference registers that the flat run and the top's sign-off
had picked, not between the means.

Fix
---

The clock stage (``flow/sde_top/cts.tcl``) measures each slice's offset after
the tree is built, by the pin's arrival and the view's insertion delay at the
pin's slew, in the placement estimate. It then puts one buffer before the
slice's clock pin, tries twelve cells (``BUFx2`` to ``BUFx12`` in the L and R
flavours) and keeps the one that brings the registers nearest 10 ps before the
mean, or takes the buffer out again where none comes nearer than no buffer.
The 10 ps allow for routing and extraction, which put buffered slice pins 8 to
13 ps later against the top's registers than the estimate did. A slice that
the tree builder clocks late cannot be made earlier this way, and flat timing
fails in that case.

The first try also showed the first frame-bus station 39 ps after the mean at
SS (sign-off's port skew, at most 35.7 ps), because the new netlist gave a
deeper tree, in which one level up no longer put the station early. The
stage now moves the first and last stations' leaves up one level at a time
until their flops lie 10 ps before the mean.

Runs
----

Each row is a build of the top from the same slice, timed by
``make flat-timing``; offsets are midway, in ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree stage, four slices
     - Buffers
     - Flat at SS
     - Flat at FF
   * - release 1.0 (f20406c)
     - -7.6 to -24.4
     - none
     - -2.5 to -13.7
     - -2.1 to -13.2
   * - aim -6 ps, one station level (f9164f7 with the first aim)
     - -4.0 to -7.0 with buffers
     - ``BUFx6f`` three times, ``BUFx12`` once
     - +2.8 to +9.1
     - -3.2 to +1.5
   * - aim -10 ps, stations by measure
     - -2.7 to -7.2 with buffers
     - ``BUFx6f`` four times
     - +5.9 to +7.7
     - -0.8 to +0.6
   * - with spare cells (ecdcd2a, release 1.1's flow)
     - +0.3 to +3.1
     - none
     - +4.1 to +5.6
     - +0.9 to +2.8

The first of these failed sign-off's port skew on the first station
(38.7 ps at SS, ``u_fbus_st1.bus_out[487]``); the stations' leaves then moved
two levels up for the first station and one for the last, and port skew
passed in the later builds. With the spare cells in, the tree builder placed
the slices late enough by itself, so no buffer was kept, and both corners lie
within 10 ps at once. Hold across the slice pins binds at FF, where the
offsets are smallest.

Not checked: a tree that clocks a slice more than 10 ps late, which this
stage cannot mend.
