drc_full_v1_windows
===================

The V1 section of ``make slice-drc-full`` took most of that run's 127
minutes, and the top's V1 section was stopped after an hour without a
result (``runs/release_1_4.rst``). Both runs here read the release 1.4 GDS
of each level.

Cause
-----

KLayout's verbose log of the unsplit section on the slice puts 5,411 s of
the run's 96 minutes into five enclosure checks, 1,070 to 1,092 s each. Four
take V1 against M1 (V1.M1.EN.1) and one against M2 (V1.M2.AUX.2), and every
other step takes under a minute. Deep mode gains nothing, because the
router's vias are placed flat in the level's top cell, and a flat copy of
the section spent 1,083 s on the first of the enclosure checks against 1,092
s in deep mode.

.. code-block:: text

   "enclosing" in: section_V1.lydrc:147
       Edge pairs: 2648531 (flat)  2342319 (hierarchical)
       Elapsed: 1091.540s  Memory: 2542.00M

The time of each check grows with about the square of the area that it
sees at once. Clipped to a 21 um square of the slice, one check took 2.3 s,
and on a 41 um square 37 s.

Fix
---

The V1 section now runs flat on windows. ``scripts/drc_windows.py`` cuts the
level into 20 um cores, clips the layout to each core with a 1 um border
(every V1 rule measures under 50 nm), and runs four windows at a time, each
on one thread. Each marker is kept only by the window whose core holds the
centre of its bounding box, so the cuts that the clip makes at a window's
border never reach the merged report. The merge fails on a missing or
unreadable window report, and on a kept marker that reaches within 0.5 um of
its window's border, which would mean that the border is too narrow.
``make drc-windows-check`` merges the slice's windows again, whole and with
one report missing or cut short, and needs the bad copies to fail.

Note that a windowed report counts a marker once at every placement of a
cell, while a deep section counts it once in the cell. The slice's V1.S.4
markers show the difference: the unsplit run puts each in its flop's own
cell, and the windows put each at its place in the slice. The same four
markers result, because each of those cells is placed once.

Results
-------

The unsplit section ran in deep mode on two threads, and the windows on two
jobs. ``scripts/drc_windows.py compare`` places each marker of the deep
report at its cell's placement and compares the two reports rule by rule
and marker by marker:

.. code-block:: text

   V1.AUX.1V1.AUX.1 : V1 must be inside M1 and M2        0        0  same
   V1.M1.EN.1                      0        0  same
   V1.M2.AUX.2                     0        0  same
   V1.M2.EN.2                      0        0  same
   V1.S.1                          0        0  same
   V1.S.2                          0        0  same
   V1.S.3                          0        0  same
   V1.S.4                          4        4  same
   V1.W.1                          0        0  same
   drc: the reports hold the same markers

The window reports of the slice hold 4,052 markers that the clip drew at
window borders (for example V1.W.1 on vias cut at x = 60 um), and the merge
dropped each of them.

The top's V1 section then ran on its 399 windows, four at a time, in
3,520 s (59 minutes), at most 116 s for one window and 3.5 GB for all four:

.. code-block:: text

   drc: 399 windows of 20 um with a 1 um border, 4 at a time
   drc: 24 markers from 399 windows, 0 duplicates dropped
     V1.S.4                   24
   drc: section V1 of build/sde_top/6_final.gds took 3520 s by windows

The 24 markers are two in each of the twelve reset synchroniser flops of the
top: ``u_reset_sync.stage1`` and ``stage2`` of each of the four slices, and
``u_spine.u_core_reset`` and ``u_spine.u_apb_reset`` with their two stages.
No other V1 rule has a marker at either level.

.. list-table::
   :header-rows: 1

   * - V1 section
     - Before (deep, whole layout)
     - After (flat, 20 um windows)
   * - Slice, time
     - 5,763 s on two threads
     - 823 s on two jobs
   * - Slice, markers
     - V1.S.4 4
     - V1.S.4 4, at the same places
   * - Top, time
     - stopped after an hour
     - 3,520 s on four jobs
   * - Top, markers
     - none
     - V1.S.4 24

