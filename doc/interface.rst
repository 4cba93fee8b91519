Karst-SDE interface guide
=========================

This guide gives what you see at the ports and registers of ``sde_top`` and
``sde_slice``: enough to drive the block and to check it. The arithmetic
behind each figure is in the specification, section Arithmetic.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     - west
     - 
     - core clock, 1.5 GHz (666 ps) in release 1.4, 1.4 GHz in release 1.3
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - west
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - west
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - clk
     - one pixel's four angles at one frame
   * - ``s_axis_tuser``
     - in
     - 16
     - west
     - clk
     - bits 12:0 region, read at the first beat; bits 15:13 unused
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - clk
     - last beat of a block
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - west
     - clk
     - AXI4-Stream handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - clk
     - one velocity record
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - clk
     - record of window 47
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - east
     - clk
     - AXI4-Stream handshake
   * - ``apb_paddr``
     - in
     - 12
     - west
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - pclk
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - west
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - west
     - pclk
     - APB response
   * - ``fbus_in``
     - in
     - 528
     - north
     - clk
     - frame bus from the beamformer
   * - ``fbus_out``
     - out
     - 528
     - south
     - clk
     - ``fbus_in`` exactly three cycles later, bit i below its entry
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - west
     - 
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - west
     - 
     - scan chains

Input stream
------------

A block is 1,024 beats of one region, ending with ``s_axis_tlast``. Beat b
holds pixel b / 256 (pixels in raster order within the 2x2 region) at frame
b mod 256. Lane a (``tdata[32a+31:32a]``) holds angle a, with I in its upper
16 bits and Q in its lower 16 bits. The region is ``tuser[12:0]`` of the first
beat. Regions run from 0 to 6,143. The source may send blocks of any region in
any order, the same region twice in a row included.

``s_axis_tready`` is low while the core is in reset, while the tracker's
clearing pass runs after a core reset, while the core holds no valid settings
bundle, and, for a region below 6,144, at a block's first beat while no slice
has a credit or while an earlier block of the same region is in flight. The
first beat of a block waits at the port, with ``s_axis_tready`` low, until it
has been judged, so ``s_axis_tready`` is low for about three cycles after each
last beat even when a slice is free. Only while no block is in flight and a
slice has a credit is a first beat taken without waiting. Within a block
nothing stalls the stream.

.. list-table:: Outcome of a malformed block
   :header-rows: 1

   * - Block
     - Outcome
   * - region 6,144 or more
     - taken without waiting for a credit, consumed to its last beat with
       ``tready`` high and dropped. No slice is used, and only
       ``ERRORS.REGION_RANGE`` is set, whatever its length.
   * - fewer than 1,024 beats
     - the slice discards the set and returns its credit; no record;
       ``ERRORS.SHORT_BLOCK`` is set
   * - more than 1,024 beats
     - as above, with ``ERRORS.LONG_BLOCK``

In every case the next beat after ``tlast`` starts a new block. A core reset in
mid-block loses that block. The source must restart at a block boundary after
a core reset, because a beat offered then is taken as the first beat of a
block.

Output records
--------------

One 64-bit record leaves for each region block and window, 48 per block.

.. list-table:: ``m_axis_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - vx, signed
   * - 31:16
     - vz, signed
   * - 44:32
     - region
   * - 50:45
     - window (0 to 47)
   * - 52:51
     - slice that processed the block (0 NW, 1 NE, 2 SW, 3 SE)
   * - 56:53
     - no-flow flags, bit 53 for angle 0 to bit 56 for angle 3
   * - 57
     - saturation flag
   * - 58
     - peak flag: the record raised the region's stored peak
   * - 63:59
     - zero

``m_axis_tlast`` is 1 on the record of window 47. Records of one region leave
in window order, and the blocks of one region in the order in which they were
sent. The order between regions is free. No record is lost under backpressure
of any length. ``m_axis_tvalid`` stays high and the record stays unchanged
until ``m_axis_tready`` takes it.

Registers
---------

