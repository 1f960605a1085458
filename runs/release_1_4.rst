Release 1.4, power recovery of the 135 MHz grade
================================================

The layout of this record was replaced by a new run with the rounding and
status patch (record "Half-up roundings and the STATUS pair").

Release 1.4 is a new layout of the release 1.3 function at 7.407 ns on the
outline, pins and scan chains of release 1.0, with three more kinds of clock
gate and SRAM controls raised only for an access (``eco/wdf_1_4.patch``,
applied after the patches of releases 1.1 and 1.3). It is built by the make
rules of the 165 MHz grade with the release's own files (``low_power.mk``,
``low_power/``) and signed off in ``signoff/wdf_low_power.toml`` against
``signoff/wdf_low_power.limits.toml``, which adds a workload power of at
most 20.6 mW and a setup slack of at least +0.25 ns at the slow corner to
the limits of release 1.3.

The runs below were made in the work folder at commits 8643b7b to 9b5c9ca
at 8 threads. The layout inputs have not changed since e0b300e, which set
the Metal2 fill. The release runs from empty build folders in clean clones
are in the section "Release runs".

Plan
----

We summed the release 1.3 sign-off's ``power/instances.tsv`` by unit and by
register class (``low_power/breakdown.py``) while the patch was written.
The breakdown, the levers with their estimates and the rules of the new
gates are in the specification's section "Power of the 135 MHz grade
(release 1.4)", which we committed after the first layout. The six findings
of the review of the power plan are rows P1 to P6 of the design review.

We built four levers: a gate on the configuration holding copy, a gate on
the APB staged registers, a gate on each SRAM read port's capture
registers, and ``WEN`` and ``REN`` raised only for an access. Their
estimate, about 5.2 mW, is more than twice the 2.3 mW that 20.6 mW needs, so
the tracker's window gate (about 2.1 mW, with the hazards of P1), the
scheduler's timers (0.1 mW) and downsizing (at most a few tenths of the
0.77 mW of logic) were not built.

The gates are ``wdf_clock_gate`` instances in the RTL, like the ten of
release 1.3, because the synthesis script and its register policy are
those of the base grade. Sign-off's RTL check and the equivalence proof
follow instantiated gates with no setting of their own, as the proofs of
the layout below show.

Function
--------

