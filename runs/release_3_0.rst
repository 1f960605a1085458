Release 3.0, the compact derivative
===================================

The layout of this record was replaced by a new run with the rounding and
status patch (record "Half-up roundings and the STATUS pair").

Release 3.0 is the release 1.4 function (release 1.0 with the patches of
releases 1.1, 1.3 and 1.4, ``ID`` 0x57444603) on the outline that a second
chip's slot of 1,700 x 850 um allows: a die of 1,699.20 x 849.60 um
(1,443,640 um2, 20.4% under the 1,814,741 um2 of releases 1.0 to 2.1),
twice as wide as tall. Clocks, constraints, port budgets, modes, scan and
clock gates are release 1.4's. It is built by the locked make rules of the
165 MHz grade in a make of its own (``compact/build.mk``, started by
``compact.mk``) with release 1.4's sources and constraints, its own fill
rules and its own floorplan scripts and settings in ``compact/``, and signed off in
``signoff/wdf_compact.toml`` against ``signoff/wdf_compact.limits.toml``.
No RTL patch was made and the testbench is unchanged.

The runs below were made in the work folder at 8 threads (the exploring
runs of the floorplan also in a copy of the work tree at 4 and 6 threads),
from commit 9038cda (the plan) to f4611ed (the make rules, the record rows
and the pin tables), and the density closure at 9879796 on the routed
database of f4611ed. The release runs from an empty build folder in a clean
clone are in the section "Release run".

Plan
----

The specification's section "Compact derivative (release 3.0)" gives the
area budget (66.7% starting and about 78% routed utilization with the
macros, about 73% of the free rows after routing), the floorplan from the
data flow, the east edge stack and the channel height. Rows A1 to A5 of the
design review hold the findings on the plan. The first floorplan followed
it: the history memories as a 2 x 2 block in the south-east corner, the
lower pair mirrored on the south edge and the upper pair upright, one
channel of 59.59 um between them, a gap of 25 um between the upper pair
with a placement blockage only, the band buffer under the window buffer's
east half, and the south pins just west of the history block.

Floorplan judged at global route
--------------------------------

Each arrangement was taken through placement, global route and the rest of
the layout, which takes about 2.5 minutes, and read on the congestion
report, the picture and the timing. Overflow is the router's count of
tracks over its adjusted capacity, wire length that of the
global route, and setup the flow's own figure after routing (slow corner).
Detailed routing ended with 0 violations in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 58 12 14 10

   * - trial
     - change
     - overflow (tracks)
     - wire length (um)
     - setup (ns)
   * - A
     - first floorplan (gap 25 um, block on the east edge, band buffer halo 20 um)
     - 374
     - 2,203,984
     - +0.878
   * - B
     - band buffer halo 10 um, gap 30 um, block 20 um off the east edge
     - 118
     - 2,102,234
     - +1.194
   * - C
     - B with Metal2 and Metal3 capacity raised in the gap by a region adjustment (dropped)
     - 165
     - 2,105,251
     - +1.228
   * - D
     - B with a gap of 40 um
     - 12
     - 2,089,094
     - +1.093
   * - E
     - B with a gap of 48 um
     - 13
     - 2,102,025
     - +1.119
   * - F
     - D with 100 rounds of rip-up (the router stops at 24; dropped)
     - 12
     - 2,089,094
     - +1.093
   * - G
     - D with the block 30 um off the east edge
     - 11
     - 2,104,344
     - +1.173
   * - H
     - G with the rows removed from the history-row gaps
     - 4
     - 2,110,852
     - +1.073
   * - I
     - H with the south pins centred on the south-west quarter
     - 3
     - 2,096,100
     - +1.062
   * - J
     - I with the band buffer 107 um further east (dropped)
     - 7
     - 2,053,324
     - +0.829
   * - K
     - I with a gap of 48 um
     - 2
     - 2,094,364
     - +0.679
   * - L
     - K with a half-density strip west of the upper west macro (dropped)
     - 4
     - 2,103,631
     - +1.065
   * - R
     - K with the band buffer placed from the detector columns
     - 2
     - 2,057,774
     - +0.858
   * - S
     - R with 60% of Metal2 kept for pin access (chosen)
     - 0
     - 2,056,291
     - +0.935

Release 1.4's global route has no overflow at 2,148,067 um.

What each change answered:

