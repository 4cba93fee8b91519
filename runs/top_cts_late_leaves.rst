top_cts_late_leaves
===================

The top built from the release 1.3 RTL, whose spine differs from release
1.1's only in the APB register file, came out of the tree builder with one
branch through the spine 90 to 108 ps after the registers' mean at SS. It
clocked station 2 and part of the ingest's registers, among them the
``s_axis`` port registers. The routed top then missed hold at FF on the
stream inputs, because those registers need more hold delay than their
setup budget leaves:

.. code-block:: text

   timing 6_final at fast: setup WNS 127.4 ps, TNS 0.0 ps, hold WNS -8.7 ps, TNS -21.8 ps
   -8.7 s_axis_tdata[51] u_spine.u_ingest.port_data[51]$_DFF_P_

The path to station 2 runs through eleven buffers, one of which takes 102 ps
at SS to drive a long wire with three loads. The station stage of the clock
script moves only the first and last stations up the tree.

Fix
---

After the stations are moved, the clock stage now takes the latest leaf whose
registers come more than 20 ps after the mean and tries it on earlier nets
of the same clock: the net above its driver and up to four nets within
40 um whose drivers switch early enough to take the lateness out. It keeps
the net that brings the leaf's registers nearest the mean, provided that the
leaf's input slew stays within 150 ps, and repeats until no leaf can be
brought nearer. Three versions were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - Version
     - Moves
     - Result
   * - Every late leaf up one level a round
     - 38
     - Eleven leaves shared one long net, 337 ps of input slew (sign-off's
       electrical check failed at 320 ps), port skew not judged
   * - One leaf at a time, kept if earlier, 80 ps input slew at most
     - 27
     - Registers still at +97.7 ps, port skew failed (76 ps at SS)
   * - One leaf at a time onto the nearest-fitting net, kept if nearer the
       mean, 150 ps at most
     - 32 kept, 18 left
     - Registers within +29 ps, but station 3 spread from 77 ps before to
       37 ps after the port registers' mean, port skew failed

The station stage had moved station 3 three levels up although each level
brought its flops no earlier (+13.2, +13.7, +23.9, +24.8 ps), and the moves
spread them. The stage now takes a level back where it brought the station no
earlier, which left station 3 at +13.2 ps, and the late leaves are then
moved as above:

.. code-block:: text

   tree: u_fbus_st3 flops at +13.7 ps from the mean, 1 levels up
   tree: u_fbus_st3 back to +13.2 ps, 0 levels up
   clock 6_final: port_registers  1515 pins, arrival 140.0 to 462.3 ps (mean 415.2, -293.3 to +29.0 from the registers' mean), slew up to 37.3 ps
   timing 6_final at slow: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS 22.9 ps, TNS 0.0 ps
   timing 6_final at fast: setup WNS 136.7 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps

Sign-off's clocks, slack and electrical checks on that layout
(``--only clocks,slack,electrical``, development build) all pass: setup
+7.6 ps and hold +10.9 ps, port skew within 35.7 ps at SS, TT and FF. The
earlier tries of the table failed there on port skew and electrical. The
early ports that the tree leaves (the APB and gated registers) are not
changed. The moves depend on the tree that the builder makes, so a new
netlist can need other moves, and the stage prints each one.
