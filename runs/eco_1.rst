eco_1
=====

ECO 1 changes two APB behaviours of release 1.1 in metal only. A SHIFT write
whose 32-bit value is above 8 now sets SHIFT to 8 and ends without
``pslverr``, where release 1.1 ended it with ``pslverr`` and kept SHIFT. Such
a write still returns zero read data. ID reads 0x53444502. The RTL change is
``eco/eco_1_rtl.patch`` (``rtl/sde_apb_regs.sv``: the SHIFT refusal leaves
the access decision, the written value is clamped, and the read data of a
clamped write stays zero), and the testbench change is
``eco/eco_1_tb.patch``.

Cones
-----

The patched module differs from the frozen one in the next state of seven
registers of ``u_spine.u_apb_regs``, all on ``pclk``: ``apb_pslverr``,
``shadow_shift[3:0]`` and ``apb_prdata[1:0]``. They were found from the RTL
difference and traced in release 1.1's final netlist, where each register's
D input is an ``AO32x1`` of load, data, reset and hold terms. The proof of
release 1.1's routed netlist against the patched RTL (``make
eco-equiv-frozen``) ends NOT-EQUIVALENT with its first difference at
``apb_prdata[0]``. The cones are small because every term that the change
needs already has a net:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
     - Edit
   * - ``apb_pslverr``
     - D takes the error of the access decision (``_11388_``), which holds
       the SHIFT refusal as the term pwrite, SHIFT decode and write data
       above 8 of an ``AO331x1``
     - a ``NAND2``, an ``OAI21`` and an inverter form error and not
       (pwrite, SHIFT, above 8), which replaces ``_11388_`` at the D gate
       alone, so the read data of a clamped write stays zero
   * - ``shadow_shift[2:0]``
     - load term of write, write data bit and ``rst_n``
     - a ``NOR2`` of the reset and above 8 replaces ``rst_n`` in the three
       load terms
   * - ``shadow_shift[3]``
     - load term of write, write data bit 3 and ``rst_n``
     - an ``AO22`` with two inputs high gives bit 3 or above 8
   * - ``apb_prdata[0]``
     - read bit 0 is the inverted ``AND5`` of the address terms, with the
       ID decode on input E
     - input E tied high
   * - ``apb_prdata[1]``
     - read bit 1 is the inverted ``AND4`` of the address terms
     - a ``NAND2`` of that ``AND4`` and the not-ID decode replaces the
       inverter ``_30347_``, whose output is left open

That is six spare cells and seven existing cells with one input or output
moved: ``_43123_``, ``_30512_``, ``_30514_``, ``_30516_``, ``_30518_``,
``_30337_`` and ``_30347_``. ``eco/eco_1.tcl`` holds the edits by cell, pin
and net name.

Spares and layers
-----------------

Every spare comes from group 0 beside the APB registers, within 8 um of the
cells it serves (``build/eco_1/reports/spares_used.txt``):

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - x (um)
     - y (um)
     - Use
   * - ``spare_g0_nand2_0``
     - ``NAND2x1``
     - 241.164
     - 173.340
     - not (pwrite and above 8)
   * - ``spare_g0_oai21``
     - ``OAI21x1``
     - 243.540
     - 172.800
     - not (error and not clamped)
   * - ``spare_g0_inv_0``
     - ``INVx2``
     - 242.514
     - 172.800
     - error without the SHIFT refusal
   * - ``spare_g0_nor2_0``
     - ``NOR2x1``
     - 241.866
     - 173.340
     - ``rst_n`` and not above 8
   * - ``spare_g0_ao22``
     - ``AO22x1``
     - 241.164
     - 173.880
     - write data bit 3 or above 8
   * - ``spare_g0_nand2_1``
     - ``NAND2x1``
     - 241.542
     - 173.340
     - read bit 1 with the ID decode

The stage (``make eco-layout``, ``flow/sde_top/eco.tcl``) reads release
1.1's routed and filled database, applies the edits, takes up the wires of
the 17 nets whose pins changed (five of them new) and routes them again by
global routing and the detailed router. It took 16 seconds on 6 threads.
No cell moved, so the fill of release 1.1 stays as it is and no filler is
placed again. Extraction, the netlist, the DEF and the GDS follow as in the
top's final stage.