- A. The congestion report put 353 of the 374 tracks on Metal2, in three
  places: the gap between the upper pair (x 1,200 to 1,250 um), the 10 um
  core margin east of the block, which the router used as the channel's east
  exit, and the channel's west mouth. The placed SRAM read class was the
  window buffer (+0.587 ns against +1.152 ns in release 1.4), because the
  band buffer with its 20 um halo stood so close under it that the capture
  registers of its east half had no rows.
- B and D to G. 63 nets left north through a 30 um gap, whose adjusted
  capacity holds 54, so the gap grew to 40 um and then 48 um, beyond the
  plan's 20 to 30 um (row A1). A wider gap drew more nets, and 100 rounds of
  rip-up gave nothing. A column of rows between the block and the east core
  edge gives the channel a real east exit.
- C. A region adjustment can only take capacity away, so it could not give
  the gap back what the layer setting keeps for pin access.
- H. The last overflow in the gap sat where a TopMetal1 strap's via stack
  lands on the supply rails of rows left inside the gap (capacity 11 where
  its neighbours have 17). These rows can hold no cell, and the tap-cell
  step now removes them (36 rows).
- I and L. What remained sat at the upper west macro's north-west corner.
  The clock, reset and scan nets from the south pins climbed along the
  block's west side, so the south pins moved west to the middle of the
  south-west quarter. A strip of half density beside the macro only moved
  the overflow into the strip.
- R. The nets at that corner were those of the 128 detector input slice
  registers, fixed over the block's north-west part and loaded from the
  channel's capture registers. The band buffer, whose west edge sets the
  slice columns, is now placed so that the detector input columns end 20 um
  west of the block's halo. Wire length fell by 37 mm.
- S. Two tracks remained at the foot of the detector columns. Release 1.0's
  65% Metal2 reserve was chosen to shorten detailed routing; at 60% the
  global route ends without overflow, and the tree and routing step takes
  45 s with detailed routing clean.

The alternative arrangement of the plan (two stacked pairs at the two south
corners, or the east pins at a tighter pitch) was not tried. No report
pointed at the stack or the pins: the east pins fit with 71 um to spare,
and every hot spot lay at the channel's exits.

Spare cells in the channel
--------------------------

With trial K's layout the spare check failed: 59 cells in the east half of
the channel had no spare within 100 um (worst 217 um), because the spare
script found no free site near its grid points there. A taller channel
(68 um) gave 79 such cells and 19 tracks of overflow, and a partial
placement blockage over the channel made the legalizer push its cells out
(4,949 tracks of overflow, setup -0.033 ns). The cause was the router's
macro step: it adds a soft blockage round every macro and, for the two
aligned macros of the east pair, stretches them over the whole channel
between them, which the spare script counts as taken. The tap-cell step now
removes soft blockages that reach beyond a macro's halo. The history unit's
cells also keep two sites of padding on their east side; without it two
round detector flip-flops were 101.3 um from a spare flip-flop.

Worst paths by class
--------------------

``make compact-paths`` (``scripts/path_classes.tcl``), slow corner,
``func``, slack in ns, with release 1.4's from the same script on its own
databases::

    class          1.4 placed  3.0 placed  1.4 routed  3.0 routed  worst path of 3.0 after routing
    SRAM read      +1.152      +0.763      +1.570      +1.510      u_history.u_history1.u_sram/A_DOUT[15] -> u_history.u_history1.a_rdata_q[15]
    gate enables   +3.725      +1.925      +2.910      +1.394      u_pix_reset_sync.sync_q -> u_history.u_write_gate.u_icg/GATE
    SRAM input     +3.593      +4.341      +3.286      +3.435      u_history.write_memory_q[1] -> u_history.u_history1.u_sram/A_MEN
    tracker        +1.069      +0.470      +1.245      +0.975      u_tracker.box_delay_q[15][2] -> u_tracker.score_q[16]
    band path      +0.825      +0.346      +1.252      +0.935      u_fit.u_solve.high_product_q[1][0] -> u_fit.u_solve.g_split_rows.high_sum_q[29]
    other pixel    +2.302      +1.731      +2.413      +1.775      u_config_cdc.cfg_valid_q -> u_config_cdc.matrix_q[185]
    apb unit       +5.675      +6.140      +6.246      +6.162      u_config_cdc.cfg_valid_q -> u_apb.u_loading_sync.meta_q

