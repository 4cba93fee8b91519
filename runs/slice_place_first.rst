slice_place_first
=================

The first run of the full slice RTL through detailed placement, at 714 ps with
the slow libraries, scan flops, clock gates, 5% OCV and 10% on the memories.
Synthesis gave 44,210 cells, of which 9,045 registers. The floorplan sized the
core from that area to 157.788 x 151.740 um, against 158 x 150 um in the plan,
so the plan's outline holds and the outline stays derived from the netlist
until the RTL is frozen.

The worst paths at detailed placement were in the first twiddle multiplier of
pipe 0. They missed by less than 36 ps, so they were left to the flow's timing
repair and no pipeline stage was asked for:

.. code-block:: text

   Startpoint: u_pipe[0].u_datapath.u_fft.u_twiddle_1.bd_low[20]$_DFF_P_
   Endpoint: u_pipe[0].u_datapath.u_fft.u_twiddle_1.out_re[16]$_DFF_P_
   -15.4   slack (VIOLATED)

The placer raised its target density from 0.70 to 0.73 by itself, because the
logic band below the banks was 72% full. The target is now 0.75.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Setup WNS (ps)
     - -9.2
     - -15.4
   * - Setup TNS (ps)
     - -23.1
     - -44.1
   * - Hold WNS (ps, ideal clocks)
     - -3.2
     - -3.6

Not checked in this run: the clock tree, routing and its congestion, and hold
with a real tree. The cell count is that of synthesis, and the area that of
the placed standard cells with taps.