V1.S.4 markers
--------------

Every V1.S.4 marker lies inside the kit's own layout of DFFASRHQNx1, the
flop with asynchronous set and reset, between two of the cell's own V1 cuts.
The design's only such flops are the two stages of each ``sde_reset_sync``.
In the slice these are ``u_reset_sync.stage1`` (DFFASRHQNx1_ASAP7_75t_R, at
R180 at (91.854, 22.680) um) and ``u_reset_sync.stage2``
(DFFASRHQNx1_ASAP7_75t_SL, at MX at (90.504, 24.300) um).

.. list-table::
   :header-rows: 1

   * - Marker (um)
     - Instance
     - Corner to corner
   * - (90.664, 24.192) to (90.684, 24.210)
     - ``u_reset_sync.stage2``
     - 26.9 nm
   * - (91.404, 24.192) to (91.422, 24.210)
     - ``u_reset_sync.stage2``
     - 25.5 nm
   * - (90.936, 22.572) to (90.954, 22.590)
     - ``u_reset_sync.stage1``
     - 25.5 nm
   * - (91.674, 22.572) to (91.694, 22.590)
     - ``u_reset_sync.stage1``
     - 26.9 nm

In the cell's own frame the pairs are (0.160, 0.090) to (0.180, 0.108) and
(0.900, 0.090) to (0.918, 0.108) um, against the rule's 27 nm. The cuts and
the M2 on them belong to the cell, and no wire or via of the router takes
part. The section run alone on the kit's GDS of
DFFASRHQNx1_ASAP7_75t_R, _SL and _L gives the same two markers in each, at
the same places in the cell.

Sign-off runs the same deck on its windows and counts V1.S.4 among the rules
that stock blocks break (the kit's cells, their abutment and the vias onto
their pins), so these markers are counted and not judged. They need no fix
in the design. A different flop for the reset synchronisers would only move
them, since no other ASAP7 flop has an asynchronous reset.

Seeded errors
-------------

Because the slice breaks V1.S.4 alone, a 45 um square of it (40 to 85 um on
both axes) was run both ways with 860 extra V1 cuts, most of them within
0.15 um of the window lines at 60 and 80 um, some overlapping and some too
narrow. The unsplit deep run took 295 s. Every rule that reports edge pairs
agrees marker by marker, and V1.S.3 after ordering the two edges of each
pair:

.. code-block:: text

   V1.S.1                        227      227  same
   V1.S.2                         56       56  same
   V1.S.3                        256      256  same after ordering edges
   V1.S.4                        165      165  same
   V1.W.1                        258      258  same
   V1.M1.EN.1                      1        1  same

The three rules that report cut polygons (V1.AUX.1, V1.M2.AUX.2 and
V1.M2.EN.2) cover exactly the same area both ways, but overlapping cuts are
split into polygons differently: 1,698 against 1,689, 761 against 763 and
632 against 634. An unsplit flat run of the same square (287 s) gives 1,687,
761 and 632, so deep and flat mode split them differently already, and the
windows differ from the flat run at one place alone, where two pairs of
overlapping cuts lie 15 to 80 nm west of the window line at x = 80 um. In
all three runs the area of every rule is the same. The first run of this
test also found that the merge dropped a marker that a rule reports twice
in one window (V1.AUX.1 lists a cut once for M1 and once for M2), so the
merge now drops repeats between windows only.

Not checked
-----------

The top's V1 section was not run unsplit, so its windowed result has no
reference. Where cuts overlap, V1.AUX.1, V1.M2.AUX.2 and V1.M2.EN.2 can
count the same area as a different number of markers than an unsplit run.
Neither level has a marker of those rules. The other 16 sections were not rerun, and
``make top-drc-full`` as a whole was not run here.