Placement times ideal clocks. The denser rows cost the tracker and the band
path about 0.3 to 0.5 ns at placement and the tree and repair won most of
it back. The worst SRAM read is a history memory's read into its capture
register in the channel. In shift the worst endpoint after routing is
``pix_rst_n`` into a history capture gate, +1.696 ns.

Sign-off
--------

The first whole run in the work folder (trial K's layout) failed only on
the record check, as there were no rows yet (setup +0.617 ns). The run of the chosen layout
with ``--record`` (``make compact-signoff SIGNOFF_FLAGS=--record``) ended
SIGNOFF PASS with 29 checks, and ``make compact`` on the same layout ended
``signoff/wdf_compact.toml`` with SIGNOFF PASS, 30 checks with the record
(excerpt in ``runs/release_3_0_report.txt``)::

    PASS  slack        39 of 39 items passed, 233 s
    PASS  ir           2 of 2 items passed, 434 s
            note: static, with ideal supplies: VDD at the 268 points of power.sources; VSS at the 273 points of power.sources
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS wdf_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is +0.911 ns at the slow corner (goal +0.25 ns), hold +0.089 ns at
the fast corner, shift +1.504 ns, the workload takes 14.86 mW in sign-off's
report (bound 20.6 mW), the static drop is 0.085% (1.02 mV), and DRC with
the kit's extra rules has 0 markers.

Density
-------

The density run (``make compact-density``) fails on Metal2 as well as on
the TM2.c ``tool:`` row::

    FAIL  drc          3 of 5 items passed, 464 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (849.60, 424.80) in wdf

``low_power/density_margin.py`` reads Metal2 at 32.88% (2.12 points under
its minimum) and Metal3 at 35.17% (0.17 points over it, under the one-point
margin); every other rule on the block's own layers keeps 2.66 points or
more. The SRAMs themselves carry about 40% of Metal2, so the cause is the
logic. A map of 106 um tiles of the final GDS gives 25 to 30% of Metal2,
drawn and fill together, in the logic tiles of both releases. Release 1.4
reaches 39.10% because about a fifth of its larger core is empty and takes
fill at up to 70%; release 3.0 has no empty region. Drawn Metal2 is 19.1%
of the block (15.4% in release 1.4) and fill 13.7% (23.7%), since the pin
stubs and via pads of the denser rows leave few gaps of the 2.84 um that a
2 um fill shape needs.

Three attempts did not reach 35%:

- Release 1.4's fill rules, derived by ``low_power/fill_rules.py``: Metal2
  32.88%, Metal3 35.17% (the sign-off run above).
- Every rectangle from 5 x 5 um to 2 x 2 um on every metal: Metal2 32.87%,
  Metal3 34.65%, so Metal3 lost.
- Metal2 straps of 2.2 um under every TopMetal1 strap, where the via
  stacks already close Metal2 to through routes, with placement blockages
  beside them so that no cell pin lies under a strap: detailed placement
  failed, as 210 slice registers are fixed inside the strips. Leaving the
  strips out round the slices would leave those registers' pins under a
  strap.

A Metal2 reserve of 75% in the global route left drawn Metal2 and its fill
unchanged (19.13% and 13.78%). The miss stands in ``signoff/pending``
(``wdf_compact_density:drc:rule/M2.j`` and ``compact_density_margin``) at
commit f4611ed. None of these attempts changed the smallest fill shape or
the fill spacing, which the next section finds to be the cause.

Density closure
---------------

All three attempts above kept the smallest fill shape and the spacing of
releases 1.2 to 2.1, which ``tapeout/fill_rules.py`` takes from the kit's
technology values. The kit's layout rules give smaller ones, and the
kit's extra-rule deck, which release 3.0's sign-off runs on the filled GDS,
checks those:

========= ==================================== ============ =============== ============
rule      what                                 layout rules technology      fill follows
                                               (5.18)       values
========= ==================================== ============ =============== ============
MFil.a1   min. filler width                    1.00 um      2.0 um          1.00 um
MFil.a2   max. filler width                    5.00 um      5.0 um          5.00 um
MFil.a    min. filler area                     none         4.0 um2         none
MFil.b    min. filler space                    0.42 um      0.6 um          0.42 um
MFil.c    min. filler space to metal           0.42 um      0.42 um         0.42 um
MFil.d    min. filler space to TRANS           1.00 um      1.0 um          no TRANS
MFil.h/k  coverage in any 800 x 800 um window  25% to 75%   25% to 75%      held
========= ==================================== ============ =============== ============

The layout rules are "SG13G2 Layout Rules", section 5.18 "Metal(n=1-5):
filler", where MFil.b was lowered to 0.42 um in an earlier revision. The
extra-rule deck checks M1Fil.a1 to M5Fil.a1 at 1.00 um, MFil.b at 0.42 um
and MFil.d at 1.00 um; the main deck checks MFil.a2 and MFil.c. The block
draws no TRANS layer, so MFil.d has nothing to hold. With 2 um shapes
0.42 um from the wires, Metal2 needs gaps of 2.84 um between wires; a
1 um shape needs 1.84 um, and shapes 0.42 um apart in place of 0.6 um fit
more to each gap.

``compact/fill_rules.py`` writes release 3.0's rules from release 1.4's:
on Metal1 to Metal4 every rectangle from 5 x 5 um down to 1 x 1 um in 1 um
steps, largest first, and of two equal areas the strip along the layer's
routing direction first, 0.42 um apart and 0.42 um from drawn metal.
TopMetal1 keeps its rule, and TopMetal2 stays with the chip. Metal5 keeps
release 1.4's 2 um strips: it is free over the SRAMs, and a first fill of
the same layout with the new shapes on Metal5 too, read from the fill
shapes' areas, took it to 62.6% against its 60% maximum (M5.k).
Releases 1.2 to 2.1 keep their fill rules.

The rules were judged on the routed database of f4611ed before the whole
sign-off: the fill and GDS stages took under a minute, the density run 410 s and the tile
map (``make compact-density-map``, ``scripts/density_map.py``, 100 um tiles
and the deck's eight 800 um windows) 90 s. The map's self-test reads a
known layout in the kit's layer numbers; four faults planted by hand in a
copy of the script (a wrong fill or slit datatype, no slit subtraction, a
wrong Metal2 layer) each made it fail. The first version of the self-test
drew its layout with the script's own datatypes and missed the wrong fill
datatype; it was changed after the release runs, which used the first
version, and the map's figures are the same with either. The fill shapes grew in number
from 15,438 to 41,690 on Metal2 and from 21,056 to 32,397 on Metal3;
shapes with a 1 um side give 56,348 um2 of Metal2 fill, 3.9 points of the
layer. The density run reads Metal2 at 38.83% and Metal3 at 40.82%, and
``low_power/density_margin.py`` passes, with Activ the closest rule at 2.66
points. Per metal, from the tile map of the final GDS (drawn, fill and
their union, in percent of the block, then the worst and best 100 um tile
and the lowest and highest 800 um window):

========= ======= ===== ===== ========== ========== ================
layer     release drawn fill  total      tiles      windows
========= ======= ===== ===== ========== ========== ================
Metal1    before  36.38 5.12  41.50      36.2, 50.2 41.4, 41.7
Metal1    after   36.38 6.39  42.77      37.3, 55.9 42.3, 43.1
Metal2    before  19.13 13.74 32.88      18.6, 52.9 29.9, 34.6
Metal2    after   19.13 19.70 38.83      25.5, 57.2 37.0, 39.8
Metal3    before  22.08 13.09 35.17      22.7, 50.8 32.6, 36.6
Metal3    after   22.08 18.73 40.82      27.1, 61.9 38.8, 41.6
Metal4    before  19.29 20.58 39.86      22.5, 54.8 37.3, 41.9
Metal4    after   19.29 30.53 49.81      29.4, 70.6 48.1, 51.3
Metal5    both    8.16  40.60 48.76      24.0, 64.5 45.2, 49.1
TopMetal1 both    8.47  20.60 29.07      16.9, 32.5 29.0, 30.3
========= ======= ===== ===== ========== ========== ================

The deck's global figures agree with the map within 0.02 points (Metal1
reads 41.52% and 42.78% there). The tiles of the logic between the SRAM
rows gained up to 12 points of Metal2 (row 4 read 22 to 30% before and 31
to 40% after), and the windows keep at least 12 points inside 25% and 75%. Metal2's tile map after the change (total, north row
first, 100 um columns from the west)::

           0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
      8   52  52  51  43  51  52  52  47  37  56  52  52  51  43  51  52  51
      7   41  40  39  36  41  40  40  37  34  41  40  40  40  36  39  40  41
      6   45  49  45  44  49  41  37  31  30  34  41  36  38  38  35  31  46
      5   38  42  40  39  38  35  36  32  28  34  36  36  38  35  32  32  38
      4   40  39  37  35  40  34  33  32  31  36  38  33  33  40  33  34  36
      3   35  29  32  34  41  34  28  34  43  44  41  45  43  48  40  42  40
      2   36  28  28  27  31  37  34  33  39  39  39  41  44  39  38  39  40
      1   38  26  31  33  34  31  35  39  39  40  42  37  40  41  40  39  47
      0   53  38  40  38  41  37  37  57  46  42  38  46  51  45  36  46  55