.. code-block:: text

   eco: 6 spares used: spare_g0_nand2_0, spare_g0_oai21, spare_g0_inv_0, spare_g0_nor2_0, spare_g0_ao22, spare_g0_nand2_1
   eco: 17 nets touched: _11354_, _11362_, _11383_, _11388_, _11414_, _11415_, eco_1_error, eco_1_error_n, eco_1_shift_3, eco_1_shift_low_enable, eco_1_write_over_n, net1583, net1597, net2217, net2925, spare_g0_hi, spare_g0_lo
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   route eco_1: 0 violations by the router's checker

To clear the four first-pass markers the router also moved the wires of
three neighbouring nets (``_11359_``, ``_11913_``, ``_12002_``) without
changing their pins. The touched nets were wired on M1 to M7 before and on
M1 to M6 after, and the neighbours on M1 to M4. Nothing changed on V7 and
above.

``make eco-compare`` reads both DEF files:

.. code-block:: text

   eco-compare: components: 175382 before, 0 added, 0 removed, 0 changed
   eco-compare: pins: 1375 before, 0 added, 0 removed, 0 changed
   eco-compare: specialnets: 2 before, 0 added, 0 removed, 0 changed
   eco-compare: nets: 39242 before, 5 new, 0 removed, 12 with other pins, 15 with other wires
   eco-compare: PASS, no cell added, removed or moved, the grid and pins unchanged, 17 nets with other pins, all on the ECO's list, and 20 routed again

It fails, as it must, on a copy with one cell moved by one site and on a copy
with two pins of untouched nets swapped (``make eco-compare-check``).

Proofs and tests
----------------

``make eco-equiv`` proves the ECO's routed netlist equivalent to the patched
RTL at every output and memory pin from reset, with the registers not paired
one to one, in about 10 seconds. The first attempt took the stage hints of
release 1.1's synthesis and ended INCONCLUSIVE after its 300 s budget, with
no relation between the registers found. With the hints of the patched RTL's
own synthesis it ends EQUIVALENT, and so does the same proof of a variant
that replaced the ``AND5``'s tie with two more spares, so the hints and not
the edits had held it up. The make target takes the patched synthesis'
hints.

The patched testbench passes 12 of 12 runs on the patched RTL (``make
eco-bench``). On the frozen RTL its runs ``apb_reset`` and ``shift_clamp``
fail, as they must (``make eco-bench-frozen``, first errors):

.. code-block:: text

   apb_reset: [5144] ERROR ID reads 53444501, expected 53444502
   apb_reset: [6027] ERROR write of 00000009 to 018 ended with pslverr 1, expected 0
   shift_clamp: [284] ERROR ID reads 53444501, expected 53444502
   shift_clamp: [411] ERROR SHIFT write of 00000009 ended with pslverr 1 after 0 waits

The run ``shift_clamp`` writes SHIFT values of 0, 9, 3, 0x10, 0,
0xFFFFFFFF, 5, 0x80000000, 0 and 8, each above 8 after a value that a
refused or truncated write would not turn into 8, and reads each back. It
then loads the case ``shift_clamp`` (four blocks that the model solved at
shift 8, written by ``eco/gen_cases.py``), writes its settings, then SHIFT 3
and 0xFFFFFFFF, commits, and compares all 192 records and the tracker words
with the model's. On the frozen RTL the records come out with shift 3, so
``vx`` is 32 times too large (15176 against 474). The unpatched testbench
still passes 11 of 11 runs on the frozen RTL.

Timing
------

The edits lie on ``pclk`` (10 ns), where every path has nanoseconds of
setup slack. The stage times the D inputs of the seven changed registers on
release 1.1's database and again on the routed ECO, with its own extraction
(worst of the seven):

.. list-table::
   :header-rows: 1

   * - Seven changed registers
     - Release 1.1
     - ECO 1
   * - Setup at SS
     - +5,223.5 ps (``apb_prdata[0]``)
     - +4,872.3 ps (``apb_pslverr``)
   * - Hold at FF
     - +35.3 ps (``apb_pslverr``)
     - +55.8 ps (``shadow_shift[2]``)