The unchanged testbench passes on the patched RTL (``make
low-power-bench-short``: 16 runs, bench figures equal to release 1.3's).
The side-by-side runs (``make low-power-compare``, ``low_power/compare.py``
and ``low_power/compare_tb.sv``) drive the release 1.3 and 1.4 RTL from the
same reset and inputs and compare every output port at every edge of both
clocks, in six scenarios of ten seeds each: the search window at 0, at 500
and at 1,024, rows with no seam so that the tracker coasts (70% of rows),
a mixed set, and one frame of 1,040 rows. Every run has APB writes and
reads of every register in mid-frame, applies and error clears, the pixel
reset alone, the APB reset alone and both, and an access in the first cycle
after each reset::

    compare: 60 runs, PASS (1.3 against 1.4), no difference, 0 unknown samples
    pix_clk cycles compared 18,457,834, band rows 11,888, seam records 12,351,
    coasting records 6,057, APB transfers 505,498, applies 572

Over the whole set every output bit toggled except ``scan_out`` (tied to 0
in function), ``seam_out_tdata[17]`` (held at 0 by saturation) and
``seam_out_tdata[63]`` (no stimulus found that drives the contrast sum that
high). The self-test ties the holding copy's gate enable to 0 in a copy of
the 1.4 RTL, and the comparison then stops at pixel cycle 1,445 on
``seam_out_tdata``. In throwaway runs, a staged register gate enable of 0,
``apply_start`` or ``clear_start``, a holding copy enable of 0 or
``apply_commit``, a capture gate of a read port at 0, and a capture gate one
cycle early were each seen on the first run. ``REN`` or ``WEN`` without the
port enable is not seen at the ports, since the SRAM model ignores both
while ``MEN`` is 0; that change shows only in the power.

First layout
------------

Synthesis of the patched RTL gave 23,258 cells and 4,735 buffers, inverters
and ties (27,993 in all, 7 s), against 27,969 for release 1.3: 13 clock
gates and 11 read flags more, the write-only A ports' read flags and gates
removed with their capture registers. Floorplan, placement, tree, routing,
hold ECO, spares, fill and the final report took about 2 minutes.

At placement the placer's timing read +0.60 ns. We read the worst path of
each class (``make low-power-paths``, ``scripts/path_classes.tcl``, which
gained the class of gate enables), slow corner, ``func``::

    class          placed    routed    worst path after routing
    SRAM read      +1.152    +1.570    u_history.u_history1.u_sram/B_DOUT[0] -> u_history.u_history1.b_rdata_q[0]
    gate enables   +3.725    +2.910    u_pix_reset_sync.sync_q -> u_resampler.u_clock_gate.u_icg/GATE
    SRAM input     +3.593    +3.286    u_history.write_memory_q[1] -> u_history.u_history1.u_sram/A_MEN
    tracker        +1.069    +1.245    u_tracker.weight_q[1] -> u_tracker.weight_sum_q[23]
    band path      +0.825    +1.252    u_fit.u_solve.lane_matrix_q[0][1] -> u_fit.u_solve.high_product_q[0][23]
    other pixel    +2.302    +2.413    u_sched.read_pointer_q[0] -> u_sched.out_cfg_load_q
    apb unit       +5.675    +6.246    u_config_cdc.error_q[2] -> u_apb.u_error_sync.meta_q[2]

The placed power estimate (``make low-power-placed-power``: typical
corner, placement parasitics, ideal clocks, so without the tree, weighed by
the workload activity of each release's sign-off run) read 10.5 mW against
17.5 mW for the release 1.0 placement with release 1.3's activity:
sequential 9.1 against 12.8 mW and macros 0.46 against 3.78 mW, the latter
with the report's weighting of the SRAM controls that the section below
explains. The tree has 1,039 cells after routing against 973 in release
1.3.

The worst gate enable is the reset synchronizer's output, which every gate
ORs into its enable. The new gates' own enables are not among the worst,
and at the fast corner the read flags' hold into their gates is +0.263 ns,
the least of any gate enable. ``REN`` and ``WEN`` have hold
slacks of +0.306 and +0.444 ns at the fast corner, with ``MEN`` at +0.316 ns
(the hand-off netlist, SPEF and constraints in the sign-off timer). The
hold ECO stage found no pin under its margin: setup +1.245 ns at the slow
corner and hold +0.081 ns at the fast corner in its own timing.

First sign-off and the SRAM power
---------------------------------

The first whole run (``make low-power-signoff``) passed every check but
``record``, which has no rows before a run with ``--record``. It read
14.61 mW, 8.28 mW under release 1.3, where the estimate was about 5.2 mW.
The macros alone fell from 3.78 to 0.47 mW, which the lever cannot give:
the memories make the same reads and writes as before. The SRAM Liberty
weighs the clock pin's energy by the state of ``MEN``, ``WEN`` and ``REN``
(26.0 pJ a read of the 256x32, 33.4 pJ a write, 0.30 pJ an idle edge with
``REN`` high), and the power report takes the three pins as independent. In
release 1.3 two of them are constants on every port but the four history A
ports, so the weights are exact there. In release 1.4 ``REN`` and ``WEN``
are ``MEN`` and an access, so a read at 8.4% duty counts at 0.7%.

``low_power/sram_power.py`` weighs the same energies by the accesses, which
the duties give exactly in release 1.4 (``WEN`` and ``REN`` are disjoint
parts of ``MEN``). It repeats the report's own figure from the duties, to
check the method, and fails when ``WEN`` and ``REN`` together exceed ``MEN``
(its self-test plants such a port)::

    clock pins, report 0.361 mW, by access 3.143 mW
    sign-off power 14.613 mW, with the clock pins by access 17.395 mW

Release 1.3's clock pins read 3.682 mW both ways, so the idle edges that
the new controls remove are worth 0.54 mW. We take 17.40 mW as the
workload power of release 1.4 and the sign-off's 14.61 mW as the figure
that the ``power_mw`` goal judges. Both are under 20.6 mW. Release 1.3's
history A ports are weighed by the report's rule (about 0.1 mW high),
because their states cannot be told from the duties.

Breakdown before and after
--------------------------

From ``make low-power-tables`` on both sign-off reports, typical corner,
the same workload (mW):

======================= ======= ======= ======= ================================
group or unit           1.3     1.4     change  cause
======================= ======= ======= ======= ================================
total, sign-off         22.89   14.61   -8.28
total, SRAM by access   22.89   17.40   -5.49
clock                   5.66    4.41    -1.24   gated subtrees stop
sequential              12.68   8.98    -3.69   gated registers
combinational           0.77    0.75    -0.03
macro, sign-off         3.78    0.47    -3.32   report's independence
macro clock pins by     3.68    3.14    -0.54   idle edges
access
``u_config_cdc``        2.25    0.17    -2.08   holding copy gate
``u_apb``               0.92    0.13    -0.79   staged register gate
SRAM capture registers  1.04    0.12    -0.92   capture gates
``u_tracker``           5.98    6.01    +0.03   not changed
======================= ======= ======= ======= ================================

Registers by class (``low_power/breakdown.py``, flip-flop power only):

============== ======= ============ ========== ============ ==========
class          clock   1.3          1.3 mW     1.4          1.4 mW
============== ======= ============ ========== ============ ==========
behind a gate  pix_clk 2,646        1.21       3,214        1.32
behind a gate  apb_clk 0            0          366          0.00
load enable    pix_clk 1,250        7.51       890          5.43
load enable    apb_clk 372          0.80       6            0.01
every cycle    pix_clk 533          3.04       336          2.09
every cycle    apb_clk 56           0.12       56           0.12
============== ======= ============ ========== ============ ==========

Each lever against its estimate:

==================================== ============= ================================
lever                                estimate (mW) measured (mW)
==================================== ============= ================================
holding copy behind a gate           2.1 + 0.4     2.08 registers, tree in the row
                                                   below
APB staged registers behind a gate   0.8           0.79
SRAM capture registers behind gates  1.0 + 0.3     0.92 registers, tree below
``REN`` and ``WEN`` on access only   0.6           0.54 (by access)
tree cells behind the new gates      0.7 (in the   1.27, all of the clock group's
                                     rows above)   fall
all built levers                     5.2           5.49 (by access)
==================================== ============= ================================

Clock gating table of the routed netlist (``low_power/gating.py``: enable
duty is the static probability of the gate cell's enable pin on the
workload, reset included):

=================================================== ========= ============
gate                                                registers enable duty
=================================================== ========= ============
``u_apb.u_staged_gate``                             366       0.04%
``u_config_cdc.u_hold_gate``                        360       0.02%
``u_fit.u_band_buffer.u_b_capture_gate``            16        8.38%
``u_history.u_history0..3`` A and B capture gates   16 each   4.20 to 7.34%
``u_linear.u_column_averages.u_b_capture_gate``     32        7.34%
``u_resampler.u_window_buffer.u_b_capture_gate``    32        8.45%
the ten gates of release 1.3                        2,646     0.15 to 9.10%
=================================================== ========= ============

3,580 of 4,868 registers (73.5%) are behind a gate. ``u_tracker`` (963) and
``u_input`` (106) have none, and the tracker is now 41% of the sign-off
power.

Clock tree
----------

The tree settings are those of the base grade: clusters of 8 (the Liberty
fanout limit), 200 um between buffers and a skew bound of 0.25 ns. The
tree has 1,039 cells against 973 (each new gate starts a subtree of its
own), and its power fell from 5.63 to 4.36 mW because the subtrees behind
the new gates are idle. Skew is 0.242 ns against 0.205 ns, and fast-corner
hold +0.076 ns against +0.066 ns, so no delay cells were added for it.

We tried one tree change for power, on the same placement: the tree
builder's buffers limited to ``sg13g2_buf_2``, ``_4`` and ``_8``, since the
30 ``sg13g2_buf_16`` of the trunk took 0.55 mW. A power run of sign-off on
both routed layouts (before spares and fill) read::

    tree                       clock power   workload power   latency, slow   register spread   hold buffers
    base settings              4.411 mW      14.575 mW        1.57-1.69 ns    286 ps            70
    without sg13g2_buf_16      4.337 mW      14.501 mW        2.29-2.39 ns    338 ps            86

It saves 0.07 mW for 0.7 ns more insertion delay, 52 ps more spread between
registers, which fast-corner hold has to absorb, and 16 more hold buffers.
We kept the base settings.

Density
-------

With release 1.2's fill the density run of the first layout failed only
on TM2.c, but ``low_power/density_margin.py`` failed it on Metal2: 35.31%,
0.31 points over the 35% minimum. Metal2 runs vertically and was offered
only 2 um strips. We offered it every rectangle from 5 x 5 to 2 x 2 um
(``low_power/fill_rules.py``, applied to the release 1.2 rule file), and
measured the fill alone on the spares database first: Metal2 fill went from
19.95% to 23.73% of the die. The density run of the final layout::

    OPEN  drc          3 of 4 items passed (only rule/TM2.c, listed as 'tool:')
    M2.j     Metal2     39.10      35.00  60.00  4.10    pass
    Result: PASS   (every rule on the block's own layers at least 3.46 points inside its limits)

Second sign-off
---------------

The whole run with ``--record`` (``make low-power-signoff
SIGNOFF_FLAGS=--record``) ended SIGNOFF PASS with 29 checks, the extra rules
included (0 markers), and wrote 20 rows of ``wdf_low_power`` into
``runs/signoff.csv``. ``runs/release_1_4_report.txt`` holds its verdict
lines. Before and after (``make low-power-figures``, from the release run
of release 1.3's reports and this run):

=================================== ============= =============
figure                              release 1.3   release 1.4
=================================== ============= =============
setup, func, slow, sign-off         +1.229 ns     +1.108 ns
setup, func, slow, with fill        +1.209 ns     +1.181 ns
setup, func, slow, fill, corner RC  +1.138 ns     +1.002 ns
hold, func, fast, sign-off          +0.066 ns     +0.076 ns
hold, func, fast, with fill         +0.077 ns     +0.092 ns
setup, shift, slow, sign-off        +1.605 ns     +2.079 ns
workload power, sign-off            22.89 mW      14.61 mW
workload power, SRAMs by access     22.89 mW      17.40 mW
clock power                         5.66 mW       4.41 mW
clock tree cells                    973           1,039
clock skew                          0.205 ns      0.242 ns
port register skew                  0.075 ns      0.127 ns
clock latency, slow                 1.755 ns      1.693 ns
synthesized cells                   27,969        27,993
placed cells                        35,080        34,998
cell area                           593,205 um2   596,223 um2
utilization                         61.3%         61.4%
static IR drop                      0.047%        0.049%
Metal2 density                      35.31%        39.10%
spares                              1,230 + 431   1,230 + 431
                                    ties          ties
layout, synthesis to final report   (1.2 and 1.3  about 2 min
                                    were ECOs)
drc run, main and extra rules       1,335 s       1,463 s
=================================== ============= =============

The static IR drop did not fall with the power (0.049% against 0.047%,
far under 3%); we did not look into where its worst point moved. The spare check passed on the final DEF
(worst distances in its log).

Own checks
----------

``make low-power-own-checks`` ran on the final layout: scan shift through
the 8 chains (the new gates included), the four-state reset check, the
hand-off netlist with its spares proved equal to the release 1.4 RTL by the
equivalence checker (``scan_en`` and ``test_mode`` at 0), feed points,
targets, slices (292 registers, 0.00 um) and spares. Each ran with its
self-test. The views of release 1.4 passed the LEF comparison with release
1.0 and the LEF, GDS, SDC and SPEF checks. ``make low-power-fill-timing``
timed the views with fill in 16 sessions with no negative slack.

The Liberty check failed, and the failure stands in ``signoff/pending``::

    liberty FAIL slow: apb_paddr[0] hold is -0.500 ns in the model and -0.532 ns in the netlist, more than 11 ps apart
    ... 11 address bits at each corner, 13 to 39 ps apart
    LIBERTY CHECK FAIL: 22 faults

The model is written by the router's timer, and the check times the netlist
in the sign-off timer. On the same netlist, SPEF and constraints the
router's timer gives the port a worst hold slack of 0.4497 ns and the
sign-off timer 0.4819 ns; the model gives 0.4499 ns. The earliest path from
the address runs through a repair buffer (``sg13g2_buf_1``, 0.36 ns slew)
into ``u_apb.clear_mask_q``, which is now behind the staged register gate,
and the two timers part on it. The setup arcs of the same ports agree within
2 ps. The model asks for 32 ps more hold than the netlist needs, which is
safe for a chip, but it is a miss of the check, and the view checks run last
in ``make low-power`` so that the rest runs.

The record "Release 2.1, power recovery of the 165 MHz grade" found the
cause later: the timers part at the hold mux after that buffer, not at the
buffer, because the router's timer took the mux's select and its
complement as switching together. The models of every release were written
again with that rule off, and release 1.4's Liberty check passes. The same
record corrects the setup figure above: ``apb_paddr[10]`` and ``[11]`` are
18.7 ps apart at the slow corner, within the check's 2%.

Release runs
------------

The first clean clone, at 9b5c9ca with an empty build folder and
``make low-power NUM_CORES=8``, ran the side-by-side runs, the layout, the
own checks and the whole sign-off (SIGNOFF PASS, 30 checks, the record
check holding 22 figures within 2% of the work folder's rows). Its final
DEF then differed from the work folder's in the fill alone::

    FILLS 212446 ;     (work folder)
    FILLS 225635 ;     (clean clone)
    Metal2 fill shapes 26442 against 39631, the count of release 1.2's rules

Only ``low-power-layout`` listed the release's fill rules as a
prerequisite. The clone built its layout through the views, so the inner
make found no rule file and wrote release 1.2's rules into it. Sign-off
does not judge the density margin, so its whole run passed. We stopped the
clone and the ``make signoff`` clone that had started with it, and commit
066c228 makes every target that starts the inner make build the fill rules
first.

The second clone, at 066c228, ran ``make low-power NUM_CORES=8`` in one
piece in 2,793 s and ended with exit 2 on the listed Liberty miss, after
everything else had passed: the side-by-side runs (60 runs, PASS), the
release 1.0 layout to its abstract, release 1.4's synthesis, layout, hold
ECO, spares and fill, the views with the LEF comparison, the own checks,
the whole sign-off with the extra rules (SIGNOFF PASS, 30 checks, the
record check holding 22 figures within 2% of the work folder's rows), the
density run (OPEN only on TM2.c) with every margin over a point, the timing
with fill (no negative slack) and the power tables with their self-tests.
Its final DEF and synthesized netlist equal those of the work folder byte
for byte. Commit 460aa65 then put the Liberty check after the other four
view checks, which the failure had kept from running in both the work
folder and the clone; run on the clone's views, all four passed.

``signoff run signoff/wdf_low_power.toml -j 8 --release`` on the same build
ended SIGNOFF PASS with 30 checks in 1,341 s. The verdict lines are in
``runs/release_1_4_report.txt``.

``make signoff``, which now ends with releases 2.0 and 1.4, ran from an
empty build folder in a third clean clone at 066c228 (section "make signoff
from an empty build folder" below).

make signoff from an empty build folder
---------------------------------------

A third clean clone of 066c228, started beside the second, ran ``make
signoff NUM_CORES=8`` from an empty build folder in 10,498 s. It rebuilt and
signed off every release in turn, each with the project's own checks::

    SIGNOFF PASS wdf: 30 passed                 release 1.0
    SIGNOFF PASS wdf_eco: 31 passed             release 1.1
    SIGNOFF PASS wdf_tapeout: 31 passed         release 1.2
    SIGNOFF PASS wdf_metal_eco: 31 passed       release 1.3
    SIGNOFF PASS wdf_165: 30 passed             release 2.0, density OPEN on TM2.c only, no negative slack with fill
    compare: 60 runs in 155 s, PASS            release 1.4
    SIGNOFF PASS wdf_low_power: 30 passed       release 1.4, density OPEN on TM2.c only, margins PASS, no negative slack with fill
    LIBERTY CHECK FAIL: 22 faults               release 1.4's view checks, the last step; exit 2

It is the first run of the split sign-off settings of releases 1.0 to 1.3
from an empty build folder. Only the listed Liberty miss failed.

What went unchecked
-------------------

- The sign-off's power report counts release 1.4's SRAM reads and writes at
  the square of their duty. The by-access figure is our own script on the
  same Liberty energies, not a sign-off check.
- The side-by-side runs are zero-delay and hold ``scan_en`` and
  ``test_mode`` at 0; power-only changes (``REN`` and ``WEN`` while ``MEN``
  is 0) do not show at the ports. Gate timing is left to static timing.
- Sign-off's extraction leaves the metal fill out; the timing with fill is
  our own, on the views' SPEF, without crosstalk.
- The tracker's window gate, the timers and downsizing were estimated and
  not built, so their estimates are not measured.
- The Liberty view check fails on the APB address hold arcs (above).