Every register is 32 bits and sits in the pclk domain. Unused bits read as
zero. An access to an address that is not listed ends with ``pslverr`` and
reads zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53444502
     - constant, the revision in bits 7:0
   * - 0x004
     - CTRL
     - WO
     - 0
     - bit 0 COMMIT: send the settings bundle; bit 1 CLEAR_ERRORS: clear
       ERRORS. Reads return zero.
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 SETTINGS_VALID, bit 1 COMMIT_BUSY, bit 2 CORE_RESET, bit 3
       CLEARING, bit 4 GENERATION, bits 11:8 SLICE_BUSY, bit 8 + s set while
       slice s holds a full set that its pipes have not finished reading
   * - 0x00C
     - ERRORS
     - RO
     - 0
     - bit 0 SHORT_BLOCK, bit 1 LONG_BLOCK, bit 2 REGION_RANGE
   * - 0x010
     - FLOOR_LO
     - RW
     - 0
     - noise floor bits 31:0
   * - 0x014
     - FLOOR_HI
     - RW
     - 0
     - bits 15:0 noise floor bits 47:32
   * - 0x018
     - SHIFT
     - RW
     - 0
     - bits 3:0 shift, 0 to 8. A write above 8 sets 8 and ends without
       ``pslverr``.
   * - 0x020
     - P_X01
     - RW
     - 0
     - bits 15:0 P[0][0], bits 31:16 P[0][1]
   * - 0x024
     - P_X23
     - RW
     - 0
     - bits 15:0 P[0][2], bits 31:16 P[0][3]
   * - 0x028
     - P_Z01
     - RW
     - 0
     - bits 15:0 P[1][0], bits 31:16 P[1][1]
   * - 0x02C
     - P_Z23
     - RW
     - 0
     - bits 15:0 P[1][2], bits 31:16 P[1][3]
   * - 0x040
     - TRK_READ
     - RW
     - 0
     - bits 12:0 region. A write copies the region's tracker word into the
       snapshot and waits until it is there.
   * - 0x044
     - TRK_CLEAR
     - WO
     - 
     - bits 12:0 region. A write sets the region's word to zero and waits
       until it is written. Reads return zero.
   * - 0x048
     - TRK_DATA_LO
     - RO
     - 0
     - snapshot bits 31:0, the squared speed
   * - 0x04C
     - TRK_DATA_HI
     - RO
     - 0
     - bits 5:0 snapshot window, bit 8 snapshot valid

Settings
  FLOOR, SHIFT and the four P registers are shadow registers. A write to CTRL
  with COMMIT set copies them into one bundle and sends it to the core.
  STATUS.COMMIT_BUSY is 1 from that write until the core has acknowledged the
  bundle. A COMMIT written while one is busy is sent once the busy one has
  been acknowledged, with the shadow registers' contents at that moment, and
  further COMMITs written meanwhile merge into it. A COMMIT written while the
  core is in reset is sent with the resend after the reset, and COMMIT_BUSY
  stays 1 until it is acknowledged. Blocks whose first beat enters after the
  acknowledgement use the new bundle, and blocks in flight finish with the old
  one. STATUS.GENERATION is the generation of the last bundle acknowledged. A
  core reset sets it to 0, so the first bundle acknowledged after the reset is
  generation 1. That bundle is normally the resend. A bundle whose handshake
  the reset interrupted can be acknowledged first, as generation 1, and the
  resend then follows as generation 0.

Tracker access
  A write to TRK_READ or TRK_CLEAR with a region of 6,144 or more ends at once
  with ``pslverr`` and does nothing. Otherwise ``pready`` stays low while the
  request crosses to the core and back. A request waits while an update of
  the same macro is between its read and its write, so a clear that meets an
  update of the same word takes effect after the update's write, and a read
  returns the word either before or after a whole update, never torn. The
  snapshot holds the whole 39-bit word, so the two data reads that follow
  give one word.

Errors
  ERRORS shows sticky flags kept in the core domain. They are cleared by a
  write of CLEAR_ERRORS and by a core reset. ERRORS and the core flags of
  STATUS reach the APB side through synchronisers, a few pclk cycles after
  the event. ERRORS reads zero from a CLEAR_ERRORS write until the clear has
  come back from the core.

Other rules
  A SHIFT write whose whole 32-bit value is above 8 sets SHIFT to 8, ends
  without ``pslverr`` and reads zero in its access phase. A COMMIT after it
  sends shift 8 with the bundle. Writes to read-only registers are ignored
  without ``pslverr``.
  STATUS.COMMIT_BUSY covers only a COMMIT that you write, not the automatic
  resend after a reset. TRK_READ reads back the region of the last read that
  completed. A tracker access in the first few pclk cycles after a core reset
  ends can still end with ``pslverr``, while STATUS.CORE_RESET is still 1.
  After that it waits for the clearing pass.

APB timing
  A register in the pclk domain answers in the access phase without wait
  states. ``pready`` is low while the APB side is in reset, so an access that
  starts in the first cycles after ``presetn`` rises is held until the
  internal reset has ended and is then carried out.

ECO 1
-----

