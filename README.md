# dianthus-wdf

The weld defect finder (`wdf`) is a flat IHP SG13G2 macro of the pipe-mill
X-ray inspection ASIC. It takes 1,280-pixel detector rows from the west at
one pixel per `pix_clk` cycle, tracks the weld seam, resamples a 128-pixel
band centred on the seam at 1/64-pixel steps, removes a cubic bead profile
and flags linear and round indications. Band rows leave on the east edge
exactly 6,600 cycles after their last raw pixel, with a seam record per
row. An APB3 register file on a 50 MHz clock holds the fit matrix, gains
and thresholds, and `ID` reads 0x57444603. The block holds seven two-port
SRAMs.

It comes in two speed grades on the same outline and pins, with
`pix_clk` at 135 MHz or 165 MHz. A chip at 135 MHz takes release 1.4, and a
chip at 165 MHz takes release 2.1 in place of release 2.0. Release 2.1 is
the release 1.4 function (clock gates, SRAM enables raised only for an
access) laid out on the outline, pins and constraints of release 2.0.

![Routed layout of release 2.1](doc/layout_21.png)

The picture leaves out fill and filler cells.

## Targets and results

The release 1.4 column is the release run of commit 066c228, record
"Release 1.4, power recovery of the 135 MHz grade", and the release 2.1
column the sign-off run with the record of commit 53adfaa, record "Release 2.1, power recovery of the 165 MHz grade", which the release run of commit cfe8702 repeated. Timing is extracted, with 5% derates and the
specification's uncertainty. The release history gives the full table of
each release.

| target | specification | release 1.4 (135 MHz) | release 2.1 (165 MHz) |
|---|---|---|---|
| pix_clk setup, slow, func | 7.407 / 6.061 ns, goal +0.25 ns | +1.108 ns; +1.181 ns with fill | +0.479 ns (goal +0.25); +0.461 ns with fill, +0.373 ns at the corners' RC |
| shift and apb_clk setup | 25 and 50 MHz | shift +2.079 ns; all >= 0 | shift +0.831 ns; all >= 0 |
| hold, every mode and corner | slack >= 0 | +0.076 ns; +0.092 ns with fill | +0.083 ns; +0.095 ns with fill |
| port budgets | 3.3 / 3.7 / 8 ns | pass; register skew 0.127 ns | pass; register skew 0.117 ns |
| clock tree | slew <= 150 ps | skew 0.242 ns, slew 55 ps | skew 0.342 ns, slew 52 ps, 1,133 tree cells |
| static IR drop | <= 3% per rail | 0.05% (0.59 mV) | 0.07% (0.84 mV) |
| workload power | 1.4: <= 20.6 mW, 2.1: <= 22.8 mW | 14.61 mW in sign-off, 17.40 mW by access | 17.59 mW in sign-off, 20.99 mW by access (28.26 in 2.0) |
| outline | 1905.12 x 952.56 um | that of 1.0, 61.4% routed | that of 1.0, 61.8% routed |
| layers | signals Metal1-Metal5 | pass; LEF pins equal to 1.0 | pass; LEF pins equal to 1.0 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0 |
| throughput, tracker, latency | 128 pixels, <= 26, 6,600 cycles | 128, 24, 6,600 | 128, 24, 6,600 |
| size | about 31,000 placed cells | 34,998, 1,661 spare and tie | 35,990, 1,661 spare and tie |
| density, kit's rules | the block's layers | pass, 3.46 points margin or more | pass, 3.20 points margin or more |
| band path slices | within 5 um | 292 registers, 0.00 um | 292 registers, 0.00 um |
| scan | 8 chains, 7 pix_clk within 10% | 634 to 635, 428, all shift | 634 to 635, 428, all shift |
| reset check | no unknown control output | pass | pass |
| equivalence | hand-off netlist equal to RTL | proved | proved against the 1.4 RTL |
| coverage, mutants | 90% lines, branches; 26 of 30, 14 of 20 control | 99.2%, 97.7%; 26 of 30, 18 of 20 | 99.2%, 97.7%; 26 of 30, 18 of 20 |
| hand-off views | usable by a chip's tools | pass (views written again, `make signoff` at 0ab2304) | pass |

## Status

Releases 1.0 to 1.4, 2.0 and 2.1 are signed off. For release 2.1, `make
low-power-165` in a clean clone of commit cfe8702 with an empty build
folder ended with SIGNOFF PASS (30 checks, the kit's extra rules included),
its own checks passed with 20.99 mW by access, and its `--release` run
passed.
`make signoff` rebuilds and signs off every release from an empty build
folder, the chain of releases 1.0 to 1.3 beside releases 2.0, 1.4 and 2.1.
It ran once in a clean clone of commit 0ab2304 with an empty build folder
in 6,533 s, exit 0, with SIGNOFF PASS for all seven releases. The density
runs are open only on the TM2.c `tool:` rows of `signoff/pending`. Release 1.4's Liberty view miss is closed: the
timing models are now written with the router's timer set to time each gate
input on its own, as sign-off does, and the views of every release pass
their checks again (record "Release 2.1, power recovery of the 165 MHz
grade").

## Open items

- The sign-off timer is about 18 ps (slow) and 6 ps (fast) optimistic on hold through the APB hold muxes (a circuit simulation), and the timing models share it.
- Sign-off's power report counts the SRAM accesses of releases 1.4 and 2.1 at the square of their duty (14.61 and 17.59 mW), so we take 17.40 and 20.99 mW by access, our own figure.
- Release 1.4's side-by-side runs compare ports alone in zero delay, so `REN` and `WEN` while `MEN` is low do not show.
- TopMetal2 (TM2.c) reads 0.00% and is left to the chip, and the integration notes give what the chip owes.
- Sign-off's extraction leaves fill out. Our timing with fill finds no negative slack (record "Timing with fill").
- The timing models use cell Liberty 0.1.3, and the kit's 0.1.4 is up to 0.11 ns worse at the slow corner.
- Four drawn mutants survive in all releases, within the bar (record "Testbench, coverage and mutants of the whole RTL").
- No chip-level timing run has used the views, and crosstalk was not analysed.
- The open items of releases 1.0 to 1.3 and 2.0 stand in the release history.
- Release 2.1's clock skew is 0.342 ns against 0.143 ns in 2.0 (a subtree per new gate); hold keeps +0.083 ns, and no other tree setting was tried.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It synthesizes the RTL, places it on the project's floorplan, proves the
placed netlist equal to the RTL, holds the placed layout to the floorplan
and scan targets, and runs `signoff run signoff/wdf.toml --only
lock,design,bench,coverage` and `--only lock,mutants`, and `signoff run
--early` on the placed layout. It then runs the patched benches of releases
1.1, 1.3 and 1.4, the short side-by-side runs of the release 1.3 and 1.4
RTL (41 runs) and the early checks on the synthesized netlists of releases
2.0 and 2.1. CI must pass with an empty HOME. In a clean clone with an
empty HOME, `.ci/run` took 617 s at commit 0ab2304.

| target | builds |
|---|---|
| `make signoff-1.0` | release 1.0, its own checks and sign-off |
| `make eco` | release 1.1, the ECO on the 1.0 layout |
| `make tapeout` | release 1.2, spares, decaps and fill |
| `make metal-eco` | release 1.3, the metal-only change |
| `make low-power` | release 1.4 |
| `make grade-165` | release 2.0 |
| `make low-power-165` | release 2.1's layout, views, own checks and sign-off from an empty build folder |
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
