ECOs
====

An ECO changes the routed top of a release in metal only. The release's RTL,
testbench and scripts stay as they are, so ``make`` still builds the
release's database exactly, and the ECO is built on that database in a
folder of its own.

The stage
---------

The ECO stage is ``flow/sde_top/eco.tcl``. It copies the routed and filled
top (``build/sde_top/6_final.odb``) in as its start, sources the ECO's edit
file and runs its ``eco_apply``, takes up the wires of every net whose pins
changed, routes those nets again and writes the layout, netlist, parasitics
and the lists of the spares used and the nets touched. The other wires stay
as they are. The stage stops when:

* a cell would be added or removed,
* a spare is used twice,
* a cell that is not a spare is given to ``eco_gate``,
* an input of a used spare is left on its tie.

Writing an edit file
--------------------

An edit file defines ``eco_apply`` with the procedures below, and may set
``eco_endpoint_nets`` to the D-input nets of the registers that it changes.
The stage then prints the worst setup path at SS and hold path at FF
through those nets before and after the edits.

.. list-table::
   :header-rows: 1

   * - Procedure
     - What it does
   * - ``eco_gate CELL {PIN NET ...} OUTPUT``
     - wires a spare: every input to its net and the output to ``OUTPUT``,
       which is created when it does not exist. Every input must be named.
   * - ``eco_connect CELL PIN NET``
     - moves one pin of any cell to another net
   * - ``eco_disconnect CELL PIN``
     - takes one pin off its net

Spares stand in groups in the spine, named ``spare_g<N>_<kind>`` with the
tie nets ``spare_g<N>_hi`` and ``spare_g<N>_lo``. Group 0 stands beside the
APB registers. The floorplan guide lists the kinds and where each group is
placed. You take the group nearest to the logic that you change.

The names of spares and their nets hold across rebuilds of the netlist, and
so do the RTL names of registers (``u_spine.u_apb_regs.shadow_shift[0]``
followed by a suffix of synthesis). Synthesized names such as ``_30347_``
hold only for the netlist that you read them from, so an edit file that uses
them belongs to exactly one release.

Running an ECO
--------------

You name the ECO by its edit file in ``ECO``. Its results go to
``build/eco/<name>``, where the name is that of the edit file without
``.tcl``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-layout ECO=FILE``
     - the ECO stage on ``build/sde_top/6_final.odb``
   * - ``make eco-compare ECO=FILE``
     - the ECO's DEF against its start: no cell added, removed or moved,
       pins and grid unchanged, and only the listed nets with other pins
   * - ``make eco-compare-check ECO=FILE``
     - the same comparison on a copy with one cell moved and on a copy with
       one pin of an unlisted net moved, each of which must fail
   * - ``make eco-layout-check``
     - the stage on the three bad edit files of ``tests/eco_stage``, each of
       which must stop it with its own message

Without ``ECO`` these commands take ``tests/eco_stage/spares_only.tcl``.
That edit file wires three spares of group 0 to the group's tie nets and to
each other, so it changes no function of the design, and CI runs the stage
with it, its comparison and both checks on the top that CI routed.

An ECO that changes the function also needs what the stage does not give:
its RTL and testbench changes as patches in this folder, applied by ``make``
to a copy of the sources, a proof of its routed netlist against the patched
RTL, and a sign-off configuration of its own with the top's limits, a
``[frozen]`` table against the release's routed top and its own targets.

ECO 1
-----

ECO 1 made release 1.2 (commit 0a4c30e) from release 1.1's routed top. A
SHIFT write above 8 sets SHIFT to 8 without ``pslverr``, and ID reads
0x53444502. From release 1.3 both are in the RTL and the main testbench,
and the case ``shift_clamp`` is written by ``model/gen_cases.py``. The
patches, edits, case and design generators and sign-off configuration of
ECO 1 are therefore kept only in that commit. To build ECO 1 again, check out
commit 0a4c30e, with the sign-off lock folder beside the clone as it stood
at that release, and run the commands that ``eco/README.rst`` of that commit
lists (``make eco-build``, then ``signoff run signoff/sde_top_eco.toml``).
The interface guide gives both behaviours side by side.
