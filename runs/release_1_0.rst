release_1_0
===========

Release 1.0 is the closing layout of both levels, built from the RTL frozen
at eca9945 by the flow of commit f20406c and handed off by ``make handoff``.
The layouts are those of ``runs/signoff_closure.rst``. On a clean checkout of
commit b5cde99, whose flow and layouts are the same, ``signoff run ...
--release`` was run at each level, one after the other, with its own output
folder. A release applies the release bars, under which nothing may be open
and an extra testbench no longer counts.

Slice
-----

``signoff run signoff/sde_slice.toml -j 6 --release`` took 37 minutes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2237 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
         note: survivor 0 (all): rtl/sde_window.sv:110: bit 2 of 'sample_re * signed'(...)' stuck at 1, in the logic of u_pipe[0].u_datapath.u_window.re_part
         note: survivor 12 (all): rtl/sde_fft64.sv:171: u_pipe[0].u_datapath.u_fft.busy stuck at 1
         note: survivor 15 (all): rtl/sde_accum_ram.sv:18: u_pipe[1].u_datapath.u_accum.ram_write_enable stuck at 1
         note: survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in u_pipe[0].u_datapath.u_fft.u_twiddle_1.index_pipe
         note: survivor 19 (all): rtl/sde_pipe.sv:82: 'sample_valid | window_busy | fft_busy | accum_busy' stuck at 1
         note: survivor 31 (all): rtl/sde_twiddle_mult.sv:174: 'index_pipe[1] <= '0' inverted
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL sde_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the closing run, and the record check found
every figure equal to ``runs/signoff.csv``. At a release only the slice's
main testbench counts, which is the top testbench with the slice where it
stands. It sees a slice only through the velocity records, so it cannot tell
a pipe clock that keeps running (12, 19) or an accumulator write in an idle
cycle (15) from the design, and it misses one low bit of the window's
product (0), which the slice testbench catches by comparing every spectrum
bin. The slice testbench catches 12, 15 and 19 with its own probes, but
sign-off refuses such probes in a main testbench (``runs/slice_mutants_gating.rst``),
so the release bar stays unmet. Mutant 0 wants a top-level run whose
velocity decision depends on the low bits of the windowed samples, which no
run of the top testbench has yet.

Top
---

``signoff run signoff/sde_top.toml -j 8 --release`` took 53 minutes.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1094 s
         fail drop/VDD: 4.4561 % (at most 1.5), 31.2 mV at u_slice_ne (246.708, 239.279) [open: tool: ...]
         fail drop/VSS: 3.0661 % (at most 1.5), 21.5 mV at u_slice_nw (78.894, 239.583) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2391 s
   PASS  drc          3 of 3 items passed, 3176 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail sde_slice: /var/cache/so_run3/release_slice/report.json says FAIL
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL sde_top (not signed off): 28 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults

At a release an open item fails, so the top's static drop, which the
whole run leaves open under its two ``tool:`` rows, fails here, and levels
follows the slice's release run. Every other check passed, the mutants by the
top testbench alone (26 of 30 and 17 of 20), and the record check found every
figure equal to ``runs/signoff.csv``.

Verdict
-------

Sign-off's release bars refuse release 1.0 at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Refused item
     - Reason
   * - ``sde_slice``
     - FAIL
     - mutants (80%, at least 85%)
     - the slice's own functions that no port shows are checked by the
       slice testbench alone, which a release does not count
   * - ``sde_top``
     - FAIL
     - ir (``tool:``), levels
     - sign-off's point load of each slice; the slice's release verdict

Both stay listed in ``signoff/pending`` (``sde_top:ir:drop/VDD`` and
``VSS``, ``sde_slice_release_mutants``). The flat timing, own scripts and
hand-off views of these layouts are those of ``runs/signoff_closure.rst``:
flat timing passes in and across the slices, every own check passes, and
``make handoff`` built 25 files and its manifest.

What was not run
----------------

The hand-off folder was built in the closing build, not again from the
release checkout, whose layouts are the same files. The release runs drew the same DRC windows as the closing
runs (52 of 256 for the slice, 311 of 1,554 for the top).
