release_1_4_2
=============

Release 1.4.2 mends one RTL defect and three constraint faults of release
1.4.1 and writes both levels' timing views as sign-off reads them. The slice's
layout is release 1.4.1's. The top was laid out again from its netlist.

* ``sde_apb_regs`` copied the settings bundle from the shadow registers when
  the settings handshake began. After an APB reset that handshake waits for
  the synchronisers to settle, while ``pready`` answers from the first edge
  after the internal reset, so a write in the first pclk cycles after
  ``presetn`` rose reached the bundle that the interface guide defines as the
  defaults. The first send after an APB reset now carries the defaults, and a
  COMMIT written before it follows it. The spine control test's new cases
  failed five checks on the old RTL and pass on the new (865 checks, two and
  four states); the locked top testbench passes unchanged
  (``runs/rtl_freeze.rst``).
* The top's clk/pclk bounds and hold exceptions applied to whole clocks in
  every mode. In shift mode they now cover only the registers' data inputs,
  where the handshake crossings end, so the two lockup-latch hops of the last
  chain, which end on scan inputs, are timed for setup and hold with both
  clocks as one 200 MHz waveform. Limiting the exceptions to func mode alone
  was tried first on release 1.4.1's top: shift mode then timed the
  handshake's data inputs as synchronous paths, and 364 endpoints missed
  hold, by up to 78 ps (``bundle_p`` to the core's ``cfg_p``).
* The top derated the slice's view by 10%, as for a typical-only view, though
  every slice port is registered next to its pin and no arc of the view passes
  through a bank. The view now takes the 5% of every other cell; the trackers
  keep 10%.
* The slice constraints' comment gave seven core periods as 4,998 ps, the
  figure at 714 ps; they are 4,662 ps.
* Both levels' views and the Liberty check read the analysis timer settings
  of ``tools/timer.tcl``, the slice's views read the open extractor's
  parasitics, and the per-corner parasitics of both levels take the
  platform's via resistances, so that the views, the hand-off SPEF and the
  check read as sign-off does.

The slice's layout is unchanged (DEF MD5 ``78054801``, as in releases 1.4 and
1.4.1); only its timing views changed. The top was laid out again from its
new netlist (27,819 cells in sign-off's synthesis, 27,916 in release 1.4.1).

Layout of the top
-----------------

The first layout of the new netlist met timing in sign-off (setup +5.9 ps at
SS, hold +6.3 ps at FF) but failed its clock check on one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 766 s
           fail port_skew/func/SS/clk: 0.033782 ns (at most 0.0333), u_fbus_st1.bus_out[325]$_DFF_P_/CLK at 0.3714, mean 0.4052; 24 of 1266 port registers over

The tree stage lifts the first frame-bus station a whole tree level at a time
until it leads the registers' mean by 10 ps. On this tree one level left it
6.9 ps early and two levels 29.2 ps, and the routed layout took the earliest
flop to 34.8 ps by the layout timer and 33.8 ps by sign-off. The final stage
now extracts the routed layout and, where a station's earliest flop lies more
than 5 ps inside the limit, gives the station's clock copies their
regular-threshold twins, which keep footprint and pins (commit c3c41e6):

.. code-block:: text

   final: u_fbus_st1 earliest flop at -34.8 ps from the registers' mean (bound 28.3 ps)
   final: clkbuf_u_fbus_st1_clkbuf_7_9_0_clk now BUFx12_ASAP7_75t_R
   final: clkbuf_u_fbus_st1_clkbuf_7_10_0_clk now BUFx12_ASAP7_75t_R
   final: u_fbus_st1 earliest flop at -26.0 ps
   final: u_fbus_st3 earliest flop at -23.4 ps from the registers' mean (bound 28.3 ps)
   route 6_final: 0 violations by the router's checker

Sign-off's port skew fell to 25.7 ps. The frame-bus inputs into the station,
whose hold the lead protects, went from +29.0 to +26.2 ps of hold at FF and
from +14.9 to +22.6 ps of setup at SS. The top's worst setup fell from +5.9
to +5.2 ps at a stream input, because the registers' mean, from which the
stream inputs' budget counts, moved 0.7 ps later.

Record run
----------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 24fecca,
with the sign-off lock folder beside it and the pending list that the
release ships, rebuilt both levels, ran the whole sign-off of each and the
own scripts, in 60 minutes. The final DEF files equal those of the
development build (MD5 ``78054801`` for the slice and ``976b5df0`` for the
top).

.. code-block:: text

   signoff: sde_slice: SIGNOFF PASS sde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: sde_top: SIGNOFF OPEN sde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: flat-timing: pass (log in build/signoff_logs/flat-timing.log)
   signoff: port-budgets: FAIL (log in build/signoff_logs/port-budgets.log)
   signoff: slice-check: pass (log in build/signoff_logs/slice-check.log)
   signoff: top-check: pass (log in build/signoff_logs/top-check.log)
   signoff: latency: pass (log in build/signoff_logs/latency.log)
   signoff: scan-shift: pass (log in build/signoff_logs/scan-shift.log)
   signoff: reset-xcheck: pass (log in build/signoff_logs/reset-xcheck.log)
   signoff: top-ir-spread: pass (log in build/signoff_logs/top-ir-spread.log)
   signoff: handoff: pass (log in build/signoff_logs/handoff.log)
   signoff: power-table: pass (log in build/signoff_logs/power-table.log)
   signoff: power-table-check: pass (log in build/signoff_logs/power-table-check.log)
   signoff: not signed off

The top is open on the two drop rows alone, whose reasons start with
``tool:``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 856 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.561 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]

