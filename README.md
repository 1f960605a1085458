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

![Routed layout](doc/layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. Run records are in
`runs/`.

**Status: not signed off.** The latest whole sign-off run ends SIGNOFF OPEN
on the mutant score; the open items are listed below and in
`signoff/pending`.

## Targets and results

Figures from the whole sign-off run of the layout of commit e9191f1 (frozen
RTL of f82a7d6 and frozen outline, `make BUILD=build/full4 signoff`, record
"Clock trees, routing and the whole sign-off" in `runs/full_signoff.rst`)
unless the row names another run. Timing is extracted, with 5% derates and the
specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| pix_clk setup, slow corner, func | 135 MHz (7.407 ns), slack >= 0 | +1.230 ns, TNS 0 | whole sign-off e9191f1 |
| apb_clk and shift mode setup | 50 MHz, 25 MHz shift | shift slow +1.605 ns; all modes and corners >= 0 | whole sign-off e9191f1 |
| hold, every mode and corner | slack >= 0 | +0.066 ns (fast corner) | whole sign-off e9191f1 |
| port budgets | 3.3 / 3.7 / 8 ns from mean arrival | sdc and slack checks pass; port register skew 0.079 ns | whole sign-off e9191f1 |
| clock tree | fanout 8, slew <= 150 ps | skew 0.204 ns, latency 1.75 ns (slow), slew 60 ps (typical) | whole sign-off e9191f1 |
| static IR drop | <= 3% per rail | 0.05% (0.55 mV) at 22.8 mW workload power | whole sign-off e9191f1 |
| outline | 2:1 at 53% starting utilization | 1905.12 x 952.56 um, 52.7% at floorplan, 59.8% routed | floorplan of e9191f1 |
| layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | whole sign-off e9191f1 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | whole sign-off e9191f1 |
| throughput | 128 band pixels per line | 128 | bench, whole sign-off e9191f1 |
| tracker update | <= 26 cycles | 24 (worst row) | bench, whole sign-off e9191f1 |
| output latency | exactly 6,600 cycles | min 6,600, max 6,600 | bench, whole sign-off e9191f1 |
| size | about 31,000 placed cells | 33,276 placed (28,029 synthesized) | whole sign-off e9191f1 |
| band path slices | within 5 um, bit order kept | 292 registers, 0.00 um | check_slices on build/full4 |
| scan | 8 chains, 7 pix_clk within 10% | 632 to 633 (pix_clk), 428 (apb_clk), all shift | scan shift on build/full4 |
| reset | no unknown control output | pass, RTL and routed netlist | reset check on build/full4 |
| coverage | 90% lines and branches | 99.2% lines, 98.1% branches | whole sign-off e9191f1 |
| mutants | 85% of 30, 70% of 20 control | **80% (24 of 30)**, 80% control | whole sign-off e9191f1 |


## Open items

- **Mutant score.** 24 of 30 drawn mutants are caught, under the 85% bar.
  No test was found for the six survivors; `signoff/pending` gives the reason
  for each. This is the only item that keeps the whole sign-off at SIGNOFF
  OPEN.
- The rtl check proves all but 335 of 16,197 compare points; those (solve
  and moment products) rest on 20,000 random cycles, as the check notes.
- Not run: the kit's extra DRC rules and its density rules (`extra_rules =
  false`). No metal fill is drawn.
- The die area is not yet a locked goal of the specification's limits.

RTL freeze was declared at commit f82a7d6, and the outline is frozen in
`flow/config.mk` from that RTL's measured area. Later RTL changes need a
reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make test

It synthesizes the RTL, places it on the project's floorplan, proves the
placed netlist equal to the RTL, holds the placed layout to the floorplan and
scan targets, and runs `signoff run signoff/wdf.toml --only
lock,design,bench,coverage` and `--only lock,mutants`, and `signoff run
--early` on the placed layout. `make views` builds the hand-off views (GDS, LEF, Liberty at the slow
and fast corners, netlist, SPEF, SDC and pin order) in `build/views/`, and
`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and the project's own checks.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and the team's synthesis,
place-and-route, simulation and equivalence tools. Which tool runs each step,
and their versions, are in `tools/README.rst`.

Build products go to `build/`, which may be a link to a cache folder.
