# dianthus-wdf

The weld defect finder (`wdf`) is a flat IHP SG13G2 macro of the pipe-mill
X-ray inspection ASIC. It takes 1,280-pixel detector rows from the west at one
pixel per cycle of a 135 MHz pixel clock, tracks the weld seam with box-sum
contrast, a centroid and an alpha-beta filter, resamples a 128-pixel band
centred on the seam at 1/64-pixel steps, fits and removes a cubic bead
profile, and flags linear and round indications. Band rows leave on the east
edge exactly 6,600 cycles after their last raw pixel, with a seam record per
row. An APB3 register file on a 50 MHz clock holds the fit matrix, gains and
thresholds. The block has about 35,000 placed cells, 1,661 of them spare
and tie cells, and seven two-port SRAMs.

Release 1.4 is the current release of the 135 MHz grade, and a chip takes
it in place of release 1.3. It is a new layout of the release 1.3 function
on the same outline and pins, with clock gates on the configuration
registers and the SRAM read registers, and SRAM read and write enables
raised only for an access. It draws 17.4 mW on the testbench workload where
release 1.3 draws 22.9 mW (14.6 mW in sign-off's report, which counts its
SRAM accesses low; see the open items). Release 1.3 made a threshold of 0 turn a detector's flag off, and
`ID` reads 0x57444603 in every release since. Release 1.3 is made on the routed,
filled layout of release 1.2 with 20 of its spare gates, in the metal and
via layers alone: Metal1 to Metal4 and Via1 to Via3 change, and every cell,
the grid layers and their fill stay as release 1.2 drew them. Release 1.2 is
release 1.1 prepared for tape-out: spare cells for metal-only changes,
decap cells in place of filler cells, and metal fill, with the function of
release 1.1. Release 1.1 is release 1.0 with the seam centroid's reference
moved half a pixel east, made as an ECO on the routed layout of release 1.0.

Release 2.0 is a second speed grade of the block, with the function of
release 1.3 and `pix_clk` at 165 MHz for a detector of 120 frames per
second. It is a new layout on the same outline and pins, so a chip takes
either grade in the same place, and it is prepared for tape-out as release
1.2 was. Both grades read 0x57444603 in `ID`.

| 135 MHz grade (release 1.4) | 165 MHz grade (release 2.0) |
|---|---|
| ![Routed layout of release 1.4](doc/layout_14.png) | ![Routed layout of release 2.0](doc/layout_165.png) |

The pictures leave out fill and filler cells. The layout of releases 1.2
and 1.3 is in `doc/layout.png`.

The specification (the plan, with its floorplan and clocking), the interface
document (ports and registers), the design review and the integration notes
are in `doc/`. Run records are in `runs/`.