``make top-ir-spread`` reads at most 0.97% (VSS, north strip) and 0.15% /
0.17% at the slice pins. ``make port-budgets`` fails on 98 bits, which stay
open (below).

Two earlier record runs of this release did not become it. The run of
814b330 was stopped when CI failed at the top's flow gate (below), and the
run of eddb98c ended with the top failing its clock check on port skew, as
described above; its scripts were not run.

Liberty check
-------------

``make handoff`` compares the top's Liberty views at each corner with static
timing of the routed top, both now with the analysis timer settings and the
same parasitics:

.. code-block:: text

   liberty-check: PASS, 108 values of 27 ports, largest difference -0.76 ps (apb_prdata[31] min fall)
   liberty-check: PASS, 108 values of 27 ports, largest difference +0.56 ps (apb_pready max fall)
   liberty-check: PASS, 108 values of 27 ports, largest difference -0.31 ps (apb_prdata[31] min rise)
   liberty-check: PASS at SS TT FF

Release 1.4.1's record run had failed this check at 4 of 108 values (largest
+3.56 ps at ``m_axis_tready`` hold fall), because the views were written
with the layout timer's defaults and the check read with the analysis
settings.

Shift mode
----------

Sign-off now times the hops through the lockup latches in shift mode. In the
record's top run:

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - slice chain end to ``scan_lockup_core`` (clk)
     - +2,208 ps
     - +198 ps
     - +108 ps
   * - ``scan_lockup_core`` to the first APB flop (clk to pclk)
     - +2,199 ps
     - +2,639 ps
     - +2,560 ps
   * - last APB flop to ``scan_lockup_apb`` (pclk)
     - +2,392 ps
     - +82 ps
     - +33 ps
   * - ``scan_lockup_apb`` to the next core flop (pclk to clk)
     - +2,349 ps
     - +2,478 ps
     - +2,468 ps

Port budgets
------------

.. code-block:: text

   port-budgets: finding: u_slice_ne/sp1_window[0], hold in shift mode: 21.7 ps flat, below the 25.9 ps of the slice alone
   port-budgets: FAIL, 196 findings in func and shift mode

Each of 98 bits of the ``sp1`` links (SW 43, SE 21, NE 19, NW 15) keeps 19.0
to 32.3 ps of hold flat, 0.2 to 6.2 ps below what the slice keeps alone under
its 22 ps allowance, in func and in shift mode. No setup finding stands.
Release 1.4.1 had 16 such bits. With the slice's view at 5% the top reads
the link outputs as flat timing does, and its hold census shows no hold cell
behind a slice pin, against 568 in release 1.4.1, so the top's part of these
paths now takes up to 28.2 ps.

Moving the allowance was tried once more, to 29 ps (``-min -29`` on the link
outputs). It changed the slice's layout (DEF ``8dacb1e7``), and the top's own
flow on the new views ended at -100.8 ps of hold at FF and -86.2 ps at SS,
against -0.3 ps on the unchanged slice:

.. code-block:: text

   timing 6_final at slow: setup WNS 2.1 ps, TNS 0.0 ps, hold WNS -86.2 ps, TNS -23562.5 ps
   timing 6_final at fast: setup WNS 111.6 ps, TNS 0.0 ps, hold WNS -100.8 ps, TNS -29560.4 ps

The allowance stays at 22 ps, and the findings stay open in
``signoff/pending``.

Flow report and CI
------------------

The top's final flow report reads two stream inputs short:

.. code-block:: text

   timing 6_final at slow: setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 15.3 ps, TNS 0.0 ps
   timing 6_final at fast: setup WNS 103.3 ps, TNS 0.0 ps, hold WNS -0.3 ps, TNS -0.3 ps