The whole sign-off runs of release 1.1's top and of the ECO, both in the
``make signoff`` run of release 1.2, give every mode and corner (worst end):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.1 setup, hold
     - ECO 1 setup, hold
   * - func SS
     - +18.3 ps, +22.7 ps
     - +18.9 ps, +22.7 ps
   * - func FF
     - +141.1 ps, +10.8 ps
     - +141.1 ps, +10.8 ps
   * - shift SS
     - +1,908.8 ps, +22.7 ps
     - +1,908.7 ps, +22.7 ps
   * - shift FF
     - +2,317.0 ps, +10.8 ps
     - +2,316.9 ps, +10.8 ps

The worst ends are the same (``s_axis_tdata[78]`` for setup at SS and an
ingest queue flop for hold), and the setup end at SS gained 0.5 ps, which
the rerouted wires near it explain. The ECO's goals allow 1 ps less than
release 1.1 (at least +17.3 ps setup and +9.8 ps hold) and pass. Flat timing
of both levels on the ECO's layout (``make eco-flat-timing``) has no failing
end in either mode at either corner: worst +6.5 ps setup at SS and +9.8 ps
hold at FF, and the slices' registers +4.1 to +5.6 ps from the top's at SS,
as on release 1.1.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
0a4c30e ran the ECO's whole sign-off after the slice's and the top's
(``runs/release_1_2.rst``):

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  bench        16 of 16 items passed, 308 s
   PASS  rtl          7 of 7 items passed, 424 s
         note: not a full proof: 58 of 27682 compare points rest on 20000 random cycles (u_spine.u_velocity_path.u_solver.cross_x5[10], ...)
   OPEN  ir           0 of 2 items passed, 714 s
         fail drop/VDD: 4.4561 % (at most 1.5), 31.2 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
         fail drop/VSS: 3.0667 % (at most 1.5), 21.5 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 738 s
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1705 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sde_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Every check but the static drop passes, and the drop is open on the two
``tool:`` rows of ``signoff/pending`` (``sde_top_eco:ir:drop/VDD`` and
``VSS``), with the figures of release 1.1's top, whose grid and cells the ECO
keeps. The ``[frozen]`` check found no change in ports, pins, pin order,
outline, placement, base layers or clock tree, nor on V7, M8, V8, M9, V9 and
Pad, and counted 0 cells added, removed, moved or resized and 20 nets
rerouted. The goals of the ECO passed:

.. code-block:: text

   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals nets_rerouted pass 20 (at most 30)
   goals setup_slack_ns pass 0.01885 (at least 0.0173)
   goals hold_slack_ns pass 0.010775 (at least 0.0098)

The mutants drawn from the patched RTL are caught as in release 1.1 (27 of
30 and 17 of 20), coverage is 99.5% of lines and 99.4% of branches with the
new lines, and power is 914.2 mW at TT (estimate), as for release 1.1. In the same run ``make eco-compare``,
``make eco-equiv`` and ``make eco-flat-timing`` passed.

What failed or went unchecked
-----------------------------

* The first proof, with release 1.1's synthesis hints, was inconclusive
  (above).
* The cones were found and mapped onto the spares by reading the RTL
  difference and release 1.1's netlist, and the edits were written by hand
  into ``eco/eco_1.tcl``. No script derives them from the patched netlist;
  the proof against the patched RTL and the refutation of release 1.1's
  netlist are what check them.
* The own scripts that expect the old ID (``make reset-xcheck`` and the
  spine's unit test) run on release 1.1's netlist and RTL, not on the ECO's.
* ``make eco-scan-shift`` shifts through all 8 chains of the ECO's netlist
  with the slices' netlists (0 wrong, 0 unknown). It was written after
  release 1.2's ``make signoff`` and ran in the development build; later
  ``make signoff`` runs include it.
* ``make handoff`` still writes release 1.1's views. ``make eco-handoff``
  writes the same 25 files for the ECO's top beside release 1.1's slice in
  ``build/handoff_eco_1``, and its Liberty check passed at SS, TT and FF
  (largest difference 0.79 ps, at ``apb_prdata[31]``). It was run in the
  development build only, not from the release checkout.
