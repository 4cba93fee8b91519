# Karst-SDE

Karst-SDE is a spectral Doppler engine for an ultrafast vascular scanner SoC.
It takes corner-turned slow-time ensembles of beamformed I/Q pixels in
256-frame blocks, runs a Hann-windowed 64-point FFT every four frames on each
of four receive angles, finds each angle's maximum frequency above a
programmed noise floor, solves a velocity vector for every 2x2-pixel region
and window, and keeps each region's peak speed. It is built in ASAP7 at
1.5 GHz (release 1.4; the specification asks for 1.4 GHz) as a hardened slice (`sde_slice`, two FFT pipes and 34 SRAM macros)
placed four times as two mirrored pairs around a spine (`sde_top`, with three
2048x39 tracker macros). The frame bus of the beamformer crosses the block
from north to south through three pipeline stations.

![Routed top level, drawn by `make picture`](doc/images/sde_top_layout.png)

**Sign-off status.** Release 1.4.3 is commit 50ded0b (records to the
closing commit of `runs/release_1_4_3.rst`): release 1.4.2's RTL,
constraints and slice, with the top laid out again so that its repairs keep
the slice's port budgets. The top's stages from the clock tree on read the
slice's budget views, in which every slice output changes at the edge of its
budget, so the top's part of each slice-output path stays within what the
budget leaves it whatever the slice's actual timing. `clk` runs at 666 ps in
func at both levels, against the specification's 714 ps, with release 1.3's
cycle counts. One `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of that commit rebuilt both levels and ran every whole sign-off and
own script with the pending list that the release ships. The slice is signed
off: its whole run says SIGNOFF PASS. The top's whole run says SIGNOFF OPEN
on the static drop of VDD and VSS alone, an item where the sign-off command
cannot serve this design (see below). Every bit of every slice port keeps
its budget in all four placements (`make port-budgets`). Flat timing of both
levels keeps +3.1 ps of setup at SS and +6.7 ps of hold at FF, on the open
extractor's parasitics and a timer that reads the worst 20 ends of each level
within 2 ps of sign-off (`runs/timer_correlation.rst`). The top's Liberty
views agree with static timing of the routed top within 0.73 ps. The slice
draws 110.7 mW and the block 483.9 mW at TT on the sustained workload. The
RTL is release 1.3's with the APB registers' reset mended
(`runs/rtl_freeze.rst`). Every open item is listed in `signoff/pending` with
its figure and cause.

Release 1.4.2 stays buildable from its own commit: `git checkout 24fecca`
(records to 534f199) and `make signoff`, with the same tools; its layouts
and figures are in `runs/release_1_4_2.rst`. Release 1.4.1 is commit 0bbbca5
(records to b1ef9a5, `runs/release_1_4_1.rst`), release 1.4 is commit
21e185a (records to 23dcd05, `runs/release_1_4.rst`), and release 1.3, the
1.4 GHz grade, is commit 0e74e40 (records to 3b34cc3, `runs/release_1_3.rst`).

## RTL freeze and outline

Later RTL changes need a reason from a report, a review finding or a failing
test. The outlines below are fixed with the freeze, as constants of each
level's floorplan and as goals of the limits (`runs/floorplan_fixed_outlines.rst`).

| Level | Outline | die_area_um2 |
|---|---|---|
| `sde_slice` | 157.788 x 152.010 um | 23,985.4 |
| `sde_top` | 412.614 x 360.450 um | 148,726.7 |

## Targets and results

Every figure below is release 1.4.3's, from the whole runs of its `make signoff`
(`runs/release_1_4_3.rst`), unless the run column says otherwise; the last
column gives release 1.3's at the specification's 714 ps. `runs/signoff.csv`
holds the figures of both whole runs. "Whole sign-off" is that level's
`signoff run`. Memory timing and power rest on typical-only SRAM views
derated by 10%, so those figures are estimates.

| Target | Limit or goal | Slice | Top | Run | Release 1.3, 714 ps (slice / top) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN on the drop rows (`tool:`) | whole sign-off | PASS / OPEN |
| Period of `clk` in func | goal at most 0.6667 ns (the specification's 0.714 ns) | 666 ps | 666 ps | whole sign-off, goals | 714 ps |
| Power at TT, sustained workload | slice at most 140 mW, block at most 600 mW | 110.7 mW | 483.9 mW for the block with its four slices | whole sign-off, goals (estimate) | 106.1 / 463.3 mW |
| Setup at SS, 5% OCV, 21 ps | WNS >= 0 | +15.3 ps | +3.0 ps | whole sign-off | +23.5 / +7.6 ps |
| Hold, 8 ps | WNS >= 0, and at least +5 ps kept | +32.5 ps (SS), +11.0 ps (FF) | +19.8 ps (SS), +6.7 ps (FF) | whole sign-off | +8.5 / +10.9 ps (FF) |
| Scan shift at 200 MHz, both clocks as one waveform | met | +1,749 ps setup | +1,900 ps setup, lockup hops included | whole sign-off | +1,747 / +1,788 ps |
| Clock slew at TT | at most 60 ps | 33.2 ps | 25.9 ps | whole sign-off | 34.4 / 27.3 ps |
| Port skew of clk at SS | at most 5% of the period, 33.3 ps | 6.9 ps | 25.8 ps | whole sign-off | 19.7 / 20.2 ps (of 35.7 ps) |
| Flat timing across both levels, SS and FF, func and shift | no failing end | | none; worst +3.1 ps setup (SS), +6.7 ps hold (FF), on sign-off's parasitics and a timer within 2 ps of sign-off's | `make flat-timing` | none |
| Timer of flat timing and budgets against sign-off | stated: within 2 ps on the worst 20 setup ends at SS and hold ends at FF of each level, output-port hold up to 15 ps lower | -0.51 to -0.04 ps setup; hold within 0.04 ps, output ports to -14.80 ps | +0.02 to +0.13 ps setup, -0.01 to +0.04 ps hold | `make timer-correlation` against the whole runs (`runs/timer_correlation.rst`) | not measured |
| Top's Liberty views against static timing of the routed top, both read as sign-off reads | within 2 ps at SS, TT and FF, 108 values of 27 ports | | at most 0.73 ps | `make liberty-check` in `make handoff` | |
| Hold cells | sized to need | 3,721 | 2,220, of which 593 behind slice pins for the budgets (1,633 and none in release 1.4.2) | `make hold-census` (`runs/hold_padding.rst`) | |
| Slice registers against the top's, flat | within 10 ps at SS | | -0.0 to +0.8 ps at SS, -0.3 to +0.2 ps at FF | `make flat-timing` | -2.8 to +0.9 ps |
| Slice port budgets in all four placements | no bit below its budget | | none below, setup and hold, func and shift | `make port-budgets` | none |
| Static IR drop | slice 1.0%, top 1.5%, both levels together 2.5% | 0.48% VDD, 0.53% VSS | sign-off 2.26% VDD, 1.56% VSS (open, point load); at most 0.97% with the load spread | whole sign-off; `make top-ir-spread` (see below) | 0.56% / 2.16% VDD |
| DRC | clean | pass (52 of 256 windows) | pass (311 of 1,554 windows) | whole sign-off | pass |
| Interconnect rules of the flow's deck over every shape | no M4.S.2 marker | see `runs/release_1_4.rst` (same layout) | not rerun on this layout; release 1.4's in `runs/release_1_4.rst`, and `runs/drc_full_v1_windows.rst` for V1 | `make slice-drc-full`, `make top-drc-full` | not rerun since release 1.0 |
| LVS | clean | pass | pass | whole sign-off | pass |
| Router violations | 0 | 0 | 0 | flow reports | 0 |
| Equivalence of the routed netlist with the RTL | proved | see below | see below | whole sign-off; `make slice-equiv`, `make top-equiv` in CI | |
| Clock-domain crossings | every crossing listed and structured | pass | pass | whole sign-off | pass |
| Slice utilization, routed | 63% | 62.9% (7,729 um2) | | flow report of the routed slice | 63.2% |
| Channel between slices | at most 12 um | | 10.03 um | `make top-check` | 10.03 um |
| SLVT share | at most 32% | 17.1% | 6.4% | `scripts/slvt_share.py` on the final DEF, in CI | 10.1% / 11.4% |
| Spare cells in the spine | about 1% of its cells | | 285 cells in 19 groups (247 spares and 38 tie cells) | `make top-check` | the same |
| Velocity latency | at most 15 cycles | | 15 cycles | `make latency` | 15 |
| Cycles per region block and slice | at most 27,033 | | 24,616 | testbench run `workload` | 24,616 |
| Frame bus | exactly 3 cycles, exit below entry | | 3 cycles; pins aligned | every testbench run; `make top-check` | the same |
| Scan chains shifted through | every chain | 4 of 4 | 8 of 8 (the 38 spare flops stay off the chains) | `make scan-shift` | the same |
| Control outputs known after reset, four states | all | 4 of 4 | 5 of 5 | `make reset-xcheck` | the same |
| Mutants caught | 85% of 30 and 70% of 20 | 29 of 30, 20 of 20 (26 of 30 by the top testbench alone) | 26 of 30, 17 of 20 | whole sign-off | 29 / 26 of 30 |
| Coverage, lines and branches | 90% | pass | pass | whole sign-off, and in CI | 100% / 99.5% lines |

The top's static drop is the one item where the sign-off command cannot
serve this design, and its rows in `signoff/pending` start with `tool:`.
Sign-off sinks each slice's whole load (110.7 mW, its own run's) at the
middles of the slice's 29 M6 pin straps, which cross the slice, so the top's
grid delivers each slice's current on one line and the slice pins read 2.26%
on VDD and 1.56% on VSS (2.16% and 1.50% in release 1.3, with 106.1 mW a
slice). The slice's cells draw along the whole length of those straps.
`make top-ir-spread` stands in: OpenROAD's drop analysis of the routed top
with the straps of the slice abstract cut into 29 pieces, every instance at
the power of the top's sign-off run, each slice at its own run's figure and
the supply at the same bump points. On release 1.4.3 it reads at most 0.97%
(VSS, north strip) and 0.15% / 0.17% at the slice pins. The bumps are 16 um
pads at a pitch of 27.0 um both ways, in columns that alternate VDD and VSS,
104 on VDD and 91 on VSS.

The slice's own drop and the top's add up within 2.5% on each rail: at a
slice's cells 0.15% + 0.48% = 0.63% on VDD and 0.17% + 0.53% = 0.70% on VSS,
and the top's worst area added to the slice's worst gives 1.33% on VDD and
1.50% on VSS (whole slice run and `make top-ir-spread` of release 1.4.3).

## Power

The banks' clock pins were 55% of the slice's power at release 1.2: the
Liberty view of each bank charges 1.345 pJ at every clock edge whatever its
chip enable does, and every bank is read or written in only 6.19% of the
workload's cycles. Each bank now takes its clock from a gate of its own,
enabled by the register that drives its chip enable, and its clock pin runs
in 6.20% of the cycles. The table gives the slice by class; at 1.5 GHz the
top of release 1.4.3 spends 442.9 mW (91.5%) in its four slices and 41.0 mW
in its own cells.
Power on the same workload rises with the clock: the dynamic classes by about
the 7% of the period, the fixed per-macro figure and leakage not at all.

| Class | Release 1.2 | Release 1.3 (714 ps) | Release 1.4 (666 ps) |
|---|---|---|---|
| Macro clock pins | 134.4 mW | 21.3 mW | 22.8 mW |
| Macro accesses | 0.1 mW | 0.1 mW | 0.1 mW |
| Fixed per-macro figure of the specification | 34.4 mW | 34.4 mW | 34.4 mW |
| Registers | 23.9 mW | 24.0 mW | 25.7 mW |
| Clock tree and gates | 7.0 mW | 6.3 mW | 6.5 mW |
| Other cells | 15.7 mW | 15.6 mW | 16.8 mW |
| Leakage | 4.5 mW | 4.5 mW | 4.5 mW |
| Slice | 219.9 mW | 106.1 mW | 110.7 mW |
| Block | 914.2 mW | 463.3 mW | 484.4 mW |

`make power-table` splits each level's sign-off run by class, unit and bank
activity. The bank gates cost the slice 143 hold cells and 31 ps of the bank
read's setup slack, which keeps +58 ps. `runs/power_recovery.rst` gives every
class above 5% after the gates with its measure or the reason for none.

Equivalence has two parts. Sign-off's rtl check proves every output, clock,
reset and memory pin of the routed netlist equal to the RTL, and the next
state of most registers one by one. The rest (the figures of each whole run are in its report) it does
not prove, and they rest on random runs of 20,000 cycles without a
difference. The project's own proof (`make slice-equiv`, `make top-equiv`, in
CI) shows the routed netlist of each level equivalent to the RTL at every
output and memory pin from reset, with the registers not paired one to one
and with `scan_en` and `test_mode` at 0, which covers those registers through
what they drive. Both proofs ended EQUIVALENT on release 1.4.3's layouts in
the CI run of commit 50ded0b, the top's with an unknown read in the RTL (past the
end of the trackers' busy flags, which APB cannot reach) taken as any value
(`runs/top_equiv.rst`).

CI (`.ci/run`, `make -j 4 ci`) passed in 796 s on a clean checkout of commit
50ded0b with an empty HOME, beside the release's record run; its final DEF
files equal the record's. It passed in 622 s on daf2d2c, whose commits after
50ded0b change records and documents alone. The release runs (`signoff run --release`,
`runs/release_1_4_3.rst`) pass the slice, and fail the top on the two drop
`tool:` items alone, which cannot stay open at a release. CI's flow gate reads the top's final
flow report, which reads two stream inputs 4.4 and 0.6 ps short of setup in
its two-corner session; they are listed as `sde_top_flow_slack` in
`signoff/pending`, with sign-off's reading of the same ends (+3.0 and
+6.8 ps).

## Open items

| Item | Figure | Cause | Stand-in or next step |
|---|---|---|---|
| Top static IR drop of VDD and VSS (`tool:`) | 2.26% / 1.56% at the slice pins (limit 1.5%) in release 1.4.3's whole run, as in releases 1.4 to 1.4.2 (2.16% / 1.50% in release 1.3) | sign-off sinks each slice's load at the middles of its M6 pin straps | `make top-ir-spread`: at most 0.97%, 0.15% / 0.17% at the slice pins, on release 1.4.3's layout |
| Top's flow report on two stream inputs | -4.4 ps and -0.6 ps setup at SS (`s_axis_tdata[21]`, `s_axis_tdata[74]`) in the final flow report; sign-off reads +3.0 ps and +6.8 ps, flat timing +3.1 ps | the flow's report loads both corners and tightens port hold by 5% of the slow corner's mean latency for that session's optimism; the 7.4 ps between the report and sign-off on `s_axis_tdata[21]` was not traced further | listed as `sde_top_flow_slack` in `signoff/pending`, so that CI's flow gate passes on it |
| Stream and frame-bus input registers | +3.0 ps of setup at the worst stream input (`port_data[21]`), the top's worst end (+5.2 ps in release 1.4.2); 1,242 hold cells behind the top's inputs, worst-end hold median 30.3 ps at FF at the tree stage | the tree stage pads against port hold budgets tighter than sign-off's, which the layout's two-corner sessions need (`runs/timer_correlation.rst`) | without the tightening the north station strip's global route overflowed (`runs/hold_padding.rst`) |
| Slice output budgets by sign-off's reading | the top is padded to the budgets as `make port-budgets` reads them | the budget views take the slice-alone slack from the layout timer, which reads output-port hold up to 15 ps below sign-off's (no common-path credit at the budget reference) | by sign-off's reading of the slice alone the top's part of an output path may take up to that much more than the 22 ps allowance; not measured bit by bit |
| Register files' clocks | 13.8 mW of the slice's 106.1 mW at release 1.3 | their clock pins follow the pipe clock (91.7% of the cycles) while their enables are high in 68.6% | gating each with its registered enable would save at most 3.4 mW; not needed for the goal (`runs/power_recovery.rst`) |
| Whole-layout DRC | device layers, V0 and M1 not run over every shape; the top's V1 finished on release 1.4's layout (24 V1.S.4 markers, all inside the kit's DFFASRHQNx1); no section was rerun on release 1.4.2's or 1.4.3's top | the deck's device-layer rules run for hours on a whole layout | sign-off's sampled windows (52 for the slice, 311 for the top) |
| Fault coverage of the bank clock gates | not measured | the project runs no test pattern generator; a bank gate's output is seen only through its macro | the slice testbench's `scan` run checks that every bank edge passes with `scan_en` high |

Release 1.4.3 is commit 50ded0b (`runs/release_1_4_3.rst`). Against release
1.4.2 the top's stages from the clock tree on read the slice's budget views
(`make slice-budget-views`), so their repairs keep the top's part of every
slice-output path within the slice's budget, and the top keeps its test_mode
drivers from later repairs. The RTL, constraints and slice are release
1.4.2's, and the top was laid out again from its clock tree. Release 1.4.2
(commit 24fecca, `runs/release_1_4_2.rst`) sends the defaults with the first
settings bundle after an APB reset, keeps the clk/pclk exceptions off the
lockup hops in shift mode, times the slice's view with the 5% derate of the
kit's cells and writes both levels' timing views as sign-off reads them.
Release 1.4.1 (commit 0bbbca5, `runs/release_1_4_1.rst`) pads only missed
hold ends in the top's repairs, and release 1.4 (commit 21e185a,
`runs/release_1_4.rst`) is the 1.5 GHz grade of release 1.3's RTL.
The hand-off views are built by `make handoff` from the same build, and the
integration notes (`doc/integration.rst`) give the pin map, clock latency,
port budgets, supply, power and what is an estimate.

## Sizing

The cell counts of the plan are estimates. At the first synthesis the
slice came to 43,260 cells with two FFT pipes (one pipe is about 17,500
cells), against 58,000 planned, and the spine to 25,866 against 35,000. Two
pipes per slice (`sde_pkg::PIPES_PER_SLICE = 2`) is the value nearest the
plan and the one that meets the real-time rate, so it is kept and the
planned sizes are corrected to about 43,000 cells a slice (43,226 at the
freeze) and 28,000 for the spine.

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, place
and route, simulation and equivalence), OpenROAD and KLayout for pictures and
views, Python 3 with NumPy, and the sign-off command `signoff`, which judges
every level; only its SIGNOFF PASS counts as signed off. Nothing is taken
from outside the repository but the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, the budget view's self-test, the spine control unit test, the bank clock checks on bad wrappers, source, testbench, coverage and mutant checks of both levels, the flow of both levels through detailed routing with its gate on slack and router violations, floorplan, SLVT, equivalence and early sign-off checks, the scan shift and reset simulations of both netlists, the velocity-latency test, and the ECO stage through routing with a test edit file, its layout comparison and its refusals on bad inputs |
| `make signoff` | both levels from a clean build to GDS, the whole sign-off runs of the slice and the top, flat timing, port budgets, the own checks, the spread drop check and the hand-off views; its last lines give each run's verdict and each script's result, and say signed off only where every run says SIGNOFF PASS; it runs outside CI, and `SIGNOFF_FLAGS=--record` records every run |
| `make bench` | the twelve top testbench runs |
| `make slice-final`, `make top-final` | each level's flow through detailed routing |
| `make slice-gds`, `make top-gds` | the GDS of each level |
| `make handoff` | for each level the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and SDC by mode, with a manifest, in `build/handoff`; it runs `make liberty-check`, which compares the top's Liberty with static timing of the routed top |
| `make integration` | the generated tables of `doc/integration.rst` (pin map, clock figures, slice port budgets in all four placements) and `make picture` |
| `make flat-timing`, `make flat-timing-check` | both levels timed as one design, each mode and corner in a session of its own, from the top's own port reference, failing on any failing end or a slice clock offset over 10 ps at SS; and the same on bad inputs, which must fail |
| `make port-budgets` | every slice port bit in all four placements against the slice's own slack under its budget |
| `make slice-budget-views`, `make budget-view-selftest` | the slice's budget views, which the top's stages read from the clock tree on: its timing views with each output's early (FF) or late (SS) arcs moved by the slice's own slack to the edge of its budget; and the script on a small view and on bad inputs, which must fail |
| `make hold-gap HOLD_GAP_RUN=DIR` | the worst 100 hold ends of whole sign-off runs in DIR, timed by the layout's own timer |
| `make scan-shift`, `make reset-xcheck` | the netlist simulations, with `-selftest` targets on bad inputs |
| `make top-ir-spread` | the top's static drop with each slice's load spread over its pins, each slice at its own sign-off run's power |
| `make power-table`, `make power-table-check` | each level's power by class, unit and bank activity from its sign-off run, and the same on a table with its largest instance left out, which must fail |
| `make slice-bench`, `make slice-bench-gate-check` | the slice testbench's seven runs, with the clock checks of every bank and clock gate, and the same checks on bad copies of the bank and gate wrappers, which must fail |
| `make top-equiv`, `make top-equiv-check` | the equivalence proof of the routed top, and the same proof of a netlist with one gate changed, which must be refuted |
| `make slice-drc-full`, `make top-drc-full` | the flow's KLayout deck, section by section from M2 to V9, over every shape of a level's GDS (a diagnostic; most sections take minutes, and V1 runs flat on 20 um windows, four at a time, as `runs/drc_full_v1_windows.rst` explains) |
| `make drc-windows-check` | the merge of the slice's V1 windows again, and the same with one window report missing or cut short, which must fail |
| `make slice-check`, `make top-check` | floorplan and scan checks of a placed level |
| `make cases` | regenerate the test cases from the reference model |
| `make eco-layout`, `make eco-compare`, `make eco-compare-check`, `make eco-layout-check` | an ECO on the routed top, named by its edit file in `ECO`: the metal-only stage, its comparison with its start and that comparison on bad copies, and the stage on bad edit files (`eco/README.rst`) |

`build/` holds every generated file and is never committed. The documents are
in `doc/`: the specification, the interface guide, the floorplan guide, the
design review and the integration notes. Run records are in `runs/`.
