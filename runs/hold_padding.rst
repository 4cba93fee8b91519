hold_padding
============

Release 1.4's top carried 5,283 hold cells, and the worst top setup end of its
sign-off (+11.2 ps at SS, ``g_link[7].u_maxfreq.in_positive`` from
``u_slice_se/sp1_bin[0]``) ran through five of them. This record counts every
hold cell of both levels by where its data come from and by the stage that
placed it, gives the slack that its worst end keeps at FF, and names the
cause of the padding and the fix that release 1.4.1 makes.

Census
------

``make hold-census`` (``scripts/hold_census.tcl`` and ``.py``) times each
level's final layout in func mode at FF, one corner in the session, on the
open extractor's parasitics (``make/extract.mk``, equal to sign-off's) with
the layout timer set as sign-off reads (``tools/timer.tcl``). For every
instance named ``hold*`` it finds the start of its data (a slice pin, a top
input port, a frame-bus station or other logic), its worst hold end and that
end's slack, and its own delay on that path. A cell "would keep 5 ps alone"
where the end's slack less the cell's own delay is still at least 5 ps, the
hold that each level must keep. This removes one cell at a time in thought
and leaves the wire and the load of the merged net as they are, so it is an
estimate. The stage is the first stage database that holds the cell.

The release 1.4 tables were made with the same scripts on a rebuild of commit
21e185a (final DEFs equal to the record, slice ``78054801``, top
``9b3082db``) with sign-off's own parasitics of that build, which equal the
open extractor's.

.. include:: hold_padding/release_1_4_top.rst

Release 1.4.1 (the layouts of ``runs/release_1_4_1.rst``):

.. include:: hold_padding/release_1_4_1_top.rst

The slice's own census is unchanged by this release, because its layout is
release 1.4's (DEF ``78054801``). Its 343 hold cells on paths from its input
ports were placed by the tree stage against a 20 ps margin on placement
parasitics, with both corners in one session, and their ends keep 10.9 ps at
least and 24.6 ps at the median at FF. The other 3,378 pad paths inside the
slice.

.. include:: hold_padding/release_1_4_1_slice.rst

