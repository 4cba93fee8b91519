timer_correlation
=================

Flat timing, the slice port budgets and the layout's repairs all run on the
layout tool's timer, while sign-off times each level in its own session of
the open timer. On release 1.4 the flat worst end (``u_twiddle_2.ac[0][26]``
of pipe 0, +1.9 ps) read +34.7 ps in sign-off's own table of the slice. This
record finds the causes, states how far the timer that flat timing now uses
agrees with sign-off, and lists what remains apart.

Method
------

``make timer-correlation`` (``scripts/timer_correlation.tcl`` and ``.py``)
times each level's final layout in func mode, setup at SS and hold at FF, in
one session a corner as sign-off does, with the level's constraints and, at
the top, the slice's timing views. It takes the worst 20 ends of sign-off's
per-end table (``timing/func/CORNER/sta.tsv`` of a sign-off run) and the
timer's own worst 20, and compares each end's worst slack. It fails where an
end differs by more than 2 ps, except that the hold of an output port at FF
may read up to 15 ps lower (below), and ``make timer-correlation-check``
must fail on a 5 ps shift of one end. Three settings were run on each
release's layouts:

* as the flow ran: the router's own extraction and the timer's defaults,
* sign-off's parasitics, the timer's defaults,
* sign-off's parasitics and ``tools/timer.tcl``, which flat timing, the
  integration sessions and the hold census use.

``scripts/correlation_causes.py`` splits each end's difference into the
change from the first setting to the second (parasitics), from the second to
the third (joint input timing) and what is left against sign-off.

Causes
------

Parasitics. The router's extraction reads a median 8% more wire capacitance
than sign-off's extraction of the same DEF. The open extractor with the kit's
rules and the platform's via resistances reproduces sign-off's file in every
net's capacitance and in total resistance, so ``make/extract.mk`` writes
``6_final.rc.spef`` of each level for flat timing, the integration sessions
and the correlation. The technology LEF carries no via resistance, and a first
extraction without the platform's values had 37% less resistance than
sign-off's and read the top's setup ends about 3 ps better.

Joint input timing. By default the layout timer times the inputs of a gate
that carry one signal as switching together. On the twiddle multipliers that
adds 5 to 14 ps to each of three complex gates of one path (``AO33x2``,
``AO222x2``, ``FAx1``), 29 to 34 ps on the path, and on the power group sums
it takes 17 ps of hold at FF. Sign-off's timer times each input alone.
``tools/timer.tcl`` sets the same for the sessions that must read as sign-off
does. The 18 to 33 ps that ``runs/speed_grade.rst`` ascribed to flat timing
against the slice alone is this setting, not a property of flat timing.

Common-path credit at the budget reference. At an output port whose budget
counts from a reference register, the layout timer gives no credit for the
clock path that the launching register shares with the reference, so the
slice's output hold at FF reads up to 14.8 ps lower than sign-off's. Inputs
agree within 0.5 ps. This is on the safe side for the port and is the one
class that the check lets read lower.

Corners in one session. The layout's repairs load the slow and fast corners
together. There the budget reference's clock arrives at FF 236 ps after the
edge, against 214 ps with the fast corner alone, and the worst input hold end
of release 1.4's top read +17.5 ps, against sign-off's +7.5 ps. The top's
constraints tighten every port's hold by 5% of the slow mean latency (12.1 ps)
in the layout's runs for this, and keep the plain budget in sign-off and flat
timing.

The layout tool's own setting that aims its timing at a sign-off was tried on
the twiddle end of release 1.4's slice with
sign-off's parasitics: with its defaults the end read -58.2 ps against
sign-off's +34.7 ps, because it adds crosstalk that sign-off does not time.
With its crosstalk part turned off it read +33.5 ps there, but the other worst ends read 7
to 25 ps better than sign-off. It is not used. Turning the joint input timing
off inside the layout's stages changed the slice's layout, and the top's
clock tree then missed its targets in three runs (``runs/hold_padding.rst``),
so the stages keep the default, and their repairs are therefore conservative
on the twiddle setup and the group-sum hold. Both levels' timing views read
``tools/timer.tcl`` and sign-off's parasitics from release 1.4.2 on
(``runs/release_1_4_2.rst``), which changed no layout of the slice.

Release 1.4
-----------

On release 1.4's layouts (commit 21e185a) and sign-off's tables of them:

.. list-table::
   :header-rows: 1

   * - Setting
     - Slice setup SS
     - Slice hold FF
     - Top setup SS
     - Top hold FF
   * - As the flow ran
     - -34.4 to +2.1 ps
     - -15.5 to +2.6 ps
     - -12.4 to +4.0 ps
     - -2.1 to +1.6 ps
   * - Sign-off's parasitics
     - -30.5 to -0.2 ps
     - -17.0 to +0.0 ps
     - -2.0 to -0.1 ps
     - -0.5 to +0.0 ps
   * - Sign-off's parasitics and ``tools/timer.tcl``
     - -0.5 to -0.0 ps
     - -14.8 to +0.0 ps (output ports), -0.1 to +0.0 ps (registers)
     - -2.0 to -0.0 ps
     - -0.5 to +0.0 ps

.. include:: timer_correlation/release_1_4_causes.rst

Release 1.4.1
-------------

The same three settings on the layouts of ``runs/release_1_4_1.rst`` and
the sign-off tables of that record's whole runs:

.. include:: timer_correlation/release_1_4_1_causes.rst

The stated agreement is 2 ps on every listed end, with output-port hold at FF
allowed up to 15 ps lower. The third setting meets it on both releases;
``make timer-correlation`` of the release build prints the ranges, which
``runs/release_1_4_1.rst`` quotes.
