# Karst-SDE

Karst-SDE is a spectral Doppler engine for an ultrafast vascular scanner SoC.
It takes corner-turned slow-time ensembles of beamformed I/Q pixels in
256-frame blocks, runs a Hann-windowed 64-point FFT every four frames on each
of four receive angles, finds each angle's maximum frequency above a
programmed noise floor, solves a velocity vector for every 2x2-pixel region
and window, and keeps each region's peak speed. It is built in ASAP7 at
1.4 GHz as a hardened slice (`sde_slice`, two FFT pipes and 34 SRAM macros)
placed four times as two mirrored pairs around a spine (`sde_top`, with three
2048x39 tracker macros). The frame bus of the beamformer crosses the block
from north to south through three pipeline stations.

![Routed top level, drawn by `make picture`](doc/images/sde_top_layout.png)

**Sign-off status.** Release 1.3 is commit 0e74e40 (records to the
closing commit of `runs/release_1_3.rst`): a new revision of the base layers
that gates each SRAM bank's clock in the cycles in which it is neither read
nor written, and carries ECO 1 of release 1.2 (SHIFT writes above 8 clamp to
8, ID 0x53444502) in the RTL. Its function at the ports is release 1.2's. One
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit
rebuilt both levels and ran every whole sign-off and own script
(`runs/release_1_3.rst`); of the scripts only the power table failed, on the
top, and it passed on the same build once the script read the slices' power
from their own run. The slice is signed off: its whole run says
SIGNOFF PASS. The top's whole run is OPEN on the static drop of VDD alone,
an item where the sign-off command cannot serve this design (see below);
every other check passes, levels included. At the release bars the slice
passes and the top fails on that item alone. Flat timing of both levels has no
failing end, and every slice port keeps its budget in all four placements.
The slice draws 106.1 mW and the block 463.3 mW at TT on the sustained
workload, against 219.9 mW and 914.2 mW at release 1.2 (`runs/power_recovery.rst`).
The RTL of release 1.3 is frozen at commit f02c3fe (`runs/rtl_freeze.rst`).
Every open item is listed in `signoff/pending` with its figure and cause.

## RTL freeze and outline

Later RTL changes need a reason from a report, a review finding or a failing
test. The outlines below are fixed with the freeze, as constants of each
level's floorplan and as goals of the limits (`runs/floorplan_fixed_outlines.rst`).

| Level | Outline | die_area_um2 |
|---|---|---|
| `sde_slice` | 157.788 x 152.010 um | 23,985.4 |
| `sde_top` | 412.614 x 360.450 um | 148,726.7 |

## Targets and results

Every figure below is release 1.3's, from the whole runs of its `make signoff`
(`runs/release_1_3.rst`), unless the run column says otherwise. `runs/signoff.csv`
holds the figures of both whole runs. "Whole sign-off" is that level's
`signoff run`. Memory timing and power rest on typical-only SRAM views
derated by 10%, so those figures are estimates.

