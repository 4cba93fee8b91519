Karst-SDE design review
=======================

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
Every finding below was shown with a failing case, and the specification
carries its fix. The last column names the testbench run, script or flow run
that covers it, and its state on the current design. Runs are named as the
testbench names them (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - R1
     - With ``s_axis_tvalid`` high from reset, a level ready signal is still
       high two register stages after slice 3's second set fills, so block 8
       enters a slice with no free set and overwrites block 7.
     - high
     - Credits: two ``ld_free`` pulses after a slice's reset, one per freed
       set; the dispatcher counts them, zero in reset.
     - ``workload`` (tvalid high from reset, every record exactly once) and
       the loader's assertion that no beat arrives without a free set.
       Passes.
   * - R2
     - With ``m_axis_tready`` low for 3,000 cycles about 24 records fall due
       against 16 places, and gather entries are overwritten.
     - high
     - ``pipe_hold`` stops the sequencers at a window boundary; a 16-record
       FIFO raises it while 8 or fewer entries are free.
     - ``backpressure`` (50,000-cycle stall, then 10% and 50% duty). Passes.
   * - R3
     - A flop behind a closed clock gate never sees a synchronous reset, and
       an APB write in the two pclk edges after ``presetn`` rises was lost.
     - high
     - Every gate's enable includes its domain's reset. Ready outputs come
       from flops held low until the internal reset ends.
     - ``apb_reset`` and ``core_reset`` (access in the first cycle after each
       reset); the four-state run; gate-level simulation from random starts.
       Passes at both levels.
   * - R4
     - After a core reset alone the core's settings returned to defaults
       while APB still read the programmed ones, and an indirect read waiting
       on the core hung.
     - high
     - The APB side resends the whole bundle after either reset; a
       settings-valid flag holds ``s_axis_tready`` low; a waiting access ends
       with ``pslverr`` at a core reset.
     - ``core_reset`` and ``apb_reset``. Passes.
   * - R5
     - Turned trackers put their M4 pins where no track reaches them, and
       upright they fitted nowhere in the first die.
     - high
     - Trackers upright in a column east of the NE and SE slices; the die
       grows to about 413 x 348 um; one station on the solver-to-tracker path.
     - Floorplan check (memory orientation); top-level route (not reached
       yet); the velocity-latency test. Orientation passes, the top routes with
       no router violation, and the latency is 15 cycles.
   * - R6
     - Staggered slice blocks meant that a settings change at one slice's
       block boundary split the other slices' blocks over two bundles.
     - medium
     - A generation bit stamped per block, current and previous copies, and a
       new bundle accepted only when no block of the older generation is in
       flight.
     - ``settings`` (change while all slices are mid-block; every block uses
       exactly one bundle). Passes.
   * - R7
     - An APB clear of a tracker word one cycle after an update's read was
       lost or left the next peak flag wrong, and a 39-bit word read in two
       halves could tear.
     - medium
     - A tracker access waits while an update of that macro is between its
       read and its write; a snapshot register serves both halves.
     - ``tracker`` (clear and read swept around updates of the same region).
       Passes.
   * - R8
     - ``P f`` needs 24 bits and its square 46, against a 16-bit record and a
       39-bit tracker word.
     - medium
     - A programmed rounding shift, saturation to 16 bits with a flag, and a
       32-bit squared speed.
     - ``saturation`` (P at both extremes, f at -32 and 31). Passes.
   * - R9
     - A 180 x 145 um slice gave 52% utilization with the bank channels
       uncounted.
     - medium
     - The outline is sized from the 63% target with the channels counted and
       confirmed on the placed slice.
     - Floorplan check (utilization) on the placed slice. Routed slice at
       61.9% against 63%, still open.
   * - R10
     - The plan would have generated a Liberty view for the 64x64 register
       file that the kit already ships.
     - medium
     - The kit's typical Liberty, derated by 10%, and an own simulation model.
     - ``signoff run`` on the slice, check macros. Passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - S1
     - Tracker macros power up with random words, so a word with the valid
       bit and a squared speed above any real one is a false peak for ever.
     - high
     - After every core reset the tracker writes zero to every word of its
       three macros in parallel; ``s_axis_tready`` and tracker accesses wait.
       A core reset clears the peaks.
     - Gate-level simulation from random memory contents; ``core_reset``
       (peaks after a reset start from zero). Passes at both levels.
   * - S2
     - With the FIFO one entry short of full, one record taken drops
       ``pipe_hold``, four slices start a window each, and four records
       arrive for one free entry.
     - high
     - ``pipe_hold`` high while 8 or fewer entries are free, two records for
       each slice.
     - ``backpressure`` with random duty. Passes.
   * - S3
     - A core reset in mid-block leaves the source mid-block, and counting
       1,024 beats from then on mixes two regions in every later block.
     - high
     - Every block ends at ``tlast``. A block of any other length than 1,024
       beats is discarded with its credit returned and an error flag set.
     - ``malformed`` and ``core_reset``. Passes.
   * - S4
     - With one angle below the floor the plan did not say which frequency
       the solver takes, and a natural reading stores a false peak.
     - medium
     - A no-flow angle counts as f = 0; with any no-flow flag the tracker is
       not updated and the peak flag is 0.
     - ``flags`` (case noflow). Passes.
   * - S5
     - Bins +k and -k can both exceed the floor, and the chosen sign then
       depends on the order in which bins arrive.
     - medium
     - A total order: larger magnitude, then larger power, then the positive
       bin.
     - ``flags`` (case ties, real-valued data with equal powers). Passes.
   * - S6
     - Two blocks of one region in two slices update the tracker back to back
       and lose a peak, and their records interleave out of window order.
     - medium
     - The dispatcher holds a block while an earlier block of the same region
       is in flight.
     - ``same_region``. Passes.

Bank clock gating review
------------------------

Release 1.3 gates each bank's clock (specification, section Resets and clock
gates). The plan of that change was reviewed against the requirements alone
before the RTL changed, by working waveforms of a read, a write, back-to-back
accesses, reset entry and release, scan shift and capture through it and by
recomputing its timing and power figures. The enable, its timing, the
back-to-back and idle cases, reset release and scan shift were found sound.
The findings below were each shown with a failing case. Figures in the last
column name the run that gave them (runs/power_recovery.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - G1
     - The gate adds its own delay ahead of the macro clock pin. A bank
       clocked 24 ps before the registers' mean at release 1.2 that ends up
       inside the registers' window launches its read up to 38 ps later, and
       the read through the crossbar mux is the slice's hardest path.
     - high
     - Judge the read path at SS against release 1.2 and report the banks'
       clock arrival as a group of their own after the tree and at the end
       of every layout run.
     - The flow's clock report has a ``banks`` group. Sign-off at SS: worst
       read path into the crossbar's pipe registers +58.3 ps against +89.8 ps
       at release 1.2, so 31.5 ps were spent and the path is no longer near
       the slice's worst (+23.5 ps, +24.8 ps at release 1.2). Passes.
   * - G2
     - A later bank clock raises the hold requirement of the 1,344 macro
       inputs, and the hold cells that this takes must fit in the slice.
     - medium
     - Compare macro input hold at FF and the hold cell count with release
       1.2.
     - Macro input hold at FF +15.0 ps (+15.4 ps at release 1.2); hold cells
       5,525 against 5,382; design area 19,471 um2 against 19,454 um2.
       Passes.
   * - G3
     - An x1 gate drives the macro clock pin, whose slew sets the macro's
       read delay, and a gate that the layout may not size cannot be mended.
     - medium
     - Let the layout size the clock gates (the flow already allows it) and
       report the slew at the 32 bank clock pins.
     - The flow's ``banks`` group reports the slew at the end of each run:
       up to 110.9 ps at SS on the development build, as at release 1.2
       (111.1 ps), against the macros' limit of 227 ps. The layout sized or
       swapped the gates where it needed to. Sign-off's clock slew and
       electrical checks pass.
   * - G4
     - An access registered in the cycle before reset entry still clocks its
       bank at the first reset edge, which the plan denied, and no test
       covered a reset with accesses in flight or an access right after
       release.
     - medium
     - The specification states the first-edge behaviour. The slice
       testbench judges every bank edge against the chip enable.
     - Slice testbench runs ``reset_access`` (2 reads and 4 writes complete
       at the first reset edge, none after) and ``release_access`` (a block
       loaded at release matches the model after each of three releases).
       Pass.
   * - G5
     - Only the macro sees a bank gate's output, so in capture its faults are
       observed through the macro alone, and no run exercised the probes with
       ``scan_en`` high.
     - low
     - Add a slice testbench run with ``scan_en`` and ``test_mode`` high. The
       project runs no test pattern generator, so the gates' fault coverage
       is not measured.
     - Slice testbench run ``scan`` (400 cycles, every bank edge passes).
       Passes. Fault coverage of the bank gates is not measured.
   * - G6
     - The plan's block totals did not follow from its slice figures (four
       slices at 219.9 mW and 39 mW of spine give 918.6 mW, not 914 mW), and
       it left out the gates' own power.
     - low
     - Take every figure from sign-off's power runs, which count the gates.
     - runs/power_recovery.rst, from the slice's and the top's sign-off runs;
       the top now reads each slice's power from the slice's own run.

Speed grade review
------------------

The 1.5 GHz grade of release 1.4 closes both levels at 666 ps without a
change of pipeline, stage boundary or cycle count, so no plan of such a
change was put to review and there are no findings. The fixes are in the
layout flow and are recorded with their runs in runs/speed_grade.rst.
