top_ir_bus_straps
=================

The first static IR analysis of the routed top, with the supply fed at the
bumps (pads of 16 um on the M9 straps, 32.4 um apart), gave a drop of 44% at
the north strip:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 43.852 % (at most 1.5), 307 mV at hold11403 (2.727, 358.83)
         fail drop/VSS: 39.281 % (at most 1.5), 275 mV at u_fbus_st1.bus_out[27]$_DFF_P_ (7.317, 360.18)

The voltage map put every bad node under the frame bus: the strips and the
west 80 um of the spine. The grid left M7 free over the bus's whole span, so
the cells there drew their supply from the first M7 strap east of the bus,
along some 70 um of M6 (about 1.3 ohm/um for a 0.288 um strap), and the north
strip had no VSS strap on M6 at all. Sign-off also took no power for the
slices. With each slice given the 218.7 mW of its own sign-off, the top's grid
carries about 912 mW.

Three changes went in, each checked by its own sign-off run of the power and
the drop (about 12 minutes each):

* narrow M7 straps (0.032 um) on every second track that the bus leaves free,
  VDD and VSS in turn, so that the bus tracks stay free. A strap on every free
  track left too few tracks for the nets that cross the slices there (global
  route congestion).
* M6 straps shifted to start at y = 0.54 um, so each strip holds one of each
  net, and M8 and M9 straps of 2.0 um at a pitch of 10.8 um instead of 1.6 um
  at 21.6 um, with the bumps at 27.0 um so that the columns still alternate.
* the bus drivers at x6, because the denser M8 above the bus and the narrow
  straps beside it slowed the long stretches. At x8 the wider drivers crowded
  the strips and the global route failed.

.. list-table:: Worst VDD drop by area (%), slices at 218.7 mW each
   :header-rows: 1

   * - Area
     - No straps under the bus
     - Straps under the bus
     - With M7 at 5.4 um, dense M8 and M9
     - Final grid
   * - North strip
     - 44.6
     - 6.2
     - 5.5
     - 5.1
   * - South strip
     - 21.7
     - 4.2
     - 2.0
     - 2.1
   * - Spine
     - 12.9
     - 3.9
     - 2.9
     - 2.8
   * - Tracker column
     - 2.6
     - 2.8
     - 1.2
     - 1.1
   * - Slice supply pins
     - 11.6
     - 10.8
     - 4.2
     - 5.8

The third column is of a run with M7 straps at 5.4 um, whose extra M7 the
nets across the slices could not spare once the drivers grew, so the final
grid (the whole sign-off run) keeps them at 10.8 um. The limit of 1.5% is
still missed by a wide margin in the strips and at the slices' pins (see
signoff/pending). Sixteen stretches of the bus still exceed the slew limit of
320 ps at SS (up to 369 ps), because their routes leave their bit's track on
M6 for up to 145 um. The new grid also fails the rule of ``make top-check``
that no supply shape on M7 lies within the bus's span, while the plan only
asks that the bus tracks stay free.
