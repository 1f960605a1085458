# dianthus-wdf

The weld defect finder (`wdf`) is a flat IHP SG13G2 macro of the pipe-mill
X-ray inspection ASIC. It takes 1,280-pixel detector rows from the west at
one pixel per `pix_clk` cycle, tracks the weld seam, resamples a 128-pixel
band centred on the seam at 1/64-pixel steps, removes a cubic bead profile
and flags linear and round indications. Band rows leave on the east edge
exactly 6,600 cycles after their last raw pixel, with a seam record per
row. An APB3 register file on a 50 MHz clock holds the fit matrix, gains
and thresholds, and `ID` reads 0x57444604. The block holds seven two-port
SRAMs.

It comes in two speed grades on one outline and set of pins, with
`pix_clk` at 135 MHz or 165 MHz. A chip at 135 MHz takes release 1.4, and a
chip at 165 MHz takes release 2.1. Release 3.0 is the release 1.4 function
on a 20% smaller outline (1,699.20 x 849.60 um) for a second chip's slot,
with the macros and pins placed again; it is not a drop-in.

![Routed layout of release 3.0](doc/layout_30.png)

The picture (`make compact-picture`) leaves out fill and filler cells. It
is of the layout of the release 1.4 RTL with the rounding and status patch
(commit fb4a9aa).

## Targets and results

