Karst-SDE specification
=======================

Karst-SDE is a spectral Doppler engine for an ultrafast vascular scanner. It
takes corner-turned slow-time ensembles of beamformed I/Q pixels, turns every
2x2-pixel region into a velocity vector for each analysis window, and keeps
each region's peak speed. It is built in ASAP7 at 1.4 GHz as two levels: the
slice ``sde_slice``, hardened once and placed four times, and the top
``sde_top``, which holds the spine, the frame-bus stations and the four slice
instances.

Ports, registers, records and the outcome of every conflict are given in the
Karst-SDE interface guide. This document gives the function, the
arithmetic that the reference model and the RTL share bit for bit, the
micro-architecture, the clocks and resets, and the floorplan.

Work per region and the clock
-----------------------------

A region block is 256 frames of 16 streams (four pixels times four receive
angles) at 32 bits per sample (16-bit I, 16-bit Q). A 64-point FFT starts
every four frames, so one block gives 48 windows for each stream, at frames
4w to 4w+63 for w = 0 to 47. That is 16 x 48 x 64 = 49,152 samples, or 24,576
cycles on each of the slice's two pipes, because a pipe takes one sample per
cycle.

The frame rate of 6.4 kHz and the block advance of 192 frames give 33.3 blocks
a second for each of 6,144 regions, so 204,800 region blocks a second over
four slices, or 51,200 per slice. At 24,576 cycles each this is 1.258 G
cycles/s. With 10% for block changeover the clock is 1.4 GHz (714 ps). The
sustained workload must therefore show at most 27,033 cycles per region block
in each slice at steady state. Release 1.4 is a speed grade that
runs ``clk`` at 1.5 GHz (666 ps) with the same cycle counts, which leaves about 7%
more margin on the frame rate.

The sizing parameter is ``sde_pkg::PIPES_PER_SLICE``, planned 2 and allowed 1
or 2. With one pipe a slice needs 49,152 cycles a block and the real-time
pixel count halves, so the sustained workload must then show at most 54,066
cycles per region block in each slice. The slice is instantiated without
parameter overrides.

Data flow
---------

1. The ingest stations at the west edge take 128-bit AXI4-Stream beats. One
   beat is one pixel's four angles at one frame, and a block is 1,024 beats,
   pixel by pixel (beat b holds pixel b / 256 at frame b mod 256).
2. The dispatcher sends each whole block to the next slice after the one last
   used, in the order 0, 1, 2, 3, 0, that holds a credit, and stamps it with
   the current settings generation.
3. The slice's loader writes the four angles of a beat into four banks of the
   fill set. Bank k of a set holds pixel k / 4 and angle k mod 4, one 32-bit
   word a frame.
4. Once a set is full, both pipes read it in step. Pipe 0 takes angles 0 and
   1, pipe 1 angles 2 and 3. Each pipe loops window-major: for each window w,
   for each of its two angles, for each of the four pixels, it reads frames
   4w to 4w+63.
5. Each pipe windows the samples, runs the FFT, takes the power of each bin
   and sums the four pixels' power spectra in its accumulator. Every 256
   cycles it sends one 64-bin spectrum on its spectrum link.
6. In the spine, one maximum-frequency finder on each link finds the signed
   bin of largest magnitude above the noise floor. The gather stage collects
   the four angles of a slice's window, and the shared solver turns them into
   a velocity vector and its squared speed.
7. The tracker compares the squared speed with the region's stored peak and
   keeps the larger. The record then enters the egress FIFO and leaves on the
   64-bit output stream at the east edge.

Arithmetic
----------

The reference model (``model/sde_model.py``) and the RTL give identical bits.
Every value is two's complement unless it is called unsigned. ``>>>`` is an
arithmetic right shift.

Sample format
  Lane a of a beat (``data[32a+31:32a]``) is angle a. Bits 31:16 are I and
  bits 15:0 are Q.

