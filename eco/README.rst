ECOs
====

An ECO changes the routed top of a release in metal only. The frozen RTL,
testbench and scripts stay as they are, so ``make`` still builds the
release's database exactly, and the ECO is built on top of that database in
a folder of its own.

ECO 1 is built on release 1.1 and makes release 1.2. A SHIFT write above 8
sets SHIFT to 8 and ends without ``pslverr``, and ID reads 0x53444502. The
interface guide gives both behaviours side by side.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco_1_rtl.patch``
     - the RTL change, against ``rtl/sde_apb_regs.sv``
   * - ``eco_1_tb.patch``
     - the testbench change: the run ``apb_reset`` expects the clamp, and
       the new run ``shift_clamp`` checks it through APB and with a block
       solved at shift 8
   * - ``eco_1.tcl``
     - the edits of the routed top, by cell, pin and net of release 1.1's
       final netlist
   * - ``gen_cases.py``
     - writes the case ``shift_clamp`` with the reference model
   * - ``design.py``
     - writes the design description of the patched copy for sign-off

The stage itself is ``flow/sde_top/eco.tcl``. It reads release 1.1's routed
and filled database, applies the edits with spare cells of the spine only,
takes up the wires of every net whose pins changed, routes them again and
writes the layout, netlist and parasitics. It stops if a cell would be added,
a spare used twice, a gate of the design taken as a spare or an input of a
used spare left on its tie, and ``make eco-layout-check`` shows each of the
last three refusals on a bad edit file in ``tests/eco_stage``.

Building and checking
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-src``
     - copies the frozen sources into ``build/eco_1/src`` and applies the
       patches
   * - ``make eco-bench``
     - the patched testbench on the patched RTL, 12 runs
   * - ``make eco-bench-frozen``
     - the patched testbench on the frozen RTL, which must fail at the ID
       and the SHIFT refusal
   * - ``make eco-synth``
     - synthesis of the patched RTL, the netlist that the ECO's sign-off
       compares with
   * - ``make eco-layout``, ``make eco-gds``
     - the ECO stage on ``build/sde_top/6_final.odb``, and its GDS
   * - ``make eco-compare``
     - the ECO's DEF against release 1.1's: no cell added, removed or moved,
       pins and grid unchanged, and only the listed nets rewired
   * - ``make eco-equiv``
     - proves the ECO's routed netlist equivalent to the patched RTL
   * - ``make eco-flat-timing``
     - flat timing of both levels on the ECO's layout
   * - ``make eco-scan-shift``
     - scan shift through every chain of the ECO's netlist
   * - ``make eco-handoff``
     - the hand-off views of the ECO's top with release 1.1's slice, in
       ``build/handoff_eco_1``
   * - ``signoff run signoff/sde_top_eco.toml``
     - the ECO's whole sign-off, with a ``[frozen]`` table against release
       1.1's routed top

``make eco-build`` builds all that the ECO's sign-off reads, and ``make
signoff`` runs it after both levels of the release.