| Target | Limit or goal | Slice | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN (VDD drop only, `tool:`) | whole sign-off |
| Power at TT, sustained workload | slice at most 140 mW, block at most 600 mW | 106.1 mW (219.9 mW at release 1.2) | 463.3 mW for the block with its four slices (914.2 mW) | whole sign-off, goals (estimate) |
| Setup at SS, 714 ps, 5% OCV, 21 ps | WNS >= 0 | +23.5 ps | +7.6 ps | whole sign-off |
| Hold, 8 ps | WNS >= 0, and at least +5 ps kept | +31.6 ps (SS), +8.5 ps (FF) | +22.8 ps (SS), +10.9 ps (FF) | whole sign-off |
| Scan shift at 200 MHz | met | +1,747 ps setup | +1,788 ps setup | whole sign-off |
| Clock slew at TT | at most 60 ps | 34.4 ps | 27.3 ps | whole sign-off |
| Port skew of clk at SS | at most 35.7 ps | 19.7 ps | 20.2 ps | whole sign-off |
| Flat timing across both levels, SS and FF, func and shift | no failing end | | none; worst +7.6 ps setup (SS) and +5.8 ps hold (FF); across the slice pins at least +82.4 ps setup (SS) and +47.3 ps hold (FF) | `make flat-timing` |
| Slice registers against the top's, flat | within 10 ps at SS | | -2.8 to +0.9 ps at SS, +0.4 to +3.1 ps at FF | `make flat-timing` |
| Slice port budgets in all four placements | no bit below its budget | | none | `make port-budgets` |
| Static IR drop | slice 1.0%, top 1.5%, both levels together 2.5% | 0.56% VDD, 0.48% VSS | sign-off 2.16% VDD (open, point load), 1.50% VSS; at most 0.95% with the load spread | whole sign-off; `make top-ir-spread` (see below) |
| DRC | clean | pass (52 of 256 windows) | pass (311 of 1,554 windows) | whole sign-off |
| Interconnect rules of the flow's deck over every shape | no M4.S.2 marker | none in M2 to M9 and V2 to V9 on the release 1.0 layout | the same | `make slice-drc-full`, `make top-drc-full`, not rerun since release 1.0 |
| LVS | clean | pass | pass | whole sign-off |
| Router violations | 0 | 0 | 0 | flow reports |
| Equivalence of the routed netlist with the RTL | proved | see below | see below | whole sign-off; `make slice-equiv`, `make top-equiv` in CI |
| Clock-domain crossings | every crossing listed and structured | pass | pass | whole sign-off |
| Slice utilization, routed | 63% | 63.2% | | flow report of the routed slice |
| Channel between slices | at most 12 um | | 10.03 um | `make top-check` |
| SLVT share | at most 32% | 10.1% | 11.4% | `scripts/slvt_share.py` on the final DEF, in CI |
| Spare cells in the spine | about 1% of its cells | | 285 cells in 19 groups (247 spares and 38 tie cells) | `make top-check` |
| Velocity latency | at most 15 cycles | | 15 cycles | `make latency` |
| Cycles per region block and slice | at most 27,033 | | 24,616 | testbench run `workload` |
| Frame bus | exactly 3 cycles, exit below entry | | 3 cycles; pins aligned | every testbench run; `make top-check` |
| Scan chains shifted through | every chain | 4 of 4 | 8 of 8 (the 38 spare flops stay off the chains) | `make scan-shift` |
| Control outputs known after reset, four states | all | 4 of 4 | 5 of 5 | `make reset-xcheck` |
| Mutants caught | 85% of 30 and 70% of 20 | 29 of 30, 20 of 20 (26 of 30 by the top testbench alone) | 26 of 30, 17 of 20 | whole sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 99.5%, 99.4% | whole sign-off, and in CI |

The top's static drop of VDD is the one item where the sign-off command
cannot serve this design, and its row in `signoff/pending` starts with
`tool:`. Sign-off sinks each slice's whole load (106.1 mW, its own run's) at
the middles of the slice's 29 M6 pin straps, which cross the slice, so the
top's grid delivers 152 mA per slice on one line and the slice pins read
2.16% on VDD (4.46% at release 1.2, with each slice at 218.7 mW). VSS now
passes at 1.50%. The slice's cells draw along the whole length of those
straps. `make top-ir-spread` stands in: OpenROAD's drop analysis of the
routed top with the straps of the slice abstract cut into 29 pieces, every
instance at the power of the top's sign-off run, each slice at its own run's
figure and the supply at the same bump points. On release 1.3 it reads at
most 0.95% (VSS, north strip) and 0.15% / 0.16% at the slice pins. The bumps
are 16 um pads at a pitch of 27.0 um both ways, in columns that alternate
VDD and VSS, 104 on VDD and 91 on VSS.

