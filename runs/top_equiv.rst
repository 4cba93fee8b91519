top_equiv
=========

The equivalence check of the top's routed netlist against its RTL ended
undecided in the earlier runs behind the open item ``sde_top_equiv``: after
the 300 s budget in CI, after 2,075 s with a longer budget and six threads,
and after 1,340 s with the registers that have no reset chosen after the
reset. In each case the checker found no relation between the registers of
the two designs. It now proves the routed netlist EQUIVALENT in 14 s, and
``make top-equiv`` takes 16 s.

Cause and fix
-------------

The cause is one open value in the reference. In ``sde_tracker.sv`` (line
200) the APB access reads ``busy[access_macro]``, where ``busy`` has three bits
and ``access_macro`` is ``trk_region[12:11]``. For a region of 6,144 or more
the index is 3, the read passes the end of the vector, and the reference
holds an unknown value there, as the language says. Synthesis warned of it,
and its netlist holds one value there. The top's job required the netlist to
agree with the reference for every value of such a bit, which no netlist can
do where the bit is read. The checker then kept looking for a relation
between the registers until its budget ran out.

The APB side answers a tracker access to a region of 6,144 or more at once
with ``pslverr`` and never sends it to the core (Karst-SDE interface
guide, section Tracker access), so the read is not reached in the
whole design. The proof did not find that out within 2,075 s.

The top's job now lets an open bit of the reference take any value, which is
what synthesis may do with it. The job file carries the reason. Nothing else
in the job changed. The slice's job is unchanged.

The registers were not the problem. Synthesis keeps every register under its
RTL name and polarity, the layout keeps those names through the scan swap, the
clock tree and the repairs, and the 1,979 registers of the reference without a
reset need no looser treatment. The pass holds with them at the default.

Attempts
--------

Each attempt used four threads. The routed and synthesized netlists are those
of the top's whole sign-off run at the RTL freeze (commit 3470b45), whose RTL
is the same as now.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Why
     - Result
     - Time
   * - 1. The CI job on the synthesized netlist, 900 s budget
     - The first link of a chain from the RTL through the synthesized netlist
       to the routed one. It shows whether the layout's changes are the cause.
     - Undecided, no relation between the registers found. The layout is not
       the cause.
     - 899 s
   * - 2. Registers paired one to one by name, synthesized netlist
     - Synthesis keeps every register's name, so pairing them turns the proof
       into a comparison of the logic between registers.
     - Undecided, 780 registers of the reference without a partner (such as
       bit 8 of ``u_fbus_st1.bus_out``), although every one has a namesake. The
       same with the reference's register cells renamed after their outputs
       left 776. The pairing refuses to let open bits take any value.
     - 94 s
   * - 3. The spine's units one by one, each synthesized alone for area
       without constraints
     - Unit by unit, with the slices and memories as boxes, to find the part
       that holds the proof up.
     - ``sde_ingest``, ``sde_apb_regs``, ``sde_core_bridge`` and
       ``sde_settings`` EQUIVALENT. ``sde_velocity_path`` undecided, with
       ``u_tracker.pending`` and ``u_tracker.access_stage1`` differing and an
       open bit of the reference named as the likely cause. With open bits
       free it is EQUIVALENT.
     - 1 to 2 s each, 293 s, 11 s
   * - 4. The CI job with open bits free, synthesized netlist
     - The cause that attempt 3 found, on the whole top.
     - EQUIVALENT
     - 13 s
   * - 5. The same on the routed netlist (``make top-equiv``)
     - What CI runs.
     - EQUIVALENT
     - 14 s
   * - 6. Bad input (``make top-equiv-check``)
     - The first XOR gate of the routed netlist (``_31616_``) turned into an
       XNOR of the same size.
     - NOT EQUIVALENT (exit 1), first difference at ``addr_in[5]`` of
       ``u_tracker.u_ram0``
     - 61 s and 59 s

With the first ``BUFx2`` cell resized to ``BUFx3`` in place of the XOR change,
in a copy of the checkout, the proof was EQUIVALENT and ``make
top-equiv-check`` failed as it must.

The whole spine alone, synthesized as in attempt 3 and proved with open bits
held to every value, was undecided at its 600 s budget. The unit netlists of
attempt 3 are separate builds and say nothing about the flow's netlist. They
only located the cause.

.. list-table:: Proof of the top's routed netlist
   :header-rows: 1

   * - Run
     - Open bits of the reference
     - Verdict
     - Time
   * - Before, CI
     - must agree for every value
     - undecided (exit 2)
     - 300 s
   * - Before, longer budget, six threads
     - must agree for every value
     - undecided (exit 2)
     - 2,075 s
   * - After, ``make top-equiv``
     - may take any value
     - EQUIVALENT (exit 0)
     - 14 s

The checker's messages behind these lines are kept with the tools
(``tools/logs/sde_top_equiv.txt``). The make targets print:

.. code-block:: text

   equiv: exit 0 after 14 s
   equiv: exit 1 after 61 s
   top equiv check: PASS, the changed netlist was found not equivalent

What the proof covers
---------------------

The proof starts from both resets held low together, with ``scan_en`` and
``test_mode`` at 0, so it says nothing about scan or test mode. The two scan
lockup latches of the netlist have no partner and feed only ``scan_out``,
which is taken off both sides. The four slices and the three tracker macros
are boxes compared at their pins, and the slice's own netlist is proved by
``make slice-equiv``. Glitches on clocks and resets and the crossings between
``clk`` and ``pclk`` are not checked. With two clocks the checker describes
the reset as both inputs low at once, with no clock ticks counted, where the
slice's proof names four ticks of ``clk``. The tool's help does not say how
the four reset cycles of the job count with two clocks. A listing of what the
reset sets does change with them (1,651 register bits set with four cycles and
2,229 with eight).

An open bit may now take any value everywhere in the reference, not only in
the tracker. The reference of the top also holds open default arms of
selections. Those of the core bridge and the settings passed with open bits
held to every value in attempt 3. Each run of ``make top-equiv`` prints the reference's
warnings, so a new read past an end shows in the CI log.

Open items
----------

The bad-input check is a make target of its own and is not yet part of the
CI recipe. The routed netlist that was proved is the one of the sign-off run
at the RTL freeze. A later layout of the top is proved only when CI runs
``make top-equiv`` on it.
