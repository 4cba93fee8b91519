hold_margin
===========

Each level must keep at least 5 ps of hold in its sign-off at SS and at FF.
Release 1.0 kept +11.7 ps in the slice (FF) and +0.8 ps at SS and +2.0 ps at
FF in the top, both on ``s_axis_tdata[69]``, an input of the ingest.

Correlation gap
---------------

``make hold-gap`` times the 100 worst hold ends of a whole sign-off run, at
each corner, with the layout's own timer and extraction as the routed repair
sees them (both corners in one session), and gives the flow's slack less
sign-off's. On the release 1.0 build (the closing whole run):

.. code-block:: text

   sde_slice slow: the flow reads them -2.4 to 1.9 ps better, median 0.6 ps
   sde_slice fast: the flow reads them -1.0 to 4.0 ps better, median 0.7 ps
   sde_top   slow: the flow reads them -1.0 to 20.3 ps better, median 10.0 ps
   sde_top   fast: the flow reads them 13.5 to 18.9 ps better, median 14.0 ps

The top's gap lies at its ports. For ``s_axis_tdata[69]`` at FF the flow
took the reference register's clock at 232.2 ps, and sign-off at 220.9 ps:
the router's timer counts a port's hold from the reference register's mean
latency, where sign-off takes the early latency, 5% lower, while the rest of
the path agreed within 4 ps. The ports' setup agreed with sign-off within
2 ps, so only hold needed a correction. Inside the slice, which has no
correction of this kind, the gap stays within 4.4 ps.

Margins chosen
--------------

* The top's layout constraints tighten every port's hold budget by 5% of the
  slow corner's mean clock latency once the tree is built (about 19 ps for
  ``clk``). A first try that widened the setup budgets too left the
  frame-bus inputs of the first station at -0.4 ps of setup in the flow where
  sign-off read +16.2 ps, and was dropped.
* The top's routed repair keeps 8 ps of hold (was 2): sign-off's 5 ps target
  and the 3 ps by which sign-off read the worst ends below the flow's own
  extraction once the ports were corrected.
* The slice has no routed repair. Its hold repair after the tree keeps 20 ps,
  which covers the 12 ps that routing took from the tree stage's fast hold
  (19.8 to 8.3 ps in the flow) and the 4.4 ps gap, so it stays as it was.

Result
------

On the build of commit ecdcd2a, release 1.1's flow, sign-off's timing checks
(``--only slack,clocks,sdc,electrical,constrained,exceptions``) gave:

.. list-table:: Hold slack (ps)
   :header-rows: 1

   * - Level
     - Release 1.0, SS
     - Release 1.0, FF
     - Now, SS
     - Now, FF
   * - Slice
     - +37.3
     - +11.7
     - +32.6
     - +7.1
   * - Top
     - +0.8
     - +2.0
     - +22.7
     - +10.8

The gap on the same build is -0.5 to 1.8 ps at SS and -0.1 to 1.1 ps at FF
for the top, and -4.3 to 3.4 ps and -2.6 to 4.4 ps for the slice. The slice's
hold fell from +11.7 to +7.1 ps at FF because its spectrum-link outputs now
hold 22 ps past the clock (``runs/slice_port_budgets.rst``). The top's worst
hold at FF is a scan input inside the ingest (``queue_valid[0]``, +10.8 ps).
``make hold-gap`` fails where a sign-off table is missing, as it did when
pointed at a folder without one.