Window
  A periodic Hann window of 64 unsigned 16-bit coefficients,
  ``h[n] = floor(32767 * 0.5 * (1 - cos(2 pi n / 64)) + 0.5)``. Sample n of a
  window is scaled as ``xw = (x * h[n] + 2^14) >>> 15`` for I and for Q
  separately. The result fits 16 bits. Take the cosine exactly at the quarter
  turns, so h[16] = h[48] = 16384, because a floating-point cosine of pi/2
  leaves a residue that rounds h[16] down to 16383.

Twiddle factors
  ``T[e] = (floor(16384 cos(2 pi e / 64) + 0.5), floor(-16384 sin(2 pi e / 64) + 0.5))``
  for e = 0 to 63, as real and imaginary parts. A twiddle product is the exact
  complex product ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, with each part
  then rounded as ``(v + 2^13) >>> 14``.

FFT
  The 64-point forward transform ``X[k] = sum x[n] W^(nk)``, ``W = exp(-j 2 pi / 64)``,
  is computed as three radix-4 decimation-in-frequency steps with a twiddle
  product after the first and the second. Sums and the products by -j are
  exact. With n = 16q + m and k = k1 + 4k':

  - step A: ``y1[k1][m] = sum over q of x[16q+m] (-j)^(q k1)``, then
    ``t1[k1][m] = twiddle(y1[k1][m], T[k1 m])``;
  - step B, with m = 4r + s and k' = k2 + 4k3:
    ``y2[k1][k2][s] = sum over r of t1[k1][4r+s] (-j)^(r k2)``, then
    ``t2[k1][k2][s] = twiddle(y2[k1][k2][s], T[4 k2 s])``;
  - step C: ``X[k1 + 4k2 + 16k3] = sum over s of t2[k1][k2][s] (-j)^(s k3)``.

  Each radix-4 step is built as two radix-2 butterflies (radix-2^2), one bit
  of growth each. Parts are 16 bits in, 18 after step A, 19 after the first
  twiddle product, 21 after step B and its twiddle product, and 22 out. The
  window's coefficient sum (32 x 32767) bounds every output part below 2^21,
  so no stage saturates.

Power and accumulation
  ``p[k] = I[k]^2 + Q[k]^2``, unsigned, at most 44 bits. The accumulator adds
  the four pixels' powers of one angle and window, ``S[k] = p0[k] + p1[k] +
  p2[k] + p3[k]``, unsigned, carried in 48 bits.

Maximum frequency
  Bin k is read as the signed frequency ``f = k`` for k < 32 and ``f = k - 64``
  otherwise (-32 to 31). Among the bins with ``S[k] > floor`` (strictly) the
  finder picks the one of largest ``|f|``. Of two with equal ``|f|`` the one
  with the larger S wins, and with equal S the positive one wins. This order
  is total, so the result does not depend on the order in which bins arrive.
  If no bin exceeds the floor, the angle has no flow: its no-flow flag is set
  and its frequency is taken as 0. A spectrum whose only bin above the floor
  is bin 0 gives f = 0 without the flag.

Solver
  With the programmed 2x4 matrix P (16-bit signed) and shift s (0 to 8),
  ``ux = sum over a of P[0][a] f[a]`` and ``uz = sum over a of P[1][a] f[a]``
  are exact (24 bits). Each is then shifted with rounding, ``u`` for s = 0 and
  ``(u + 2^(s-1)) >>> s`` otherwise, and saturated to -32,768 to 32,767. The
  record's saturation flag is set when either part saturated. The squared
  speed is ``vx^2 + vz^2``, unsigned 32 bits (at most 2^31).

Tracker
  Each region owns one 39-bit word: bit 38 valid, bits 37:32 window, bits 31:0
  squared speed. A record updates the word when none of its four no-flow flags
  is set and either the word is not valid or the new squared speed is strictly
  greater than the stored one. The word then becomes (1, window, speed) and the
  record's peak flag is 1. In every other case the word is unchanged and the
  peak flag is 0.

Settings and generations
------------------------

The noise floor (48 bits), P and the shift form one settings bundle, written
over APB and sent to the core domain by a four-phase request/acknowledge
handshake. The bundle carries a one-bit generation. The core keeps two copies,
indexed by generation: the current one and the previous one. The dispatcher
stamps each block with the generation that is current at its first beat, the
loader and the spectrum links carry it, and the finder and the solver read the
copy of that generation. Every record of a block therefore uses exactly one
bundle.

