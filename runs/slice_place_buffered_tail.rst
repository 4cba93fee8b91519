slice_place_buffered_tail
=========================

Setup met at global placement (+19.1 ps) but missed by 17.2 ps after the scan
chains were stitched, on the same netlist of 43,260 cells. The worst start
point was a flop whose output drove two gates and, as the last flop of chain 3,
also the port ``scan_out[3]`` 24 um away with its 4 fF load:

.. code-block:: text

   Startpoint: u_pipe[1].u_datapath.u_fft.u_twiddle_2.bc[0][1]$_DFF_P_
        3    9.9  130.2  137.1  137.1 v .../bc[0][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   -17.2   slack (VIOLATED)

The stitch now ends each chain in a ``BUFx2`` placed at its scan output pin,
so the port's wire and load stay off the last flop's functional paths. The
same netlist then met setup at detailed placement. The worst path is now in
the first twiddle multiplier of pipe 0, with about 600 ps of logic between its
flops:

.. code-block:: text

   Startpoint: u_pipe[0].u_datapath.u_fft.u_twiddle_1.d[12]$_DFF_P_
   Endpoint: u_pipe[0].u_datapath.u_fft.u_twiddle_1.ad[2][22]$_DFF_P_
   10.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at detailed placement (ps)
     - -17.2
     - 10.5
   * - Setup TNS (ps)
     - -29.0
     - 0.0
   * - Failing endpoints
     - 8
     - 0
   * - Cell area with taps (um2)
     - 7,209
     - 7,209

The placed netlist was proved equal to the RTL with scan held off, and the
early sign-off of the constraints and taps passed. The clock tree, routing and
hold with a real tree are not yet run. The margin of 10.5 ps is less than the
clock tree's derates are likely to take, so the twiddle paths stay the first
to watch.