That session loads both corners and tightens port hold by 12.8 ps for its
optimism. Sign-off reads the same ends at +11.6 ps setup
(``s_axis_tdata[70]``) and +9.6 ps hold (``s_axis_tdata[29]``). The routed
repair stopped short of its 8 ps hold margin on ``port_data[86]`` and took
back a round that cost setup. CI's flow gate failed on this in a run of
814b330, and the row ``sde_top_flow_slack`` of ``signoff/pending`` now lists
it with both readings. CI then passed in 714 s on a clean checkout of 24fecca
with an empty HOME.

Before and after
----------------

Every figure of the release 1.4.1 column is from ``runs/release_1_4_1.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Release 1.4.2
   * - Slice verdict, setup SS, hold FF
     - PASS, +15.3 ps, +11.0 ps
     - PASS, +15.3 ps, +11.0 ps (same layout)
   * - Top verdict
     - OPEN on the two drop rows
     - OPEN on the two drop rows
   * - Top setup at SS
     - +16.5 ps
     - +5.2 ps
   * - Top hold at SS / FF
     - +12.6 ps / +7.4 ps
     - +16.1 ps / +6.3 ps
   * - Top port skew, clock slew
     - 24.0 ps, 24.7 ps
     - 25.7 ps, 26.6 ps
   * - Flat timing, worst setup SS / hold FF
     - +17.0 ps / +7.4 ps
     - +5.2 ps / +6.3 ps
   * - Slice registers against the top's, flat at SS / FF
     - -5.4 to -3.3 ps / -10.6 to -6.7 ps
     - +1.3 to +2.3 ps / +0.8 to +1.2 ps
   * - ``make port-budgets``
     - 16 hold bits, 0.4 to 4.3 ps short
     - 98 hold bits, 0.2 to 6.2 ps short
   * - Liberty check, largest difference
     - 3.56 ps (FAIL, then eased)
     - 0.76 ps
   * - Top hold cells (``make hold-census``)
     - 2,188 (568 behind slice pins)
     - 1,633 (none behind slice pins)
   * - Top cell area (sign-off)
     - 5,920 um2
     - 5,892 um2
   * - Top SLVT share
     - 5.8%
     - 5.7%
   * - Power at TT, slice / block
     - 110.7 / 484.3 mW
     - 110.7 / 483.8 mW
   * - Top mutants, main / control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Top drop in sign-off, VDD / VSS
     - 2.26% / 1.56%
     - 2.26% / 1.56%

Flat timing and the top's own sign-off now agree on the slices' clock,
because both time the slice's cells at 5%. The top's setup margin went to
the stream inputs, which count from the registers' mean and took more hold
delay on this tree.

Timer correlation
-----------------

``make timer-correlation`` on the record build against the sign-off tables
of its whole runs (``runs/timer_correlation/release_1_4_2_table.rst``):

.. code-block:: text

   correlation: sde_slice setup at SS: 20 ends, the layout's timer reads -0.51 to -0.04 ps against sign-off
   correlation: sde_slice hold at FF: 25 ends, the layout's timer reads -14.80 to +0.04 ps against sign-off
   correlation: sde_top setup at SS: 20 ends, the layout's timer reads -0.10 to +0.05 ps against sign-off
   correlation: sde_top hold at FF: 21 ends, the layout's timer reads -0.01 to +0.06 ps against sign-off
   correlation: PASS, every end within 2.0 ps of sign-off, output-port hold at FF up to 15.0 ps lower

The hold census tables are ``runs/hold_padding/release_1_4_2_top.rst`` and
``runs/hold_padding/release_1_4_2_slice.rst``.

Release runs
------------

``signoff run --release`` of each level on the record build, each with its
own output folder, after the record run:

.. code-block:: text

   SIGNOFF PASS sde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1029 s
           fail drop/VDD: 2.2566 % (at most 1.5), 15.8 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
           fail drop/VSS: 1.561 % (at most 1.5), 10.9 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2228 s
   SIGNOFF FAIL sde_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice passes at the release bars, its mutants by the main testbench
included (26 of 30, 86.7%, bar 85%; control 20 of 20). The top fails at the
release bars on the two drop ``tool:`` items alone, which cannot stay open
at a release, as in releases 1.4 and 1.4.1. Its drc ran to its end and
passed (311 windows), and its record check passed (16 items against
``runs/signoff.csv``).

What failed or went unchecked
-----------------------------

* ``make port-budgets``: 98 link hold bits short, open in ``signoff/pending``.
* The top's final flow report: two stream inputs 0.1 and 0.3 ps short, open
  in ``signoff/pending`` with sign-off's reading.
* The whole-layout DRC sections (the flow's deck over every shape, V1
  included) were not run on this release's top. Sign-off's sampled windows
  (311 of 1,554) passed. The slice's layout is unchanged.
* The presetn case was checked by the spine control unit test, not by the
  locked top testbench, which has no such case.
