Karst-SDE integration notes
===========================

Karst-SDE is delivered as one hard block, ``sde_top``, with four copies of the
hardened slice ``sde_slice`` inside it. You place it between the memory
system on the west, the beamformer's frame bus on the north and the
compounding block on the south, with the velocity sink on the east. This note
tells you what the block needs from the SoC and what it gives back. Ports and
registers are in the Karst-SDE interface guide.

Clocks and resets
-----------------

Feed ``clk`` at 1.4 GHz and ``pclk`` at 100 MHz, both on the west edge. The
two clocks are asynchronous and the block synchronises every crossing itself.
In scan shift both run at 200 MHz.

Both resets are active low and may assert at any time. Each is released
inside the block by its own synchroniser, two edges of its clock after the
pin rises, and the spine's core units one edge later. You may reset either domain alone. Drive ``test_mode`` high only
in test, because it bypasses the reset synchronisers.

Bring-up
--------

1. Release ``presetn`` and ``rst_n`` in any order.
2. Write FLOOR_LO, FLOOR_HI, SHIFT and the four P registers, then write CTRL
   with COMMIT set.
3. Wait for STATUS.COMMIT_BUSY to fall. ``s_axis_tready`` rises once the
   core holds a valid bundle and the tracker's clearing pass (2,048 cycles
   after a core reset) has ended.
4. Send region blocks of 1,024 beats each, ending every block with
   ``s_axis_tlast``.

You can change the settings at any time by the same write sequence. Blocks in
flight finish with the bundle that they started with.

After a core reset the block resends the settings that the APB registers
hold, so you need not program them again. After an APB reset the registers
return to their defaults, which the block sends to the core as a new bundle,
so program the settings again before you rely on them.

Stream interfaces
-----------------

The input stream must restart at a block boundary after a core reset, because
the first beat taken after the reset starts a new block. A block of the wrong
length is discarded and flagged in ERRORS, and the next beat starts a new
block.

The output stream gives one 64-bit record per region and window. It can be
held off for any time without loss: the block then stops its pipes at a window
boundary and, once its sets are full, lowers ``s_axis_tready``.

Frame bus
---------

``fbus_in`` enters on the north edge and ``fbus_out`` leaves on the south
edge exactly three ``clk`` cycles later, through three pipeline stations
inside the outline. Bit i leaves directly below its entry, so the bus crosses
the block in a straight line on M7. The stations have no reset.

Physical integration
--------------------

The block uses M1 to M7 for signals and carries its supply straps on M8 and
M9, so you connect the supply from M9. The slices use nothing above M6. The
slice's hand-off views (GDS, LEF abstract, Liberty for SS, TT and FF, routed
netlist, SPEF and SDC) are built by ``make slice-handoff`` and the top's GDS
by ``make top-gds``. The top's own abstract and timing views are not built
yet.
