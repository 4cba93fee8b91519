slice_pdn_bank_vias
===================

The top's whole sign-off at the RTL freeze found 14 markers of M4.S.2 (40 nm
horizontal spacing of M4), all inside the slices' own layout at the slice's
x = 146.34 to 146.38 um, for example at (179.23, 45.86) um in ``u_slice_se``
and (146.38, 308.59) um in ``u_slice_nw``. Sign-off checks a large die on a
sample of 10 um windows, and the slice's own run had drawn 52 of its 256
windows, none of them there.

Cause
-----

Each marker pairs two M4 edges 32 nm apart that face each other across a
bank's pin edge. Bank 14 of both sets is placed mirrored (FN) at x = 138.04 um,
so its pins stand on its east edge at x = 146.376 to 146.400 um. The bank's
supply bars on M4 end 24 nm short of its pin column, at x = 146.352 um. The
slice's M5 core strap at x = 146.232 to 146.352 um (VDD) crosses the end of
every VDD bar, and the memories' grid puts a VIA45 there, whose M4 pad runs to
x = 146.344 um. The router's wire on the bank pin in line with it starts at
x = 146.376 um, 32 nm away.

.. code-block:: text

   VIA_VIA45_1_2_58_58   M4 (146.240, 114.228; 146.344, 114.252)   VDD
   sde_slice             M4 (146.376, 114.240; 146.568, 114.264)   rd_out[8] of u_set[0].u_bank[14]

The technology LEF gives M4 no end-to-end spacing, so neither the router nor
its checker objects. No other bank's pin edge lies under a strap's end, since
the straps' 5.4 um pitch and the banks' 19.72 um pitch meet there alone.

Fix
---

After the grid is built, the slice's power script drops every M4 to M5 supply
via whose M4 pad lies within 48 nm of a macro signal pin in line with it. Ten
VDD vias went, five on each bank 14, at the bars that have a pin in line, and
each of those bars keeps the via of the strap 5.4 um to its west. The grid
check still finds every shape of VDD and VSS connected.

.. code-block:: text

   pdn: 10 supply vias beside macro pins dropped
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Results
-------

The flow's deck was run over every shape of both slice layouts, the M4
section alone in a run-time copy of the deck (98 s each), and then every
interconnect section of the closing layouts by ``make slice-drc-full`` and
``make top-drc-full``:

.. code-block:: text

   RTL freeze layout, M4 section over the whole slice
   drc: FAIL M4.S.2, 20 markers
       edge: (146.344,80.604;146.344,80.592)
       edge: (146.376,80.592;146.376,80.604)
   closing layout (commit f20406c), M4 section over the whole slice
   drc: pass M4.S.2, no marker

.. list-table::
   :header-rows: 1

   * - Run
     - RTL freeze
     - Closing layout
   * - Top's whole sign-off, M4.S.2 markers
     - 14 (sampled windows)
     - 0 (311 of 1,554 windows)
   * - Slice's whole sign-off
     - pass (52 of 256 windows)
     - pass (the same 52, and 52 more with ``--seed 2``)
   * - Deck's M4 section over the whole slice, M4.S.2 / M4.S.3
     - 20 / 110
     - 0 / 90
   * - ``make slice-drc-full``, M4.S.2
     - not run
     - no marker in 16 sections; V1 stopped unfinished after 2.4 h
   * - ``make top-drc-full``, M4.S.2
     - not run
     - no marker in 16 sections; V1 stopped unfinished after 1.9 h

The 20 fewer M4.S.3 markers are the same ten vias' pads against the wires on
the adjacent tracks. The remaining markers of the interconnect sections are
all of rules that the kit's own blocks break too (M4.S.3 to M4.S.5, M5.S.5 and
the via alignment rules), which sign-off counts and does not judge.

Not checked: the device layers, V0 and M1 over the whole layout, which the
full deck had not passed after 45 minutes on the slice, and the V1 section,
whose enclosure rules on the cells' M1 had not finished after 2.4 hours on
the slice and 1.9 hours on the top, when they were stopped. They stay with
sign-off's sampled windows. The section runs took 45 to 430 s each on the
slice and 100 to 1,170 s on the top.