Release 1.2 added the SHIFT clamp and ID revision 2 to release 1.1's routed
top as ECO 1, in metal only. From release 1.3 both are in the RTL and the
base layers, and the function at the ports is release 1.2's. Read ID to tell
the builds apart.

.. list-table::
   :header-rows: 1

   * - Access
     - Release 1.1
     - Release 1.2 and later
   * - SHIFT write of 0 to 8
     - written, no ``pslverr``
     - written, no ``pslverr``
   * - SHIFT write of 9 to 0xFFFFFFFF
     - ends with ``pslverr``, SHIFT unchanged
     - SHIFT set to 8, no ``pslverr``
   * - read data of such a write
     - zero
     - zero
   * - ID read
     - 0x53444501
     - 0x53444502

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low alone
     - The slices, spine and egress empty at once. Blocks in flight and
       records not yet taken are lost. ``s_axis_tready`` and
       ``m_axis_tvalid`` are low from the second ``clk`` edge at which
       ``rst_n`` is low, because each takes the core reset from a register
       stage behind the synchroniser. A beat taken at the first two edges
       is lost with its block. The core's settings copies and its
       settings-valid flag clear, and the error flags clear. APB keeps
       answering: a write or read of TRK_READ or TRK_CLEAR ends with
       ``pslverr``, and one that was waiting on the core ends with
       ``pslverr`` unless the core's answer reached the APB side before the
       reset did, a few pclk cycles after ``rst_n`` falls. It then ends
       normally, and a TRK_READ leaves the word read before the reset in the
       snapshot. STATUS.CORE_RESET is 1.
   * - ``rst_n`` rises
     - The tracker writes zero to every word (2,048 cycles). The APB side sends
       the whole settings bundle from its shadow registers again. Once that
       bundle is acknowledged and the clearing pass has ended,
       ``s_axis_tready`` rises. Each slice returns two credits eight cycles
       after its reset ends.
   * - ``presetn`` low alone
     - The shadow registers return to their defaults. The core keeps working
       with its current bundle. A handshake in progress is abandoned.
   * - ``presetn`` rises
     - The APB side sends the default bundle, which the core takes as a new
       generation under the usual rule. Registers written before it is sent
       keep their values but do not reach it, and a COMMIT written meanwhile
       is sent once the default bundle has been acknowledged, with the shadow
       registers' contents at that moment.
   * - Both
     - As a core reset, then the default bundle is sent.

The frame-bus stations have no reset and pass ``fbus_in`` through in every
case.

Slice ports
-----------

Every slice port is registered inside the slice next to its pin. The slice's
inputs arrive 60% of the period after the clock, and its outputs leave 40% of
the period after the clock (the slice's port budgets).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the core reset pin, synchronised inside the slice
   * - ``ld_data``
     - in
     - 128
     - one beat
   * - ``ld_region``, ``ld_gen``
     - in
     - 13, 1
     - block's region and settings generation, steady through the block
   * - ``ld_last``, ``ld_valid``
     - in
     - 1, 1
     - last beat, beat valid
   * - ``ld_free``
     - out
     - 1
     - one-cycle credit pulse for each set freed
   * - ``pipe_hold``
     - in
     - 1
     - stop both pipes at the next window boundary
   * - ``sp0_power``
     - out
     - 48
     - summed power of one bin
   * - ``sp0_bin``, ``sp0_angle``, ``sp0_window``
     - out
     - 6, 2, 6
     - bin k (0 to 63), angle, window
   * - ``sp0_region``, ``sp0_gen``
     - out
     - 13, 1
     - block's region and generation
   * - ``sp0_valid``
     - out
     - 1
     - bin valid; a spectrum is 64 valid cycles in a row
   * - ``sp1_*``
     - out
     - as sp0
     - pipe 1
   * - ``sts_busy``
     - out
     - 1
     - a set is full or being read
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Loader link
  The spine sends a block's beats on ``ld_*`` with ``ld_valid``, in order and
  with gaps allowed, the last with ``ld_last``. A block is good when
  ``ld_last`` comes with its 1,024th beat. A good block's set goes to the
  pipes. Otherwise the loader discards the set at ``ld_last``, pulses
  ``ld_free``, and keeps its fill set. The spine never sends
  a beat while the slice has no free set.

Spectrum links
  Each spectrum is 64 valid cycles in a row, one bin each, in the FFT's output
  order (bit-reversed). Pipe 0 sends angles 0 and 1 and pipe 1 angles 2 and 3,
  each window's two angles 256 cycles apart. The links have no backpressure.

Slice reset
  A slice reset empties the sets and pipes, and sends two ``ld_free`` pulses
  eight cycles after it ends.