The slice's own drop and the top's add up within 2.5% on each rail: at a
slice's cells 0.15% + 0.56% = 0.70% on VDD and 0.16% + 0.48% = 0.64% on VSS,
and the top's worst area added to the slice's worst gives 1.28% on VDD and
1.43% on VSS (whole slice run and `make top-ir-spread` of release 1.3).

## Power

The banks' clock pins were 55% of the slice's power at release 1.2: the
Liberty view of each bank charges 1.345 pJ at every clock edge whatever its
chip enable does, and every bank is read or written in only 6.19% of the
workload's cycles. Each bank now takes its clock from a gate of its own,
enabled by the register that drives its chip enable, and its clock pin runs
in 6.20% of the cycles. The table gives the slice by class; the top spends
424.3 mW (91.6%) in its four slices and 39.1 mW in its own cells.

| Class | Release 1.2 | Release 1.3 |
|---|---|---|
| Macro clock pins | 134.4 mW | 21.3 mW |
| Macro accesses | 0.1 mW | 0.1 mW |
| Fixed per-macro figure of the specification | 34.4 mW | 34.4 mW |
| Registers | 23.9 mW | 24.0 mW |
| Clock tree and gates | 7.0 mW | 6.3 mW |
| Other cells | 15.7 mW | 15.6 mW |
| Leakage | 4.5 mW | 4.5 mW |
| Slice | 219.9 mW | 106.1 mW |
| Block | 914.2 mW | 463.3 mW |

`make power-table` splits each level's sign-off run by class, unit and bank
activity. The bank gates cost the slice 143 hold cells and 31 ps of the bank
read's setup slack, which keeps +58 ps. `runs/power_recovery.rst` gives every
class above 5% after the gates with its measure or the reason for none.

Equivalence has two parts. Sign-off's rtl check proves every output, clock,
reset and memory pin of the routed netlist equal to the RTL, and the next
state of most registers one by one. The rest (1,655 of 31,023 compare points
of the slice and 58 of 27,681 of the top in release 1.3's whole runs) it does
not prove, and they rest on random runs of 20,000 cycles without a
difference. The project's own proof (`make slice-equiv`, `make top-equiv`, in
CI) shows the routed netlist of each level equivalent to the RTL at every
output and memory pin from reset, with the registers not paired one to one
and with `scan_en` and `test_mode` at 0, which covers those registers through
what they drive. Both proofs ended EQUIVALENT on release 1.3's layouts in the
CI run of commit 7896ca4, the top's with an unknown read in the RTL (past the
end of the trackers' busy flags, which APB cannot reach) taken as any value
(`runs/top_equiv.rst`).

CI (`.ci/run`, `make -j 4 ci`) passed in 700 s on a clean checkout of
commit 7896ca4 with an empty HOME, beside the top's release run. It built
both levels' final DEF files byte for byte as release 1.3's make signoff did.

## ECO 1 and release 1.2

ECO 1 was a scripted stage on release 1.1's routed and filled top
(`flow/sde_top/eco.tcl` with the edits of `eco/eco_1.tcl` at commit 0a4c30e).
It rewired six spare cells of the group beside the APB registers and seven
existing cells, and routed the 17 nets whose pins changed again
(`runs/eco_1.rst`). Its sign-off configuration `signoff/sde_top_eco.toml`
included the top's locked limits and froze release 1.1's ports, pins, pin
order, outline, placement, base layers, clock tree and every layer from V7
up. Figures below come from the ECO's whole run in release 1.2's
`make signoff` unless the run column says otherwise, and the targets in that
column are those of commit 0a4c30e.

From release 1.3 the SHIFT clamp and ID revision 2 are in the RTL and the
main testbench, which runs `shift_clamp` among its twelve runs, and ECO 1's
patches, edits, generators and sign-off configuration are no longer in the
mainline. To build ECO 1 again, you check out commit 0a4c30e with the
sign-off lock folder beside the clone as it stood at that release, and run
the ECO targets that `eco/README.rst` of that commit lists (`make eco-build`,
then `signoff run signoff/sde_top_eco.toml`).