The whole sign-off of the filled layout (``make compact-signoff``, 17 min at
8 threads) ended SIGNOFF PASS with 30 checks; DRC with the kit's extra
rules, filler width, space and TRANS rules included, has 0 markers, and the
GDS check of the views holds the new fill to the DEF. The density run is
open on the TM2.c ``tool:`` row alone, and the M2.j and margin rows left
``signoff/pending``.

Smaller fill between the wires adds coupling, which sign-off's extraction
leaves out. The timing with fill on the views' SPEF (``make
compact-fill-timing``) keeps every slack positive:

============================== ============== ==============
path                           1.4's fill     3.0's fill
============================== ============== ==============
func setup, slow, views' SPEF  +0.846 ns      +0.809 ns
func setup, slow, corner RC    +0.706 ns      +0.665 ns
func hold, fast, views' SPEF   +0.086 ns      +0.084 ns
func hold, fast, corner RC     +0.093 ns      +0.091 ns
shift setup, slow, views' SPEF +1.532 ns      +1.479 ns
shift setup, slow, corner RC   +1.285 ns      +1.227 ns
============================== ============== ==============

The worst paths are the same endpoints (``u_tracker.score_q[16]`` in
function, ``pix_rst_n`` into a history capture gate in shift), 36 to 58 ps
slower. Power by access stays 17.64 mW, as sign-off's power leaves fill
out too.