**Status: releases 1.0, 1.1, 1.2, 1.3 and 1.4 and the 165 MHz grade
(release 2.0) signed off.** `make low-power` in a clean clone with an empty
build folder ended `signoff/wdf_low_power.toml` with SIGNOFF PASS (the
kit's extra rules included, 0 markers), and its `--release` run on the
same build passed; the density rules pass with a point of margin or more on
every layer that the block owns, and the own checks pass but one: the
Liberty check of release 1.4's views, which stands in `signoff/pending`
(record "Release 1.4, power recovery of the 135 MHz grade").
`make signoff NUM_CORES=8` ran once from an empty build folder in a clean
clone of commit 066c228, in 10,498 s: the sign-offs of releases 1.0, 1.1,
1.2, 1.3, 2.0 and 1.4 each ended with SIGNOFF PASS (30, 31, 31, 31, 30 and
30 checks), their own checks and the density runs of 2.0 and 1.4 passed but
for the TM2.c rows, and the run ended with exit 2 on the listed Liberty miss
of release 1.4, its last step. `make grade-165` in a clean clone with an empty build
folder ended `signoff/wdf_165.toml` with SIGNOFF PASS (the kit's extra
rules included, 0 markers), and its `--release` run on the same build
passed; the density rules pass on every layer that the grade owns (record
"Release 2.0, the 165 MHz grade"). After the grade's change to the sign-off
settings, the four sign-offs of releases 1.0 to 1.3 passed again on an
existing build. The sign-off run of
release 1.3 (record "Release 1.3 sign-off" in `runs/`) started from an empty
build folder in a clean clone, where `make metal-eco` rebuilt releases 1.0
to 1.2, made the metal-only change and ended `signoff/wdf_metal_eco.toml`
with SIGNOFF PASS, its frozen check (Metal5, TopMetal1, Via4 and TopVia1
held, base layers kept) and the kit's extra rules (0 markers) passing. Its
`--release` run on the same build passed too, and so did
`signoff/wdf.toml`, `signoff/wdf_eco.toml` and `signoff/wdf_tapeout.toml`
(with the extra rules). The density rules pass on every layer that the
block owns in releases 1.2 and 1.3; the deck's global TopMetal2 rule is left
to the chip.

## Targets and results

Timing is extracted, with 5% derates and the specification's uncertainty.
The release 1.0 column is the release run of commit e33b247 (record "Release
1.0"), the release 1.1 column the release run of commit bbb6c47 (record
"Release 1.1"), the release 1.2 column the release run of commit 9058b85
(record "Release 1.2"), and the release 1.3 column the sign-off run of commit
c79edb7 (record "Release 1.3 sign-off"), the release 1.4 column the release
run of commit 066c228 (record "Release 1.4, power recovery of the 135 MHz
grade"), and the release 2.0 column the release run of commit 84170dd
(record "Release 2.0, the 165 MHz grade"), unless the row names another
run. Release 1.4's targets are those of the specification with the two
goals of its limits (20.6 mW, +0.25 ns). Release 2.0's targets are those of the
specification with `pix_clk` at 165 MHz and the crossing and reset bounds
at 5.7 ns.

| target | specification | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 1.4 | release 2.0 (165 MHz) |
|---|---|---|---|---|---|---|---|
| pix_clk setup, slow corner, func | 135 MHz (7.407 ns), slack >= 0 | +1.230 ns, TNS 0 | +1.230 ns, TNS 0 | +1.230 ns, TNS 0 | +1.229 ns, TNS 0; +1.209 ns with fill (own timing on the views) | +1.108 ns, TNS 0 (goal +0.25 ns); +1.181 ns with fill, +1.002 ns with fill at the corners' RC | 165 MHz (6.061 ns): +0.529 ns, TNS 0; +0.516 ns with fill |
| apb_clk and shift mode setup | 50 MHz, 25 MHz shift | shift slow +1.605 ns; all modes and corners >= 0 | shift slow +1.605 ns; all modes and corners >= 0 | shift slow +1.605 ns; all modes and corners >= 0 | shift slow +1.605 ns; all modes and corners >= 0 | shift slow +2.079 ns; all modes and corners >= 0 | shift slow +1.123 ns (pix_rst_n recovery against the 5.7 ns bound); all modes and corners >= 0 |
| hold, every mode and corner | slack >= 0 | +0.066 ns (fast corner) | +0.066 ns (fast corner) | +0.066 ns (fast corner) | +0.066 ns (fast corner); +0.077 ns with fill | +0.076 ns (fast corner); +0.092 ns with fill | +0.085 ns (fast corner); +0.095 ns with fill |
| port budgets | 3.3 / 3.7 / 8 ns from mean arrival | sdc and slack checks pass; port register skew 0.079 ns | sdc and slack checks pass; port register skew 0.078 ns | sdc and slack checks pass; port register skew 0.076 ns | sdc and slack checks pass; port register skew 0.075 ns | sdc and slack checks pass; port register skew 0.127 ns | the same ns at 165 MHz (2.54 ns left for a west input, 2.14 ns for an east output); sdc and slack checks pass; port register skew 0.082 ns |
| clock tree | fanout 8, slew <= 150 ps | skew 0.204 ns, latency 1.75 ns (slow), slew 60 ps (typical) | skew 0.208 ns, latency 1.75 ns (slow), slew 60 ps (typical) | skew 0.205 ns, latency 1.75 ns (slow), slew 60 ps (typical) | skew 0.205 ns, latency 1.75 ns (slow), slew 61 ps (typical) | skew 0.242 ns, latency 1.69 ns (slow), slew 55 ps (typical); 1,039 tree cells against 973 | skew 0.143 ns, latency 1.73 ns (slow), slew 52 ps (typical) |
| static IR drop | <= 3% per rail | 0.05% (0.55 mV) at 22.84 mW workload power | 0.05% (0.55 mV) at 22.85 mW workload power | 0.05% (0.56 mV) at 22.89 mW workload power | 0.05% (0.56 mV) at 22.89 mW workload power | 0.05% (0.59 mV) at 14.61 mW workload power | 0.06% (0.72 mV) at 28.26 mW workload power at 165 MHz |
| workload power, typical corner | release 1.4: 20.6 mW or less | 22.84 mW | 22.85 mW | 22.89 mW | 22.89 mW | 14.61 mW (sign-off); 17.40 mW with the SRAM accesses weighed as they happen | 28.26 mW at 165 MHz |
| outline | 2:1 at 53% starting utilization, frozen at RTL freeze | 1905.12 x 952.56 um (1,814,741 um2, goal passes), 52.7% at floorplan, 59.8% routed | same outline, 59.9% routed | same outline, 61.3% routed | same outline, 61.3% routed | same outline (goal passes), 61.4% routed | same outline (goal passes), 61.8% routed |
| layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | same | same; fill on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | same; only Metal1 to Metal4 and Via1 to Via3 changed against 1.2 | same; fill as 1.2 with wider Metal2 shapes; LEF pins and outline equal to those of 1.0 | same; fill as 1.2; LEF pins and outline equal to those of 1.0 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0; kit's extra rules 0 markers | 0, pass, 0, 0; kit's extra rules 0 markers | 0, pass, 0, 0; kit's extra rules 0 markers | 0, pass, 0, 0; kit's extra rules 0 markers |
| throughput | 128 band pixels per line | 128 | 128 | 128 | 128 | 128 | 128 |
| tracker update | <= 26 cycles | 24 (worst row) | 24 (worst row) | 24 (worst row) | 24 (worst row) | 24 (worst row) | 24 (worst row) |
| output latency | exactly 6,600 cycles | min 6,600, max 6,600 | min 6,600, max 6,600 | min 6,600, max 6,600 | min 6,600, max 6,600 | min 6,600, max 6,600 | min 6,600, max 6,600 |
| settled seam centre, straight symmetric seam | the seam's column (release 1.1 goal: within 1 LSB of 1/64 pixel) | 31 to 33 LSB west (patched bench on the 1.0 RTL, record "Testbench, coverage and mutants of the whole RTL") | 1 LSB | 1 LSB | 1 LSB | 1 LSB | 1 LSB |
| size | about 31,000 placed cells | 33,276 placed (28,029 synthesized) | 33,419 placed (28,006 in the resynthesis of the patch) | 35,080 placed, 1,661 of them spare and tie cells | 35,080 placed, the same cells as 1.2 (20 spares now used) | 34,998 placed (27,993 synthesized), 1,661 of them spare and tie cells | 35,856 placed (28,801 synthesized), 1,661 of them spare and tie cells |
| ECO, against the 1.0 layout | goals: added <= 280, removed <= 140, rerouted <= 700 | | 260 cells added, 117 removed, 0 resized, 0 moved, 644 nets rerouted | | | | |
| release 1.2 against the 1.1 layout | goals: added <= 1,661, removed 0, moved 0, rerouted <= 800 | | | 1,661 cells added, 0 removed, 0 resized, 0 moved, 722 nets rerouted | | | |
| release 1.3 against the 1.2 layout | goals: added, removed, resized, moved 0; rerouted <= 80; zero-threshold flags 0 | | | | 0 added, 0 removed, 0 resized, 0 moved, 68 nets rerouted; 0 flags at threshold 0, 1,856 at 1 | | |
| spare cells | inverter, NAND2, NOR2 and flip-flop within 100 um of every logic cell | | | 1,230 spares in 124 clusters; worst 77.0, 77.0, 79.8, 90.4 um | 20 used; unused worst 77.0, 99.2, 119.2, 90.4 um (NOR2 promise lost at 148 cells) | 1,230 spares in 124 clusters; worst 76.0, 80.4, 82.1, 85.6 um | 1,230 spares in 124 clusters; worst 76.0, 81.4, 83.1, 79.1 um |
| density, kit's rules | every rule on the block's own layers | not run | not run | all pass (Activ 38.5%, GatPoly 23.1%, Metal1 to Metal5 35.4 to 50.1%, TopMetal1 29.5%); TopMetal2 0.00%, left to the chip | all pass on the block's layers (Metal2 35.3%); TopMetal2 0.00%, left to the chip | all pass on the block's layers with 3.46 points of margin or more (Metal2 39.10%); TopMetal2 0.00%, left to the chip | all pass on the block's layers (Metal2 35.00%, no margin); TopMetal2 0.00%, left to the chip |
| band path slices | within 5 um, bit order kept | 292 registers, 0.00 um | 292 registers, 0.00 um | 292 registers, 0.00 um | 292 registers, 0.00 um | 292 registers, 0.00 um | 292 registers, 0.00 um |
| scan | 8 chains, 7 pix_clk within 10% | 632 to 633 (pix_clk), 428 (apb_clk), all shift | same chains, all shift | same chains, all shift; spare flip-flops on no chain | same chains, all shift | 634 to 635 (pix_clk), 428 (apb_clk), chains of its own, all shift | 632 to 633 (pix_clk), 428 (apb_clk), chains of its own, all shift |
| reset | no unknown control output | pass, routed netlist | pass, routed netlist | pass, routed netlist | pass, routed netlist | pass, routed netlist | pass, routed netlist |
| routed netlist equivalence | equal to the RTL | proved, scan_en and test_mode at 0 | hand-off netlist proved equal to the patched RTL, scan_en and test_mode at 0 | hand-off netlist with the spares proved equal to the patched RTL, scan_en and test_mode at 0 | hand-off netlist with the spares proved equal to the 1.3 patched RTL, scan_en and test_mode at 0 | hand-off netlist with the spares proved equal to the 1.4 patched RTL, scan_en and test_mode at 0 | hand-off netlist with the spares proved equal to the 1.3 patched RTL, scan_en and test_mode at 0 |
| coverage | 90% lines and branches | 99.2% lines, 98.1% branches | 99.2% lines, 98.1% branches | 99.2% lines, 98.1% branches | 99.2% lines, 98.1% branches | 99.2% lines, 97.7% branches | 99.2% lines, 98.1% branches (bench at 165 MHz) |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 control | 26 of 30, 18 of 20 control | 26 of 30, 17 of 20 control (control 90 survived again, as in the release 1.0 run) | 26 of 30, 18 of 20 control | 26 of 30, 18 of 20 control | 26 of 30, 18 of 20 control |
| hand-off views | usable by a chip's tools | Liberty, LEF, GDS and SDC checks pass; port arcs within 13.3 ps of the routed netlist | Liberty, LEF, GDS, SDC and netlist-with-SPEF checks pass; port arcs within 7.8 ps of the routed netlist | the same checks pass, the GDS check holding the fill to the DEF; port arcs within 7.5 ps of the routed netlist | the same checks pass; LEF equals that of release 1.2 | LEF, GDS, SDC and SPEF checks and the LEF comparison with 1.0 pass; the Liberty check fails on 11 APB address hold arcs, whose model asks 13 to 39 ps more hold (open items) | the same checks pass against the 165 MHz limits; LEF pins and outline equal to those of 1.0 |

## Release 1.4

Release 1.4 is the low-power layout of the 135 MHz grade, and a chip at
135 MHz takes it in place of release 1.3. Its function, registers, `ID`,
cycle counts and bench figures are those of release 1.3. Its RTL change is
a patch, `eco/wdf_1_4.patch`, applied after those of releases 1.1 and 1.3:

- a clock gate on the configuration holding copy (360 registers), opened
  by the apply handshake's sample;
- a clock gate on the APB staged registers and the clear mask (366),
  opened by a completed write;
- a clock gate on each SRAM read port's capture registers (208 on 11
  ports), opened at the edge after a read of that port; the SRAM wrappers
  now take their domain's reset;
- `WEN` and `REN` of every SRAM port raised only for a write or a read.

Its limits, `signoff/wdf_low_power.limits.toml`, are those of release 1.3
with a workload power of at most 20.6 mW and a setup slack of at least
+0.25 ns at the slow corner. The specification's section "Power of the
135 MHz grade (release 1.4)" gives the breakdown of release 1.3, the levers
with their estimates and the rules of the gates, and rows P1 to P6 of the
design review hold the findings of the plan's review. The tracker, now the
largest unit (6.0 mW), keeps its release 1.3 clocks.

The layout, tape-out preparation, views, own checks and sign-off run
through the make rules of the 165 MHz grade, in a make of their own
(`low_power/build.mk`) with the release's files: `low_power.mk`,
`low_power/config.mk` (the base grade's flow settings), and fill rules
that offer Metal2 rectangles from 5 x 5 to 2 x 2 um
(`low_power/fill_rules.py`), which take Metal2 from 35.3% to 39.1%.
`signoff/wdf_low_power.toml` signs it off with the kit's extra rules, and
`signoff/wdf_low_power_density.toml` runs the density rules, whose margins
`low_power/density_margin.py` reads (one point over each minimum at least).

`make low-power` builds, from an empty build folder, the release 1.3
sources, the release 1.0 abstract and release 1.4's sources and layout,
runs the side-by-side runs of the release 1.3 and 1.4 RTL
(`low_power/compare.py`), the own checks (scan shift, four-state reset
check, equivalence of the hand-off netlist with the spares, feed points,
targets, slices, spares), the sign-off, the density run and its margins,
the timing with fill and the power tables (`make low-power-tables`: the
breakdown by group, unit and register class, the clock gating table with
each gate's enable duty, and the SRAM clock pin power by access), and last
the view checks. `make low-power-paths` reports the worst path of each
class, gate enables among them, at placement and after routing, and `make
low-power-figures` writes the table against release 1.3. The record
"Release 1.4, power recovery of the 135 MHz grade" in `runs/` gives the
runs.

## Release 2.0

Release 2.0 is the 165 MHz speed grade, for a detector of 120 frames per
second (1,312 x 1,024 x 120 = 161.2 M pixel cycles per second). Its RTL is
that of release 1.3, synthesized and laid out again at 6.061 ns; no RTL
change was needed, so it has no patch of its own. Its limits,
`signoff/wdf_165.limits.toml`, hold `pix_clk` at 6.061 ns, keep the port
budgets in nanoseconds, bound every crossing and reset path to 5.7 ns and
keep the outline, layers, IR limit and bench goals of release 1.3. The
specification's section "Speed grade of 165 MHz (release 2.0)" gives its
budgets, and the integration notes (section "Speed grades") say how a chip
takes it.

The grade has its own constraints (`constraints/wdf_165_*.sdc`), flow
configuration (`grade_165/config.mk`, which runs the base grade's flow
scripts with those constraints in `build/grade_165/flow`) and make rules
(`grade_165.mk`, `grade_165/`). After routing, the hold ECO stage of
release 1.1 runs on the routed database (it found nothing to mend), and
the spare and fill stages of release 1.2 run on it through their own make
files with the grade's folders. `signoff/wdf_165.toml` signs it off with
the kit's extra rules, and `signoff/wdf_165_density.toml` runs the density
rules. `make grade-165-lef-check` holds the grade's abstract to that of
release 1.0 (outline, pin names, order, layers and shapes).

`make grade-165` builds, from an empty build folder, the release 1.3
sources and the release 1.0 abstract, then the grade's layout, views and
view checks, the project's own checks (scan shift, four-state reset check,
equivalence of the hand-off netlist with the spares, feed points, targets,
slices, spares), its sign-off, the density run and the timing with fill.
`make grade-165-paths` reports the worst path of each class at placement
and after routing, and `make grade-165-figures` writes the table against
release 1.3 from both releases' sign-off reports. The record "Release 2.0,
the 165 MHz grade" in `runs/` gives the runs.

## Release 1.3

Release 1.3 is commit c79edb7, whose layout inputs are those of commit
ccb570a. A threshold of 0 turns a detector's flag
(`band_out_tuser[1]` linear, `band_out_tuser[2]` round) off on every beat,
while its score still goes out; every threshold from 1 to 255 flags as
before, the whole band row uses one set, and `ID` reads 0x57444603. The
interface document and the specification's detector sections give the rule
of each release. The RTL, model, case and testbench change is a patch,
`eco/wdf_1_3.patch`, which make applies to a copy after the release 1.1
patch; the bench gained a run with both thresholds at 0 on a seam with
indications and the same rows at 1.

The change is made in the metal and via layers of the routed, filled
release 1.2 database (`metal_eco.mk`, `metal_eco/`). The specification's
section "Metal-only change of release 1.3" gives the plan: 20 spare gates
(10 NOR2, 5 NAND2, 2 O21AI, 2 inverters, a MUX2), found by query as the
nearest free spares to the pins that they join, with no flip-flop and no
buffer. The changed nets are routed in a scratch session in which every
other net is held as special wiring, on Metal2 to Metal4 only; a net that
only gains a pin keeps its wiring and gets a tap, and the taps are mended
in a second held session. Fill on Metal1 to Metal4 is taken out around the
changed nets and drawn again there. `metal_eco/masks.py` counts the shapes
that each mask gained and lost and fails on any change to Metal5,
TopMetal1, their vias, a cell or a pin.

`signoff/wdf_metal_eco.toml` holds the same limits and a `[frozen]` table
whose start is the routed release 1.2 layout, keeping ports, pins, pin
order, outline, clock trees, placement and base layers, and by `layers`
Metal5, TopMetal1, Via4 and TopVia1, with no exception. Its goals hold
cells added, removed, resized and moved at 0 and rerouted nets at 80 or
fewer. The density rules run in `signoff/wdf_metal_eco_density.toml`.
`make metal-eco` rebuilds releases 1.0 to 1.2 from an empty build folder,
makes the ECO, writes and checks the views of 1.2 and 1.3 (the 1.3 LEF must
equal that of 1.2), runs the project's own checks and the sign-off of both
releases with the density runs and the timing with fill, and writes the
before-and-after table (`build/metal_eco/figures.txt`).

## Release 1.2

Release 1.2 is commit 9058b85. It prepares the routed layout of release 1.1
for tape-out, with the function of release 1.1 (`ID` still reads
0x57444602), in stages of its own (`tapeout.mk`, `tapeout/`) that start from
the routed release 1.1 database:

- Spare cells for metal-only changes: 1,230 spares (inverters, NAND2, NOR2,
  AOI21, OAI21, XOR2, XNOR2, MUX2, buffers, delay cells and scan flip-flops
  with reset) in 124 clusters on a grid over the standard-cell area, with
  431 tie cells. Their inputs are tied low within their cluster and their
  outputs are open. The specification's section on spare cells gives the
  plan, `tapeout/check_spares.py` checks it on the final DEF, and the
  hand-off gets the list of spares (`spares.txt`).
- Decap cells in place of filler cells wherever they stay clear of routed
  Metal1, which bring Activ and GatPoly to the kit's density.
- Metal fill on Metal1 to Metal5 and TopMetal1 by the flow's density fill
  with the kit's fill rules, as the last step before the GDS. Nothing is
  drawn on TopMetal2.

`signoff/wdf_tapeout.toml` holds the same limits, and a `[frozen]` table
whose start is the routed release 1.1 layout and which keeps ports, pins,
pin order, outline, clock trees and the place of every start cell. No cell
of release 1.1 moves or goes. Its whole run includes the kit's extra DRC
rules. The density rules run in `signoff/wdf_tapeout_density.toml`.

`make tapeout` rebuilds releases 1.0 and 1.1, builds release 1.2 and its
views in `build/tapeout/views/`, runs its own checks, view checks and
sign-off, the density runs and the extra rules on both releases' streams,
and writes the before-and-after table (`build/tapeout/figures.txt`). The
specification's section on the clock tree now also explains the tree
step's warning on clock paths that differ by 17 cells (the tree is not
changed).

## Release 1.1

Release 1.1 is commit bbb6c47. The contrast's middle box is centred at
window index j - 11.5, but release 1.0 weights it at j - 12, so on a
straight seam the filtered centre settles 32 LSB (half a pixel) west of the
seam. Release 1.1 adds the half pixel where the tracker forms the
measured centre, in the same cycle, and reads 0x57444602 in `ID`. The
specification's Seam tracker section and the interface document give the
rule of each release.

The sources of release 1.0 are frozen, so the change is a patch,
`eco/wdf_1_1.patch`, which make applies to a copy in `build/eco/src` with
its cases generated again from the patched model. The ECO (`eco/`,
`eco/layout.mk`) runs on the routed release 1.0 database: the patched RTL is
synthesized again, the equivalence checker names the 16 registers whose next
state changed, their fan-in cones are copied into the database and the gates
left without a load are removed, the new cells are placed in gaps with every
other cell locked, the changed nets are routed again, and the GDS and views
are written. `signoff/wdf_eco.toml` holds the same limits as release 1.0 and
a `[frozen]` table that keeps ports, pins, pin order, outline, clock trees
and the place of every start cell but the 117 that the ECO removes.

`make eco` builds release 1.1 and its views in `build/eco/views/` (the same
files as those of release 1.0) and runs its sign-off and view checks. Its
pin order file equals that of release 1.0.

## Release 1.0

Release 1.0 is commit e33b247. Its figures above and the record "Release 1.0"
come from one run of that commit in a clean checkout with an empty build
folder. `make views` builds the hand-off views in `build/views/`:

- `wdf.gds`, the merged layout with the SRAM and cell layouts
- `wdf.lef`, the abstract
- `wdf_slow.lib` and `wdf_fast.lib`, timing models of the routed block
- `wdf.v`, the routed netlist with its connected antenna diode, and
  `wdf.spef`, its parasitics
- `wdf.sdc`, the final constraints without the driving cell
- `pin_order.txt`, the placed order of each edge's pins, and
  `scan_chains.txt`

`make view-checks` builds the views and checks each of them as a chip's tools
would read it (record "Hand-off view checks"). The integration notes give the
pins of each edge, the supplies, clocks, resets, test hookup and what no run
has checked. Since release 1.0 the views recipe writes the netlist with the
antenna diode that the SPEF names, so that a timer reads both without a
warning.

## Open items

- The Liberty check of release 1.4's views fails on the hold arcs of 11
  APB address bits: the model asks 13 to 39 ps more hold than the routed
  netlist does in the sign-off timer. The model is written by the router's
  timer, which times the same netlist as the model does, and the two timers
  part on one early path through a repair buffer at a 0.36 ns slew. It
  stands in `signoff/pending`, and `make low-power` ends with this failure
  after everything else has run.
- Sign-off's power report weighs the SRAM clock pin's energy by the states
  of `MEN`, `WEN` and `REN` as if they were independent. In release 1.4
  `WEN` and `REN` are parts of `MEN`, so the report counts the reads and
  writes at the square of their duty and gives 14.61 mW.
  `low_power/sram_power.py` weighs the same energies by the accesses and
  gives 17.40 mW, which we take as the release's power. Both meet the
  20.6 mW goal.
- Release 1.4's side-by-side runs compare the ports only, in zero-delay
  simulation with `scan_en` and `test_mode` at 0; `REN` and `WEN` while
  `MEN` is low do not show there.
- Release 2.0 passes the kit's Metal2 density rule at 35.00% against its
  35% minimum, with no margin (release 1.4's fill rules would give it
  more). Its fill is the release 1.2 fill stage
  unchanged; a layout change that takes Metal2 fill away would fail it.
- The specification budgets the 165 MHz grade's 256x32 SRAM read at about
  0.5 ns, with the flip-flop's setup at the slow corner, where the review
  of the grade's plan said 0.7 ns. The layout keeps +0.68 ns on that read,
  because its SRAM clock leads by more than the budget assumes.
- After release 1.3 the unused spares no longer keep a NOR2 within 100 um
  of 148 logic cells (worst 119.2 um).
- The kit's extra DRC rules ran on the streams of releases 1.1, 1.2 and
  1.3 and found nothing, but not on release 1.0. Its density rules pass on
  every layer that releases 1.2 and 1.3 own. Metal2 passes with the least
  margin (35.3% in release 1.3 against 35%). The deck's global TopMetal2
  rule (TM2.c) reads 0.00%, because the block leaves TopMetal2 to the
  chip, and sign-off has no way to leave one density rule to the chip. It
  stands in `signoff/pending` for the density configurations of releases
  1.2, 1.3, 1.4 and 2.0, and the integration notes give what the chip owes the block on
  TopMetal2. Releases 1.0 and 1.1 have no metal fill.
- Sign-off's extraction leaves the metal fill out, so the timing and power
  of releases 1.2 and 1.3 are signed off without the fill's coupling. The
  project's own timing on the views' SPEF, which counts the fill, finds no
  negative slack in either release (worst +1.209 ns setup, +0.077 ns hold
  at the fast corner for release 1.3; record "Timing with fill"). It is a
  figure, not a sign-off check, and has no crosstalk.
- A patch spread over about 100 um finds 30 spare gates and 4 spare
  flip-flops within 150 um of 97% of the logic cells. Along the SRAM edges
  the fewest are 8 gates and 2 flip-flops.
- The frozen check of release 1.2 lists the spare cells as an exception,
  because its clock tree comparison counts each added flip-flop as a new
  sink even with its clock pin tied low. No cell of release 1.1 is freed by
  it.
- The timing models were written with the cell Liberty of the flow's
  platform (revision 0.1.3), which sign-off also reads. The kit's revision
  0.1.4 times the same netlist up to 0.11 ns worse at the slow corner.
- Four drawn mutants survive in every release, which the bar allows (26 of
  30): their changes are not visible at the ports under the interface's
  rules. The record "Testbench, coverage and mutants of the whole RTL" gives
  each one.
- The ECO copies the whole fan-in cone of each changed register, 260 cells
  with the fanout buffers, where a hand-made patch of the same logic would
  need fewer. 644 nets were routed again, among them neighbours and clock
  leaf nets that the router moved.
- The sign-off figures of releases 1.0 and 1.1 in `runs/signoff.csv` were
  recorded by the release run of release 1.2. Those of release 1.2 were
  recorded by its trial run and recorded again by the release run, on the
  same layout.
- The queue pointer assertion of the release 1.0 sources fires from an
  all-ones start before the first reset. Release 1.1's patch mends it; the
  release 1.0 sources keep it, since they are frozen.
- No chip-level timing run has used the views, and crosstalk was not
  analysed.

RTL freeze was declared at commit f82a7d6, and the outline is frozen in
`flow/config.mk` from that RTL's measured area. Since then the release 1.0
RTL gained assertions only (commit 5665235), which leave the synthesized
netlist unchanged.

## Building and testing

The test command, which CI runs, is

    make test

It synthesizes the RTL, places it on the project's floorplan, proves the
placed netlist equal to the RTL, holds the placed layout to the floorplan and
scan targets, and runs `signoff run signoff/wdf.toml --only
lock,design,bench,coverage` and `--only lock,mutants`, and `signoff run
--early` on the placed layout. It then applies the release 1.1 patch to a
copy, generates its cases and runs the patched bench (`make
eco-bench-short`) and the patched bench of release 1.3 (`make
metal-eco-bench-short`), and last synthesizes the 165 MHz grade and runs
`signoff run signoff/wdf_165.toml --early` on its netlist (`make
grade-165-early-netlist`), then applies the release 1.4 patch, runs its
bench (`make low-power-bench-short`) and the short form of the side-by-side
runs of the release 1.3 and 1.4 RTL (`make low-power-compare-short`, 41
runs). In a clean clone with an empty HOME, `.ci/run` took 591 s at commit
f5acd24 (the two release 1.4 stages 50 and 28 s).

`make signoff` rebuilds everything from a clean checkout to GDS, applies the
ECO, the tape-out stages and the metal-only ECO, and runs the whole
sign-off of the four releases (`make signoff-1.0`, `make eco-signoff`,
`make tapeout-signoff` and `make metal-eco-signoff`), then builds and signs
off release 2.0 (`make grade-165`) and release 1.4 (`make low-power`), with
the project's own
checks (slices, targets, scan shift, four-state reset check, equivalence of
the hand-off netlist, feed points, for release 1.1 the frozen exception list,
for releases 1.2 and 1.3 the spare checks and for release 1.3 the mask
count). `make metal-eco` builds releases 1.0 to 1.3, signs off 1.2 and 1.3
with the density runs and the extra rules, checks the views of both and
writes the before-and-after table; `make tapeout` does the same for release
1.2 against 1.1. `make views`, `make eco-views`, `make tapeout-views` and
`make metal-eco-views` build the hand-off views of each release, and the
`*-view-checks` targets check them. `make fill-timing-1.2` and `make
fill-timing-1.3` time the views with the fill. `make picture`, `make
eco-picture`, `make tapeout-picture` and `make metal-eco-picture` draw the
layout pictures. `make clock-depth` counts the cells on each register's
clock path in the release 1.0 layout. `make grade-165` builds and signs off
the 165 MHz grade (section "Release 2.0"), and `make grade-165-views`,
`make grade-165-view-checks` and `make grade-165-picture` make and check
its views and draw its picture. `make low-power` builds and signs off
release 1.4 (section "Release 1.4"), and `make low-power-views`, `make
low-power-view-checks` and `make low-power-picture` make and check its views
and draw its picture. `make signoff` took 10,498 s from an empty build
folder at 8 threads (commit 066c228, record "Release 1.4, power recovery of
the 135 MHz grade"), and ends with exit 2 on the listed Liberty miss of
release 1.4.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD, OpenSTA, Yosys, Verilator, KLayout, ImageMagick (for the picture
only), GNU patch, Python 3 and the team's synthesis, place-and-route, simulation and
equivalence tools. Which tool runs each step, and their versions, are in
`tools/README.rst`.

Build products go to `build/`, which may be a link to a cache folder.