What each stage padded against
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Parasitics
     - Views and corners
     - Hold margin
     - Padding of ends that already meet it
   * - Tree (``4_cts``)
     - placement estimate
     - slice SS and FF views, both corners in one session
     - 5 ps, and every port's hold budget 12.1 ps tighter
     - kept (the repair's default)
   * - Global route (``5_1_global``)
     - global-route estimate
     - as above
     - 0 ps
     - kept in release 1.4, none in 1.4.1
   * - Routed (``5_route``)
     - the router's extraction
     - as above
     - 8 ps
     - kept in release 1.4, none in 1.4.1

Why the links were padded beyond need
-------------------------------------

In release 1.4, 1,599 of the 2,165 hold cells behind slice pins were placed
by the global-route stage, and every one of them would keep 5 ps alone. Their
ends kept 60.1 ps at least and 80.7 ps at the median at FF. That stage's log
reads one failing end before its hold repair (``wd_in[33]`` of a tracker
memory, -0.46 ps) and 2,656 hold cells inserted, because the repair keeps
slack in hand at every end that already meets the margin unless it is told
to pad only missed ends. Why the link ends took most of that padding was not
traced further. A timer disagreement is not needed to explain it: on the
top's worst 20 hold ends at FF, the layout timer and sign-off agree within
0.1 ps (``runs/timer_correlation.rst``).

The tree stage's padding is the other part. Its repair keeps its default,
because with only missed ends padded at that stage, crowded rows in the
north station strip sent fixes back and 757 ends stayed up to 37 ps short
(first run below). Its port budgets are 12.1 ps tighter on hold than
sign-off's, because with the slow and fast corners loaded in one session
the budget reference's clock arrives at FF 236 ps after the edge, against
214 ps with the fast corner alone, and the worst input hold end then reads
10 ps better than sign-off (``constraints/sde_top.sdc``). That tightening
sizes the stream and frame-bus input padding; the ports' median worst-end
slack is 27.9 ps at FF in both releases.

Fix
---

The top's global-route and routed hold repairs pad only ends that miss the
margin (``tools/repair.tcl``, ``tools/sde_top_route.tcl``). Everything up to
and including the top's clock tree is release 1.4's (placement DEF
``c734fb5c`` and the slice's views are equal), so the change acts on hold
alone. The global-route stage now inserts 30 hold cells and the routed stage
28, where release 1.4 inserted 2,683 and 470.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.4
     - Release 1.4.1
   * - Hold cells in all
     - 5,283
     - 2,188
   * - Behind slice pins (worst-end slack at FF, median)
     - 2,165 (80.7 ps at global route)
     - 568 (28.7 ps)
   * - Behind top input ports
     - 1,107
     - 1,011
   * - Flat timing, worst setup at SS / hold at FF
     - +1.9 ps / +2.2 ps
     - +17.0 ps / +7.4 ps (``make flat-timing``)
   * - ``make port-budgets``
     - 9 setup findings, ``sp0_bin``, ``sp1_bin`` of SE and NE, 23.1 ps
       flat against 43.3 ps alone at worst
     - no setup finding; 16 link bits 0.4 to 4.3 ps short on hold

The figures of the 1.4.1 column are from the build of commit 0bbbca5, whose
layouts the release record rebuilt. Sign-off's figures for both columns are
in ``runs/release_1_4_1.rst``.

Runs
----

Every top run below started from release 1.4's netlists, with the flow of
the commit named. ``flat`` is ``make flat-timing`` (the first five on the
router's own extraction, which reads 8% more wire capacitance than sign-off's,
the rest on the open extractor's files), ``budgets`` is ``make port-budgets``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - Tree stage pads only missed ends
     - the repair option of ``tools/repair.tcl`` at every top stage, slice layout and views
       with joint input timing off (9730345 before its last edit)
     - 757 ends up to 36.8 ps short after the tree stage, rows packed at
       the north station strip; routed top -1,585 ps setup. Failed.
   * - No port hold tightening
     - as above, tree stage with its default, the 12.1 ps tightening
       removed
     - 440 hold cells at the tree stage, then the global route overflowed
       at the north station strip (338% at 68.4, 350.0 um) in two runs.
       Failed.
   * - Tightening restored
     - 5076f3b, slice and views as in the first run
     - routed clean; flat +14.5 ps setup, +7.5 ps hold; budgets one
       finding (``u_slice_se/scan_out[3]``, setup 30.4 ps against 53.0 ps);
       slice sign-off failed ``port_buffers`` on ``rst_n``, which setup
       repair had hung on the reset synchroniser
   * - Scan-out budget 118 to 145 ps
     - slice constraints and sign-off configuration, with a buffer put back
       on bare inputs
     - new slice; the top's tree put the slices -4.4 to -11.4 ps from its
       registers and station 1 at +18.5 ps; flat -14.4 ps setup on
       ``fbus_in`` through two 115 ps delay cells. Failed.
   * - Station lift tries every level
     - ``flow/sde_top/cts.tcl`` on the run above
     - station 1 at -26.5 ps three levels up, then the global route
       overflowed at the same strip. Failed, and not kept.
   * - Buffer on ``rst_n`` after routing
     - the finish stage's port-buffer check, slice with joint input timing
       off
     - slice changed only at ``rst_n``, and the top's tree changed with its
       view: station 1 at +0.8 ps at best, flat -18.3 ps setup and
       -11.3 ps hold. Failed.
   * - Link hold budget 22 to 25 ps
     - slice constraints only
     - new slice; south-west slice 11.8 ps after the top's registers flat
       (limit 10 ps), 7 budget findings. Failed.
   * - Release 1.4.1
     - the slice, its views and the top up to the tree as release 1.4;
       global-route and routed repairs pad only missed ends (acf40d7)
     - routed clean; layout timer at the end of the flow +2.9 ps setup, +8.1 ps hold; flat +17.0 ps
       setup, +7.4 ps hold, slices -3.3 to -5.4 ps from the top's at SS;
       budgets 16 link hold bits 0.4 to 4.3 ps short

What stays open
---------------

The top's clock tree is the first stage whose result moves with any change
of the slice's view: a view that differed from release 1.4's only in the
timing of ``rst_n`` gave a tree that missed its station lead. So the slice
keeps release 1.4's layout and its views keep the router's parasitics and
timer settings, and the link hold budget could not be moved in this release.
The stream and frame-bus inputs keep their tree-stage padding, which the 12.1
ps tightening sizes. The slice's 343 port hold cells keep their 20 ps
tree-stage margin.