Releases 1.4, 2.1 and 3.0 carry the half-up roundings and the STATUS pair
of `eco/wdf_1_4_rounding_status.patch` (`ID` 0x57444604), and their layouts
were run again with it. Their figures are those of `make low-power`, `make
low-power-165` and `make compact` with `SIGNOFF_FLAGS=--record` in the work
folder at 3 threads, on the inputs of commit fb4a9aa (record "Half-up
roundings and the STATUS pair"). Timing is extracted, with 5% derates and
the specification's uncertainty.

| target | specification | 1.4 (135 MHz) | 2.1 (165 MHz) | 3.0 (135 MHz) |
|---|---|---|---|---|
| pix_clk setup, slow | goal +0.25 ns | +1.137; +1.024 with fill at corner RC | +0.617; +0.438 with fill at corner RC | +1.120; +0.878 with fill at corner RC |
| shift setup, slow | 25 MHz | +2.246 | +0.732 | +1.141 |
| hold, all modes | >= 0 | +0.077 | +0.091 | +0.083 |
| port budgets | 3.3 / 3.7 / 8 ns | pass | pass | pass |
| clock skew, slew | slew <= 150 ps | 0.214 ns, 51 ps | 0.208 ns, 60 ps | 0.319 ns, 54 ps |
| static IR drop | <= 3% per rail | 0.14% | 0.07% | 0.09% |
| workload power | 20.6 / 22.8 / 20.6 mW | 14.55; 17.33 by access | 17.67; 21.07 by access | 14.87; 17.65 by access |
| outline | 1.0-2.1 frozen; 3.0 <= 1,445,000 um2, 2:1 | 1,814,741 um2, 61.6% | 1,814,741 um2, 61.7% | 1,443,640 um2, 77.4% |
| DRC, LVS, antennas | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| density, kit's rules | 1 point inside | pass, >= 3.26 | pass, >= 3.27 | pass, >= 2.67 (Metal2 39.11%) |
| bench counts | 128, <= 26, 6,600 | 128, 24, 6,600 | 128, 24, 6,600 | 128, 24, 6,600 |
| size | about 31,000 cells | 35,474 | 35,842 | 34,909 |
| slices, scan, reset, equivalence | as specified | pass | pass | pass |
| coverage, mutants | 90%; 26/30, 14/20 | 99.2%; 26, 18 | 99.2%; 26, 18 | 99.2%; 26, 18 |
| views | usable by a chip | pass, LEF equal to 1.0 | pass, LEF equal to 1.0 | pass, pin order equal to 1.0 |

## Status

Releases 1.0 to 1.4, 2.0, 2.1 and 3.0 are signed off. Releases 1.4, 2.1
and 3.0 were signed off again on their new layouts with the rounding and
status patch. `make signoff` rebuilds and signs off every release from an
empty build folder in five lanes side by side. In a clean clone of commit
08f31f6 it took 5,854 s and exited 0, with SIGNOFF PASS for all eight
releases: the chain of 1.0 to 1.3 at 6 threads took 5,677 s, releases 2.0,
1.4 and 2.1 at 2 threads 4,503, 4,928 and 4,737 s, and release 3.0 at 3
threads 3,614 s. The final DEFs of releases 1.4, 2.1 and 3.0 equal those of
the work folder's runs byte for byte, and every density run is open only on
TM2.c. The file of release 1.4's make rules before the patch,
`low_power.mk`, stays in the tree outside the build and CI. It last ran in
`make signoff` at commit f6e6fa0, and `low_power_fixes.mk` takes its place.

## Open items

- TopMetal2 (TM2.c) reads 0.00% and is left to the chip (a `tool:` row).
- Sign-off's power report counts the SRAM accesses of releases 1.4, 2.1 and 3.0 at the square of their duty, so we take the figure by access, our own.
- The sign-off timer is about 18 ps (slow) and 6 ps (fast) optimistic on hold through the APB hold muxes, and the timing models share it.
- Sign-off's extraction leaves fill out; our timing with fill finds no negative slack.
- The timing models use cell Liberty 0.1.3; the kit's 0.1.4 is up to 0.11 ns worse at the slow corner.
- Four drawn mutants survive in all releases, within the bar.
- Sign-off's bench runs the STATUS trains with ideal synchronizers, since it allows no model inside the design; the late-edge model runs in our own script (`make low-power-status-skew`).
- Release 1.4's static IR drop rose from 0.05% to 0.14% on the new layout, at one spot near (230, 665) um; we did not look into why.
- No chip-level timing run has used the views, and crosstalk was not analysed.
- The open items of the other releases stand in the release history.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It synthesizes the RTL, places it on the project's floorplan, proves the
placed netlist equal to the RTL, holds the placed layout to the floorplan
and scan targets, and runs `signoff run signoff/wdf.toml --only
lock,design,bench,coverage` and `--only lock,mutants`, and `signoff run
--early` on the placed layout. It then runs the patched benches of releases
1.1, 1.3 and 1.4, the short side-by-side runs of the release 1.3 and 1.4
RTL with the rounding and status patch (41 runs), the STATUS trains of the
release 1.4 RTL with the late-edge synchronizer model (two seeds and the
self-test), the early checks on the synthesized netlists of releases 2.0
and 2.1, and release 3.0's early checks, floorplan check and its self-test
on its placed layout. CI must pass with an empty HOME. In a clean clone
with an empty HOME, `.ci/run` took 783 s at commit 16da8ca, beside the end of
a `make signoff`.

| target | builds |
|---|---|
| `make signoff-1.0` | release 1.0, its own checks and sign-off |
| `make eco` | release 1.1, the ECO on the 1.0 layout |
| `make tapeout` | release 1.2, spares, decaps and fill |
| `make metal-eco` | release 1.3, the metal-only change |
| `make low-power` | release 1.4 |
| `make grade-165` | release 2.0 |
| `make low-power-165` | release 2.1 |
| `make compact` | release 3.0's layout, views, own checks and sign-off from an empty build folder |
| `make signoff` | all releases, side by side |

The release history gives each release's views, view check, picture and
figure targets. Required tools are the `signoff` command (only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD, OpenSTA, Yosys, Verilator, KLayout, ImageMagick (pictures only),
GNU patch, Python 3 and the team's synthesis, place-and-route, simulation
and equivalence tools. `tools/README.rst` gives their versions and which
tool runs each step. Build products go to `build/`, which may be a link to
a cache folder. `NUM_CORES` sets the threads (4 by default, as in CI), and
`make signoff` gives each of its lanes a count of its own.

## Where things are

- `doc/specification.rst`, the specification (plan, floorplan, clocking, budgets)
- `doc/interface.rst`, ports and registers
- `doc/integration.rst`, the integration notes
- `doc/design_review.rst`, the design review
- `doc/release_history.rst`, the release history with every release's figures
- `runs/`, run records, `runs/runs.csv` and `runs/signoff.csv`
- `signoff/`, sign-off configurations, limits and `signoff/pending`
- `tools/README.rst`, tool versions and which tool runs each step