The core accepts a new bundle only when no block of the previous generation is
still in flight, because the new bundle overwrites that copy. It accepts at
once when nothing is in flight. A block is in flight from its first beat at
the dispatcher until its window-47 record enters the egress FIFO, or until its
last beat for a block that is discarded. A bundle written before the first
block after a reset applies to that block.

Flow control
------------

Loader credits
  A slice pulses ``ld_free`` twice, eight cycles after its own reset ends, and
  once more for each set that it frees: when the pipes have issued the last
  read of a set, or when the loader discards a malformed block. The dispatcher
  keeps a credit count for each slice, zero in reset, and starts a block only
  into a slice with a credit. No beat ever reaches a slice with no free set.

Same region
  The dispatcher holds a block at its first beat while an earlier block of the
  same region is still in flight. This keeps the tracker's read-modify-write
  of one region in order, and keeps a region's records in window order.

Output backpressure
  The egress FIFO holds 16 records. It raises ``pipe_hold`` to all slices
  while 8 or fewer entries are free. A slice's sequencer stops at its next
  window boundary while ``pipe_hold`` is high. After ``pipe_hold`` rises, each
  slice can still deliver at most two records (the window being read and the
  one still in its FFT, accumulator or the spine), so eight free entries are
  always enough and no record is ever lost. Sets stay owned while the pipes are
  held, so credits stop and ``s_axis_tready`` falls once the dispatcher has no
  slice with a credit.

Malformed blocks
  Every block ends at the beat with ``s_axis_tlast``. A block whose region
  (``s_axis_tuser[12:0]`` of its first beat) is 6,144 or more is taken without
  waiting for a credit, consumed to its last beat and dropped. It sets only
  ``REGION_RANGE``, whatever its length. A block of a lower region with fewer
  than 1,024 beats sets ``SHORT_BLOCK``, and one with more sets
  ``LONG_BLOCK``. Both are sent to the slice, whose loader discards the set and
  returns its credit, so such a block gives no record and does not touch the
  tracker.

Velocity latency
  A record leaves the east port within 15 cycles of the last bin of its window
  leaving the slice, absent contention and backpressure.

Micro-architecture
------------------

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sde_loader``
     - Registers the loader link, writes four banks a cycle into the fill set,
       checks the block length, hands full sets to the sequencer and pulses
       ``ld_free``
   * - ``sde_bank``
     - Wrapper of one ``fakeram7_256x32`` (32 instances, bank = pixel x 4 +
       angle, two sets)
   * - ``sde_xbar``
     - For each pipe, a 16:1 read multiplexer over its own eight banks in both
       sets, in the cycle of the bank read
   * - ``sde_sequencer``
     - Window, angle, pixel and sample counters and bank addresses for both
       pipes, stopping at a window boundary while ``pipe_hold`` is high
   * - ``sde_window``
     - Hann coefficient table and the two 16x16 scalings
   * - ``sde_fft64``
     - Streaming radix-2^2 single-delay-feedback FFT, six butterfly stages,
       two twiddle multipliers
   * - ``sde_power``
     - ``I^2 + Q^2``
   * - ``sde_accum``
     - Read-modify-write of the 64x64 two-port accumulator
       (``sde_accum_ram``): pixel 0 writes, pixels 1 and 2 add, pixel 3's sum
       goes to the link and is not written back
   * - ``sde_spectrum_link``
     - Registers each pipe's spectrum and its tags at the slice pins

Both pipes run in step from one sequencer, so a slice emits its two spectrum
links in the same cycles. A bank read and the crossbar multiplexer share one
cycle: the sequencer's registered address reaches the banks, the bank output
(240 ps at the slow corner, with the 10% derate of a typical-only view) goes
through the multiplexer, and a register at the window stage takes it.

The timing below counts cycles by clock edges. Cycle n starts at edge n, a
pin's value in cycle n is the value that edge n samples, and a link carries a
bin in cycle n when edge n sets its ``spN_valid``. A write, or an edge of a
gated clock, is in cycle n when it takes place at edge n.

