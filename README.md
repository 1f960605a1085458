# dianthus-wdf

The weld defect finder (`wdf`) is a flat IHP SG13G2 macro of the pipe-mill
X-ray inspection ASIC. It takes 1,280-pixel detector rows from the west at one
pixel per cycle of a 135 MHz pixel clock, tracks the weld seam with box-sum
contrast, a centroid and an alpha-beta filter, resamples a 128-pixel band
centred on the seam at 1/64-pixel steps, fits and removes a cubic bead
profile, and flags linear and round indications. Band rows leave on the east
edge exactly 6,600 cycles after their last raw pixel, with a seam record per
row. An APB3 register file on a 50 MHz clock holds the fit matrix, gains and
thresholds. The block has 33,276 placed cells and seven two-port SRAMs.

![Routed layout of release 1.0](doc/layout.png)

The specification (the plan, with its floorplan and clocking), the interface
document (ports and registers), the design review and the integration notes
are in `doc/`. Run records are in `runs/`.

**Status: signed off.** The release run of commit e33b247 (record "Release
1.0" in `runs/`) rebuilt everything from an empty build folder. `make
signoff` ended with SIGNOFF PASS, with `signoff/pending` empty, and
`signoff run signoff/wdf.toml --release` on the same build passed too. The
project's own checks passed on that same layout.

## Targets and results

Figures from the release run of commit e33b247 (`make signoff`, then
`make view-checks` and `signoff run signoff/wdf.toml --release`) unless the
row names another run. Timing is extracted, with 5% derates and the
specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| pix_clk setup, slow corner, func | 135 MHz (7.407 ns), slack >= 0 | +1.230 ns, TNS 0 | release e33b247 |
| apb_clk and shift mode setup | 50 MHz, 25 MHz shift | shift slow +1.605 ns; all modes and corners >= 0 | release e33b247 |
| hold, every mode and corner | slack >= 0 | +0.066 ns (fast corner) | release e33b247 |
| port budgets | 3.3 / 3.7 / 8 ns from mean arrival | sdc and slack checks pass; port register skew 0.079 ns | release e33b247 |
| clock tree | fanout 8, slew <= 150 ps | skew 0.204 ns, latency 1.75 ns (slow), slew 60 ps (typical) | release e33b247 |
| static IR drop | <= 3% per rail | 0.05% (0.55 mV) at 22.8 mW workload power | release e33b247 |
| outline | 2:1 at 53% starting utilization, frozen at RTL freeze | 1905.12 x 952.56 um (1,814,741 um2, goal 1,814,000 to 1,815,500 passes), 52.7% at floorplan, 59.8% routed | release e33b247 |
| layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | release e33b247 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | release e33b247 |
| throughput | 128 band pixels per line | 128 | bench, release e33b247 |
| tracker update | <= 26 cycles | 24 (worst row) | bench, release e33b247 |
| output latency | exactly 6,600 cycles | min 6,600, max 6,600 | bench, release e33b247 |
| size | about 31,000 placed cells | 33,276 placed (28,029 synthesized) | release e33b247 |
| band path slices | within 5 um, bit order kept | 292 registers, 0.00 um | check_slices, release e33b247 |
| scan | 8 chains, 7 pix_clk within 10% | 632 to 633 (pix_clk), 428 (apb_clk), all shift | scan shift, release e33b247 |
| reset | no unknown control output | pass, routed netlist | reset check, release e33b247 |
| routed netlist equivalence | equal to the RTL | proved, scan_en and test_mode at 0 | equivalence, release e33b247 |
| coverage | 90% lines and branches | 99.2% lines, 98.1% branches | release e33b247 |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 control | release e33b247 |
| hand-off views | usable by a chip's tools | Liberty, LEF, GDS and SDC checks pass; port arcs within 13.3 ps of the routed netlist | view checks, release e33b247 |

## Release 1.0

Release 1.0 is commit e33b247. Its figures above and the record "Release 1.0"
come from one run of that commit in a clean checkout with an empty build
folder. `make views` builds the hand-off views in `build/views/`:

- `wdf.gds`, the merged layout with the SRAM and cell layouts
- `wdf.lef`, the abstract
- `wdf_slow.lib` and `wdf_fast.lib`, timing models of the routed block
- `wdf.v`, the routed netlist, and `wdf.spef`, its parasitics
- `wdf.sdc`, the final constraints without the driving cell
- `pin_order.txt`, the placed order of each edge's pins, and
  `scan_chains.txt`

`make view-checks` builds the views and checks each of them as a chip's tools
would read it (record "Hand-off view checks"). The integration notes give the
pins of each edge, the supplies, clocks, resets, test hookup and what no run
has checked.

## Open items

- Not run: the kit's extra DRC rules and its density rules (`extra_rules =
  false`). No metal fill is drawn, so the chip's fill must cover the block.
- The timing models were written with the cell Liberty of the flow's
  platform (revision 0.1.3), which sign-off also reads. The kit's revision
  0.1.4 times the same netlist up to 0.11 ns worse at the slow corner.
- Four drawn mutants survive, which the bar allows (26 of 30): their changes
  are not visible at the ports under the interface's rules. The record
  "Testbench, coverage and mutants of the whole RTL" gives each one.
- The queue pointer assertion of the scheduler fires from an all-ones start
  before the first reset. Sign-off runs the RTL from zeros, so it is not met
  there.
- No chip-level timing run has used the views, and crosstalk was not
  analysed.

RTL freeze was declared at commit f82a7d6, and the outline is frozen in
`flow/config.mk` from that RTL's measured area. Since then the RTL gained
assertions only (commit 5665235), which leave the synthesized netlist
unchanged.

## Building and testing

The test command, which CI runs, is

    make test

It synthesizes the RTL, places it on the project's floorplan, proves the
placed netlist equal to the RTL, holds the placed layout to the floorplan and
scan targets, and runs `signoff run signoff/wdf.toml --only
lock,design,bench,coverage` and `--only lock,mutants`, and `signoff run
--early` on the placed layout. `make signoff` rebuilds everything from a clean
checkout to GDS and runs the whole sign-off and the project's own checks
(slices, targets, scan shift, four-state reset check, equivalence of the
routed netlist, feed points). `make views` and `make view-checks` build and
check the hand-off views, and `make picture` draws the layout picture.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD, OpenSTA, Yosys, Verilator, KLayout, ImageMagick (for the picture
only), Python 3 and the team's synthesis, place-and-route, simulation and
equivalence tools. Which tool runs each step, and their versions, are in
`tools/README.rst`.

Build products go to `build/`, which may be a link to a cache folder.