Not checked: the coupling of the fill in sign-off's own timing (our timing
with fill stands in), crosstalk, and the chip's own density run over the
block. Finer fill steps than 1 um were not tried, as no rule needed them.

Own checks
----------

On the final layout, in ``make compact``:

- Target check with release 3.0's floorplan rules
  (``compact/floorplan_rules.tcl``): die 1,443,640 um2 in the slot, aspect
  2.000, utilization 74.5% placed and 77.2% routed (bounds 66% to 80%),
  free-row density 67.0% placed and 71.6% routed without the channel
  (release 1.4: 49.8% routed), channel 59.59 um, every keep-out held, pins
  on their edges in bit order, 8 chains. Its self-test, the same rules on
  release 1.4's placement, failed with 29 misses as it should.
- Slices: 292 registers in 7 slices, 0.00 um from their sites.
- Scan shift through all 8 chains (634 to 635 flip-flops on ``pix_clk``,
  428 on ``apb_clk``), 699 shift cycles; the self-test's broken chain fails.
- Four-state reset check: pass; its self-test fails as it should.
- Equivalence of the hand-off netlist with its spares against the release
  1.4 RTL, ``scan_en`` and ``test_mode`` at 0: EQUIVALENT.
- Feed points: 268 VDD and 273 VSS, as the final DEF gives.
- Spares: 905 spares and 317 ties in 91 clusters; worst distance 75.0 um to
  an inverter, 79.6 um to a NAND2, 80.5 um to a NOR2 and 95.0 um to a
  flip-flop (limit 100 um); its self-test catches 3 of 3 plants.