Each accumulator register file is written only by pixels 0, 1 and 2, one word
a cycle. The write enable and the link register both take a sum one edge after
it is formed, and the register file writes on the edge after its enable. Pixel
k's sum of a bin is therefore written 64 (3 - k) - 1 cycles before pixel 3's
sum of the same bin leaves on the link, that is 191, 127 and 63 cycles before.
The 192 writes of one angle and window fill the 192 cycles that end with the
cycle in which the first bin of its spectrum leaves. No other cycle writes.
This rules out pixel 3's cycles, every cycle in which the pipe is idle or held,
and every cycle of a reset after its first, in which a write that was already
enabled can still take place. A reset in mid-stream leaves the writes of that
stream without a spectrum, and the next stream's pixel 0 overwrites them before
any read.

Spine
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sde_ingest``
     - Input stations, block checking and the dispatcher with its credits,
       generation stamp, same-region hold and in-flight counts
   * - ``sde_maxfreq``
     - One per spectrum link (eight), by the rule above
   * - ``sde_gather``
     - Holds the four angles' results of each slice's window
   * - ``sde_solver``
     - The matrix product, rounding shift, saturation and squared speed;
       shared by the four slices, round-robin
   * - ``sde_tracker``
     - Read-modify-write of the peak words in three ``fakeram7_2048x39``
       (``sde_tracker_ram``, region r in macro r / 2048, word r mod 2048), the
       clearing pass after reset, and APB indirect read and clear
   * - ``sde_egress``
     - 16-record FIFO, ``pipe_hold`` and the output skid buffer
   * - ``sde_apb_regs``
     - APB slave and registers in the pclk domain, the settings handshake and
       the tracker request handshake
   * - ``sde_fbus_station``
     - One 528-bit register, three instances
   * - ``sde_clock_gate``, ``sde_sync``, ``sde_reset_sync``
     - Wrappers of ``ICGx1_ASAP7_75t_R``, a two-flop synchroniser and a reset
       synchroniser

The tracker handles one update at a time. An update reads its word in cycle c,
registers the macro's output, compares in cycle c+2 and writes in cycle c+3,
so every macro input comes from a flop. After every core reset the tracker writes zero to
all 2,048 words of its three macros in parallel (2,048 cycles), because the
macros power up with random contents and a random valid word could hold a
false peak for ever. ``s_axis_tready`` stays low and tracker accesses from APB
wait until that pass has ended. A core reset therefore clears every peak.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Size (um)
     - Count
   * - Bank, 256x32
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 32 per slice
   * - Accumulator, 64x64 two-port
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2 per slice
   * - Tracker, 2048x39
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 3 in the spine

That is 4 x 34 + 3 = 139 macros. The kit's behavioural models OR a write into
the old word, and the register file's model has other ports than its Liberty
and LEF, so the project keeps its own models in ``rtl/models/``. The kit's
views are typical only. Sign-off derates them by 10%, and every figure that
rests on them is an estimate. All signal pins are on the macro's left edge on
M4, and M4 is horizontal only, so every memory is placed R0, MY, MX or R180
and never turned a quarter turn.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period in func
     - Period in shift
   * - clk
     - ``clk``
     - 0.714 ns
     - 5.0 ns
   * - pclk
     - ``pclk``
     - 10.0 ns
     - 5.0 ns

The two clocks are asynchronous. Setup uncertainty is 21 ps and hold 8 ps,
with 5% OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.
The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1, both clocks at 200 MHz).

Each level releases each domain's reset through its own ``sde_reset_sync``:
the reset asserts at once and ends two edges after the pin rises. In the spine
the synchronised core reset passes through one register for each unit, so the
spine's units leave reset three edges after ``rst_n`` rises, and the slices
after two. The ingest alone takes a second register copy and leaves reset four
edges after ``rst_n`` rises. The stream ports take the core reset from these
register copies, so ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
second ``clk`` edge at which ``rst_n`` is low. Flops that are reset take a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Every
clock gate that drives flops has its domain's synchronised reset in its
enable, so gated flops see the reset. The bank gates are the exception,
because a bank holds no state that the slice reads before writing it. In
``test_mode`` the synchronisers are bypassed. ``s_axis_tready``, ``ld_free``,
``m_axis_tvalid`` and ``apb_pready`` come from flops held low until their
domain's internal reset has ended.