| Target | Limit or goal | ECO 1 | Release 1.1's top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN (IR drop only, `tool:`) | OPEN (IR drop only, `tool:`) | whole sign-off |
| Frozen: ports, pins, pin order, outline, placement, base layers, clock tree, V7 to Pad | unchanged | unchanged (13 of 13) | | whole sign-off |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | | whole sign-off |
| Nets rerouted | at most 30 | 20 (17 touched, 3 neighbours) | | whole sign-off; `make eco-compare` |
| Spare cells used | | 6 of group 0 | | `make eco-compare` |
| Setup at SS | within 1 ps of release 1.1 | +18.9 ps | +18.3 ps | whole sign-off |
| Hold at FF (SS) | within 1 ps of release 1.1 | +10.8 ps (+22.7 ps) | +10.8 ps (+22.7 ps) | whole sign-off |
| Flat timing, SS and FF, func and shift | no failing end | none; worst +6.5 ps setup, +9.8 ps hold | the same | `make eco-flat-timing` |
| Routed netlist against the patched RTL | proved | EQUIVALENT | | `make eco-equiv` |
| Release 1.1's netlist against the patched RTL | refuted | NOT-EQUIVALENT at `apb_prdata[0]` | | `make eco-equiv-frozen` (in CI) |
| Patched testbench | every run passes, the changed runs fail on release 1.1's RTL | 12 of 12; `apb_reset` and `shift_clamp` fail on the frozen RTL | | `make eco-bench`, `make eco-bench-frozen` (in CI) |
| Mutants caught | 85% of 30 and 70% of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | whole sign-off |
| Coverage, lines and branches | 90% | 99.5%, 99.4% | 99.5%, 99.4% | whole sign-off |
| Scan chains shifted through | every chain | 8 of 8 | 8 of 8 | `make eco-scan-shift` (development build, after the release run), `make scan-shift` |
| DRC, LVS, router violations | clean | pass, pass, 0 | pass, pass, 0 | whole sign-off; flow reports |
| Power at TT, sustained workload | | 914.2 mW | 914.2 mW | whole sign-off (estimate) |

The ECO's release run fails on the `tool:` IR item alone, which a release
cannot leave open, and the slice of release 1.2 keeps release 1.1's release
verdict, which fails on its mutant score by the top testbench alone, so
sign-off's release bars still refuse release 1.2 (`runs/release_1_2.rst`).

The ECO stage stays in the flow for the next ECO, which is named by its edit
file (`eco/README.rst`). CI runs the stage through routing on the top that
it routed, with a test edit file that wires spares of the spine only among
themselves and to their own tie nets, compares the result with its start,
and shows that bad layouts fail the comparison and bad edit files stop the
stage.

## Open items

| Item | Figure | Cause | Stand-in or next step |
|---|---|---|---|
| Top static IR drop of VDD (`tool:`) | 2.16% at the slice pins (limit 1.5%) in release 1.3's whole run; VSS passes at 1.50% | sign-off sinks each slice's load at the middles of its M6 pin straps | `make top-ir-spread`: at most 0.95%, 0.15% / 0.16% at the slice pins, on release 1.3's layout |
| Register files' clocks | 13.8 mW of the slice's 106.1 mW | their clock pins follow the pipe clock (91.7% of the cycles) while their enables are high in 68.6% | gating each with its registered enable would save at most 3.4 mW; not needed for the goal, and a second change to the clock structure (`runs/power_recovery.rst`) |
| Whole-layout DRC | device layers, V0 and M1 not run over every shape, V1 unfinished; the interconnect sections not rerun since release 1.0 | the deck's device-layer and V1 rules run for an hour or more on a whole layout | sign-off's sampled windows (52 for the slice, 311 for the top) |
| Fault coverage of the bank clock gates | not measured | the project runs no test pattern generator; a bank gate's output is seen only through its macro | the slice testbench's `scan` run checks that every bank edge passes with `scan_en` high |

