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

**The design is not signed off.** Both levels are built at full size at
714 ps through routing and GDS, and each has had a whole sign-off run. The
slice is OPEN on its mutant score alone; the top fails on static IR drop,
frame-bus slew, DRC and LVS against the slice's new pins, clock-domain
crossing entries and structure entries. Every open item is listed in
`signoff/pending`. The RTL is not frozen yet.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
"Whole sign-off" is `signoff run` of that level; the slice's whole run and
the top's were made on the layouts before the last change of the slice's pin
layer, and the "clean build" figures come from the flow's own reports after
that change (see `runs/route_m3_pins.rst`). Memory timing and power rest on
typical-only SRAM views derated by 10%, so those figures are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 714 ps, 5% OCV, 21 ps | WNS >= 0 | +23.9 ps | 0.0 ps | whole sign-off of each level |
| Setup at SS after the pin-layer change | WNS >= 0 | +16.4 ps | +24.4 ps | clean build, flow reports (not signed off) |
| Hold at FF, 8 ps | WNS >= 0 | +7.8 ps | +8.8 ps | whole sign-off |
| Hold at FF after the pin-layer change | WNS >= 0 | +11.0 ps | +8.7 ps | clean build, flow reports |
| Scan shift at 200 MHz | met | +1,751 ps setup | met | whole sign-off |
| SLVT share | at most 32% | 10.6% | 5.2% (placed) | `scripts/slvt_share.py` on the final and placed DEF |
| Slice utilization, routed | 63% | 61.9% (61.7% after the pin change) | | `slice_signoff_whole`, clean build |
| Channel between slices | at most 12 um | | 10.03 um | top floorplan check |
| Static IR drop | slice 1.0%, top 1.5% | 0.84% | 5.84% (miss) | whole sign-off |
| Router violations | 0 | 0 | 0 | clean build |
| DRC and LVS | clean | pass | fail (slice GDS drawn with the old pins) | whole sign-off |
| Velocity latency | at most 15 cycles | | 15 cycles | `make latency` |
| Cycles per region block and slice | at most 27,033 | | 24,616 | testbench run `workload` |
| Frame bus | exactly 3 cycles, exit below entry | | 3 cycles; pins aligned | every testbench run; top floorplan check |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30 (miss), 20 of 20 | 26 of 30, 17 of 20 | whole sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 99.5%, 99.4% | whole sign-off |
| Die area | | 24,198 um2 (157.788 x 153.36 um) | 149,841 um2 (412.614 x 363.15 um) | floorplan |
| Power at TT, sustained workload | | 220 mW | 913 mW for the block with its four slices | whole sign-off (estimate) |

The open items and their figures are in `signoff/pending`.

## Sizing

The cell counts of the plan are estimates. At the first synthesis the
slice came to 43,260 cells with two FFT pipes (one pipe is about 17,500
cells), against 58,000 planned, and the spine to 25,866 against 35,000. Two
pipes per slice (`sde_pkg::PIPES_PER_SLICE = 2`) is the value nearest the
plan and the one that meets the real-time rate, so it is kept and the
planned sizes are corrected to about 43,000 cells a slice and 28,000 for the
spine (27,877 after the timing fixes of the spine).

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, place
and route, simulation and equivalence), OpenROAD and KLayout for pictures and
views, Python 3 with NumPy, and the sign-off command `signoff`, which judges
every level. Nothing is taken from outside the repository but the ASAP7 kit
in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, source, testbench and mutant checks of both levels, the flow of both levels as far as it goes, floorplan, SLVT, equivalence and early sign-off checks, and the velocity-latency test |
| `make bench` | the ten top testbench runs |
| `make slice-final`, `make top-final` | each level's flow through detailed routing |
| `make slice-gds`, `make top-gds` | the GDS of each level |
| `make slice-check`, `make top-check` | floorplan and scan checks of a placed level |
| `make cases` | regenerate the test cases from the reference model |

`build/` holds every generated file and is never committed. The documents are
in `doc/`: the specification, the interface guide, the floorplan guide, the
design review and the integration notes. Run records are in `runs/`.