Clock gates sit on each pipe, the loader's write path, each of the slice's 32
banks, the spine's solver and tracker stages and the APB register file, with
their test enable on ``scan_en``.

The slice's pipe and loader gates open and close at fixed distances from its pins, with
cycles counted as in section Slice.

.. list-table::
   :header-rows: 1

   * - Gated branch
     - Enabled while
     - Edges outside a reset
   * - Loader write path (``u_loader.u_write_gate``)
     - The registered ``ld_valid`` is high
     - In cycle n exactly when ``ld_valid`` is high in cycle n - 1
   * - Pipe p (``u_pipe[p].u_datapath.u_clock_gate``)
     - A sample, window product, FFT frame, accumulator operation or link bin
       of the pipe is in flight
     - In cycle n exactly when link p carries a bin in some cycle from n - 1
       to n + 275

A pipe clock thus starts 275 cycles before the first bin of a spectrum. It
stops once the pipe is idle, after the one edge that follows the last bin and
zeroes the link's fields. The spectra of a set follow each other every 256
cycles, so the clock runs without a break while the sequencer reads. It stops
only where two spectra are more than 277 cycles apart, when no set is full or
``pipe_hold`` holds the sequencer at a window boundary. The 275 cycles
run from the first gated edge, one edge after the free-running input register
takes pixel 0's first sample, to pixel 3's first bin on the link. That is 192
cycles for pixels 0 to 2 and 84 for pixel 3's first sample (3 in the window, 75
in the FFT, 5 in the accumulator and 1 in the link register), less that first
edge.

Every gate's enable also includes the slice's synchronised reset. Each gated
clock of the slice runs at every edge while ``rst_n`` is low and at the two
edges after it rises, or at none after it in ``test_mode``, which bypasses the
synchroniser. A reset empties the loader and the pipes, so their clocks then
stop until the next beat or sample.

Each bank's macro takes its clock from a gate of its own
(``u_set[s].u_bank[b].u_ram.u_clock_gate``), enabled by the register that also
drives the macro's chip enable. That register holds the read or write enable
of the cycle before, so the macro sees a rising edge exactly at the edges at
which its chip enable is high, and none in any other cycle while ``scan_en``
is low. With ``scan_en`` high every edge passes. The register is cleared by
the slice's synchronised reset, so an access registered in the cycle before
the first reset edge still completes at that edge, and no later edge reaches
the bank until its first read or write after the reset. The macro's address,
write enable and chip enable registers stay on the free-running clock.

What each reset does alone is given in the interface guide, section Resets.

Floorplan
---------

The slices sit as two mirrored pairs around an east-west spine: NW at R0, NE
at MY, SW at MX and SE at R180. In its own frame the slice's spine edge is the
south edge, and every link, clock and scan pin is on that edge, in the quarter
nearest the die's vertical centre line (the east quarter of the slice's own
frame). All four slices' links therefore meet at the centre of the spine, and
one pin set serves every placement.

Inside the slice, pipe 0 and its sixteen banks fill the west half and pipe 1
the east half. Each half holds its banks in two rows of eight along the outer
edge, in pairs facing a shared pin channel. The pipes run toward the spine
edge, each accumulator beside its pipe's power stage, and the loader sits at
the centre of the spine edge.

The spine is the strip between the slice rows, as tall as its logic needs. The
three trackers stand upright in a column east of the NE and SE slices, centred
on the spine, as a pair facing one pin channel and a third facing a channel at
the east edge, with the tracker control and egress in those channels.

The frame bus runs straight south on M7 over both slice rows, which use
nothing above M6. Station 1 is in the north strip, station 2 in the spine and
station 3 in the south strip, so the two inner segments are equal and the
outer two are short. Bit i leaves the south edge directly below its entry on
the north edge.

The sizes, keep-outs and pin positions are derived in the Karst-SDE floorplan
guide.