Release 1.3 is commit 0e74e40 (`runs/release_1_3.rst`). Against release 1.2
(commit 0a4c30e) it changes the RTL in two places (`runs/rtl_freeze.rst`):
the bank clock gates and ECO 1's SHIFT clamp and ID, which release 1.2 had
in metal. Both levels were laid out again, and the top's clock stage now
moves late leaves of its tree (`runs/top_cts_late_leaves.rst`). The hand-off
views are built by `make handoff` from the same build, and the integration
notes (`doc/integration.rst`) give the pin map, clock latency, port budgets,
supply, power and what is an estimate.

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
| `make ci` | the test command: model checks, the spine control unit test, the bank clock checks on bad wrappers, source, testbench, coverage and mutant checks of both levels, the flow of both levels through detailed routing with its gate on slack and router violations, floorplan, SLVT, equivalence and early sign-off checks, the scan shift and reset simulations of both netlists, the velocity-latency test, and the ECO stage through routing with a test edit file, its layout comparison and its refusals on bad inputs |
| `make signoff` | both levels from a clean build to GDS, the whole sign-off runs of the slice and the top, flat timing, port budgets, the own checks, the spread drop check and the hand-off views; its last lines give each run's verdict and each script's result, and say signed off only where every run says SIGNOFF PASS; it runs outside CI, and `SIGNOFF_FLAGS=--record` records every run |
| `make bench` | the twelve top testbench runs |
| `make slice-final`, `make top-final` | each level's flow through detailed routing |
| `make slice-gds`, `make top-gds` | the GDS of each level |
| `make handoff` | for each level the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and SDC by mode, with a manifest, in `build/handoff`; it runs `make liberty-check`, which compares the top's Liberty with static timing of the routed top |
| `make integration` | the generated tables of `doc/integration.rst` (pin map, clock figures, slice port budgets in all four placements) and `make picture` |
| `make flat-timing`, `make flat-timing-check` | both levels timed as one design, each mode and corner in a session of its own, from the top's own port reference, failing on any failing end or a slice clock offset over 10 ps at SS; and the same on bad inputs, which must fail |
| `make port-budgets` | every slice port bit in all four placements against the slice's own slack under its budget |
| `make hold-gap HOLD_GAP_RUN=DIR` | the worst 100 hold ends of whole sign-off runs in DIR, timed by the layout's own timer |
| `make scan-shift`, `make reset-xcheck` | the netlist simulations, with `-selftest` targets on bad inputs |
| `make top-ir-spread` | the top's static drop with each slice's load spread over its pins, each slice at its own sign-off run's power |
| `make power-table`, `make power-table-check` | each level's power by class, unit and bank activity from its sign-off run, and the same on a table with its largest instance left out, which must fail |
| `make slice-bench`, `make slice-bench-gate-check` | the slice testbench's seven runs, with the clock checks of every bank and clock gate, and the same checks on bad copies of the bank and gate wrappers, which must fail |
| `make top-equiv`, `make top-equiv-check` | the equivalence proof of the routed top, and the same proof of a netlist with one gate changed, which must be refuted |
| `make slice-drc-full`, `make top-drc-full` | the flow's KLayout deck, section by section from M2 to V9, over every shape of a level's GDS (a diagnostic; most sections take minutes, V1 over two hours) |
| `make slice-check`, `make top-check` | floorplan and scan checks of a placed level |
| `make cases` | regenerate the test cases from the reference model |
| `make eco-layout`, `make eco-compare`, `make eco-compare-check`, `make eco-layout-check` | an ECO on the routed top, named by its edit file in `ECO`: the metal-only stage, its comparison with its start and that comparison on bad copies, and the stage on bad edit files (`eco/README.rst`) |

`build/` holds every generated file and is never committed. The documents are
in `doc/`: the specification, the interface guide, the floorplan guide, the
design review and the integration notes. Run records are in `runs/`.