- Power by access (``make compact-tables``): 17.64 mW, bound 20.6 mW.
- Timing with fill on the views' SPEF (``make compact-fill-timing``): no
  negative slack. ``func`` slow setup +0.846 ns (+0.706 ns at the corners'
  RC, 0.205 ns under sign-off), fast hold +0.086 ns; shift slow setup
  +1.532 ns (+1.285 ns at the corners' RC).
- Views and view checks: LEF, GDS, Liberty at both corners, SDC, SPEF and
  netlist pass, each with its planted fault caught. The LEF comparison with
  release 1.0 holds names, directions, layers, edges and order, and its
  self-test catches two neighbouring east pins swapped and a pin moved to
  Metal4. The pin order file equals the floorplan's pin plan, and the pin
  tables of the integration notes equal the layout.

Before and after
----------------

``make compact-figures`` (``grade_165/figures.py``) on the sign-off runs
of releases 1.4 and 3.0, with the figures above added. Release 3.0's rows
with fill, its density rows and its DRC time are of the work folder's runs
at 9879796, after the density closure; its other rows are unchanged from
f4611ed:

=================================== ============== ==============
figure                              release 1.4    release 3.0
=================================== ============== ==============
die area                            1,814,741 um2  1,443,640 um2
core area                           1,752,340 um2  1,383,596 um2
utilization, routed                 61.4%          77.2%
free-row density, routed            49.8%          71.6%
placed cells                        34,998         34,633
cell area                           596,223 um2    588,521 um2
wire length (sign-off)              1,591 mm       1,496 mm
global route wire length            2,148 mm       2,056 mm
setup, func, slow, sign-off         +1.108 ns      +0.911 ns
setup, func, slow, with fill        +1.181 ns      +0.809 ns
hold, func, fast, sign-off          +0.076 ns      +0.089 ns
setup, shift, slow, sign-off        +2.079 ns      +1.504 ns
clock tree cells                    1,039          1,128
clock latency, slow                 1.693 ns       1.736 ns
clock skew                          0.242 ns       0.323 ns
workload power, sign-off's report   14.61 mW       14.86 mW
workload power, by access           17.40 mW       17.64 mW
static IR drop                      0.049%         0.085%
Metal2 density                      39.10%         38.83%
Metal3 density                      38.46%         40.82%
spares and ties                     1,230 and 431  905 and 317
layout steps, synthesis to final    103 s          93 s
DRC run, main and extra rules       1,463 s        888 s
=================================== ============== ==============

Release run
-----------

After the density closure, ``make compact`` ran in a clean clone of
commit 9879796 with an empty build folder at 8 threads in 1,665 s and
exited 0: SIGNOFF PASS with 30 checks (the kit's extra rules and the record
check's 22 figures included), the density run open on the TM2.c ``tool:``
row alone, and the density margin, tile map, own checks, timing with fill,
power tables and view checks passing. Its final DEF and hand-off netlist
are byte-equal to the work folder's; the GDS differs only in its header's
date. ``signoff run signoff/wdf_compact.toml --release`` on the same build
passed (30 checks, 765 s at 8 threads). The excerpt is in
``runs/release_3_0_report.txt``.

``make signoff`` then ran once in a clean clone of commit f6e6fa0 (9879796
with the record and documents) with an empty build folder, and exited 0 after 5,383 s.
Its lanes: the chain of releases 1.0 to 1.3 at 6 threads 5,260 s, releases
2.0, 1.4 and 2.1 at 2 threads 4,267, 4,557 and 4,433 s, and release 3.0
(``make compact``) at 3 threads 3,143 s. All eight configurations ended
with SIGNOFF PASS, every density run was open on its TM2.c row alone, and
release 3.0's final DEF and netlist are again byte-equal to the work
folder's.

The release run before the density closure, ``make signoff`` in a clean
clone of commit f4611ed (5,537 s), gave the same SIGNOFF PASS for every
configuration, but release 3.0's density run failed on M2.j and its lane
ended with exit 2 on the density margin. ``signoff run --release`` on that
build passed (30 checks, 1,442 s at 3 threads). Its summary printed ``exit
unknown after 0 s`` for release 3.0's lane, because the recipe's shell
stopped at the failing command before writing the status line; the recipe
now catches the exit code first.

What went unchecked
-------------------

- The chip's own density run over the block; the block's run passes on
  its own layers with its new fill (section "Density closure").
- TopMetal2 density is the chip's (the TM2.c ``tool:`` row).
- The alternative arrangement of two stacked pairs was not laid out.
- The feed points assume the chip grid of releases 1.0 to 2.1 on the new
  outline; no chip grid is drawn.
- No chip-level timing, no crosstalk; sign-off's extraction leaves the fill
  out, and our own timing with fill stands in.
- Clock skew rose to 0.323 ns; hold keeps +0.089 ns, and no other tree
  setting was tried.
