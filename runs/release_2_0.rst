Release 2.0, the 165 MHz grade
==============================

Release 2.0 is a second speed grade of ``wdf`` with ``pix_clk`` at 165 MHz
(6.061 ns) for a detector of 120 frames per second. It is a new layout of
the release 1.3 function on the outline and pins of release 1.0, built by
the base grade's flow scripts with the grade's own constraints
(``constraints/wdf_165_*.sdc``) and make rules (``grade_165.mk``,
``grade_165/``), and signed off in ``signoff/wdf_165.toml`` against the
limits ``signoff/wdf_165.limits.toml``. No RTL change was needed, so there
is no release 2.0 patch and the grade's RTL is that of release 1.3.

The runs below were made in the work folder at commits 511379d to b5ef6f8
(layout inputs unchanged from 511379d), at 8 threads. The release run of
the same layout inputs from an empty build folder in a clean clone is in
the section "Release run".

Plan and constraints
--------------------

The specification's section "Speed grade of 165 MHz (release 2.0)" was
written before the first run, and the three findings of the review of the
grade's plan are rows G1 to G3 of the design review. Working through the
SRAM read budget with the flip-flop's real setup (0.32 ns at the slow
corner) gave about 0.5 ns for a 256x32 read, not the 0.7 ns of the
review, so the specification and row G3 quote 0.5 ns (0.7 ns for a
256x16).

The grade's constraints reuse the base grade's clock and port files and
replace the crossing file by one whose three bounds are 5.7 ns
(``wdf_165_crossings.sdc``). The sign-off settings of the block (ports,
macros, crossings, scan, feed points) moved from ``signoff/wdf_layout.toml``
into ``signoff/wdf_block.toml``, which every configuration now includes, so
that the grade names its own mode files in ``signoff/wdf_165_layout.toml``.
The base configurations read the same settings as before.

First synthesis
---------------

Synthesis of the release 1.3 sources at 6.061 ns gave 23,905 cells and
4,896 buffers, inverters and ties (28,801 in all, 7 s), against 23,176 and
4,793 at 7.407 ns. Its own timing estimate, which is pessimistic on this
block, read -0.77 ns at 6.061 ns where it had read -1.17 ns at 7.407 ns.

Placement
---------

The first placement (``make grade-165-place``) on the base floorplan, grid
and slice scripts gave a worst slack of -0.05 ns and a TNS of -1.71 ns at
the slow corner, with scan flops, clock gates, OCV and uncertainty, within
5% of the period. The placer's own timing read -1.24 ns before repair. We
read the worst path of each class with ``scripts/path_classes.tcl`` (``make
grade-165-paths``), with ideal clocks and placement parasitics, slow corner::

    class          func      shift     worst path (func)
    SRAM read      -0.046              u_fit.u_band_buffer.u_sram/B_DOUT[0] -> u_fit.u_band_buffer.b_rdata_q[0]
    SRAM input     +2.987              u_history.write_q -> u_history.u_history3.u_sram/A_MEN
    tracker        +0.399              u_input.px_data[1] -> u_tracker.box_q[18]
    band path      +0.112              u_fit.u_solve.lane_matrix_q[0][2] -> u_fit.u_solve.high_product_q[0][26]
    other pixel    +1.146              u_sched.read_pointer_q[0] -> u_sched.read_pointer_q[2]
    input ports    +1.220              scan_in[6] -> u_history.u_history3.b_rdata_q[15]/SCD
    output ports   +0.636              u_fit.u_solve.matrix_change_q[8][2] -> scan_out[3]
    pix to apb     +4.946              u_config_cdc.error_q[5] -> u_apb.u_error_sync.meta_q[5]
    apb to pix     +4.074              u_apb.matrix_q[26] -> u_config_cdc.matrix_q[26]
    pix_rst_n      +4.776    +0.975    shift: pix_rst_n -> u_fit.product3_q[20]/RESET_B
    apb_rst_n      +5.184    +3.730    shift: apb_rst_n -> u_apb.matrix_q[220]/RESET_B

The only negative class was the SRAM read, whose clock the tree step
later drives early (0.8 ns at the slow corner); with ideal clocks that lead
is missing. Every other class had margin, so nothing was changed before the
clock tree: no setting, no macro place and no RTL.

The review's finding G2 expected the ``apb_rst_n`` test-mode path to bind
in shift, at about +0.31 ns against 5.7 ns. In this layout the reset nets
are rebuilt as fanout trees before repair (``flow/reset_buffers.tcl``
removed 1,016 buffers), for ``apb_rst_n`` as for ``pix_rst_n``, and the
``apb_rst_n`` path left +3.73 ns at placement. The binding shift path is
the pixel reset's, +0.98 ns at placement. No tree of its own was built.

Clock tree and routing
----------------------

``make grade-165-route`` built the trees and routed in 52 s. ``pix_clk``
reaches its 4,429 registers at 1.683 to 1.804 ns (mean 1.735 ns) and
``apb_clk`` its 428 at 0.696 to 0.716 ns at the slow corner; the seven SRAM
clocks arrive at 0.861 to 0.951 ns, 0.78 to 0.87 ns ahead of the mean. The
router left no violation and no antenna. The same classes after routing,
with propagated clocks and extracted parasitics (both corners loaded in one
session, so these are our own figures, not sign-off's)::

    class          setup slow   worst path
    SRAM read      +0.683       u_resampler.u_window_buffer.u_sram/B_DOUT[31] -> b_rdata_q[31]
    SRAM input     +2.279       u_history.write_memory_q[0] -> u_history.u_history0.u_sram/A_WEN
    tracker        +0.653       u_input.px_data[1] -> u_tracker.box_q[18]
    band path      +0.566       u_resampler.frac_q[1] -> u_resampler.step_low_q[19]
    other pixel    +1.396       u_sched.read_pointer_q[0] -> u_sched.read_pointer_q[2]
    input ports    +0.989       scan_in[4] -> u_history.u_history2.a_rdata_q[10]/SCD
    output ports   +0.839       u_resampler.u_window_buffer.b_rdata_q[22] -> scan_out[1]
    pix to apb     +4.991       u_config_cdc.error_q[5] -> u_apb.u_error_sync.meta_q[5]
    apb to pix     +4.223       u_apb.start_q[16] -> u_config_cdc.start_q[16]
    resets, shift  +1.205       pix_rst_n -> u_fit.product3_q[14]/RESET_B
    hold, fast     +0.091       pix_in_tdata[11] -> u_input.port_data_q[11]

The 256x32 window buffer's read kept +0.68 ns, above the 0.5 ns of the
specification's budget, because its clock leads by 0.83 ns rather than the
0.72 ns assumed there.

ECO stage and tape-out preparation
----------------------------------

The hold ECO of release 1.1 (``eco/eco_fix.tcl``, ``make grade-165-eco``)
found no data pin under a hold margin of 0 and inserted nothing::

    [INFO ECO-0502] Timing: setup 0.566 ns (slow) 1.600 ns (fast), hold 0.187 ns (slow) 0.094 ns (fast).

The spare and fill stages of release 1.2 ran on this database through
``grade_165/prepare.mk``: 124 clusters with 1,230 spares and 431 tie cells,
decap cells in place of filler cells, and fill on Metal1 to Metal5 and
TopMetal1. The spare check passed: worst distance to a spare inverter
76.0 um, NAND2 81.4 um, NOR2 83.1 um, flip-flop 79.1 um; 97.0% of logic
cells have 30 spare gates and 4 spare flip-flops within 150 um.

Own checks and views
--------------------

On the final layout: scan shift of all 8 chains (632 to 633 flops on
``pix_clk``, 428 on ``apb_clk``), the four-state reset check, the proof of
the hand-off netlist with its spares against the release 1.3 RTL
(EQUIVALENT, exit 0, ``scan_en`` and ``test_mode`` at 0), feed points (333
VDD and 342 VSS, as for release 1.0), check_targets, check_slices (292
registers) and the spare check passed, and each self-test failed on its
plant. The views passed the checks of the earlier releases against the
grade's limits, and the new LEF comparison found the grade's abstract equal
to that of release 1.0 (227 pins, 300 pin shapes, outline 1905.12 x
952.56 um); its self-test reported a pin shape moved by 0.48 um and a swap
of two pins.

The first view check failed: the SDC and Liberty checks read the base
grade's limits and found ``pix_clk`` at 6.061 ns instead of 7.407 ns. The
view checks now take the limits file as ``VIEW_LIMITS``. The first timing
run also noted that the design description named the base grade's
constraints; the grade now has its own description
(``grade_165/design_json.py``) with ``pix_clk`` at 6.061 ns and its flow
files, so that the testbench, and with it the workload power, runs at
165 MHz (workload 297,041 ns against 362,921 ns at 135 MHz).

Sign-off
--------

The whole run (``signoff run signoff/wdf_165.toml -j 8 --record``, extra
rules included) ended SIGNOFF PASS with 29 checks in 1,588 s, and wrote the
grade's 20 figures into ``runs/signoff.csv``. A first start without
``--record`` was stopped after two minutes to add it; the density run that
had started in the same process group stopped with it and was started
again. The density run (``signoff/wdf_165_density.toml --only drc``) is
OPEN only on rule TM2.c, the 'tool:' row of the earlier releases::

    PASS  slack        39 of 39 items passed, 286 s
    PASS  power        4 of 4 items passed, 362 s
    PASS  ir           2 of 2 items passed, 890 s
    PASS  lvs          11 of 11 items passed, 967 s
    PASS  mutants      2 of 2 items passed, 1155 s
    PASS  rtl          7 of 7 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS wdf_165: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst paths: setup +0.529 ns (func, slow) from ``u_resampler.frac_q[1]``
to ``u_resampler.step_low_q[19]``; recovery in shift +1.123 ns from
``pix_rst_n`` to ``u_fit.product3_q[14]`` against the 5.7 ns bound; hold
+0.085 ns (fast) into a scan input. The rtl check proved 4,649 of 4,847
registers and ran 64 random runs of 20,000 cycles with no difference.

Timing with fill
----------------

``make grade-165-fill-timing`` timed the views with the fill in their SPEF,
in each mode at both corners (16 sessions, no negative slack). Worst on the
views' SPEF: +0.516 ns setup (func, slow), +0.095 ns hold (fast), +1.097 ns
setup in shift; at the corners' RC scaling the func setup reads +0.410 ns.

Before and after
----------------

``make grade-165-figures GRADE_BEFORE_BUILD=<release 1.3 build>`` writes
the table from the sign-off reports of both releases, the fill timing
tables and the spare lists. Release 1.3 is its sign-off run of commit
c79edb7 (record "Release 1.3 sign-off"), release 2.0 the whole run above.

The table below is ``build/grade_165/figures.txt`` of the release run, which
``grade_165/figures.py`` generated with release 1.3's reports from the
build folder of its sign-off run (given as ``/var/cache/wdf-rel2``, the
cache folder of that run). Every figure of release 2.0 but the run
times equals that of the work folder's run.

    Generated by grade_165/figures.py from /var/cache/wdf-rel2/signoff-metal-eco, build/signoff-grade-165, /var/cache/wdf-rel2/signoff-metal-eco-density, build/signoff-grade-165-density, /var/cache/wdf-rel2/metal_eco/fill-timing/fill_timing.tsv, build/grade_165/fill-timing/fill_timing.tsv, /var/cache/wdf-rel2/metal_eco/spares.txt, build/grade_165/tapeout/spares.txt, build/grade_165/times.

    ===================================  =============  =============
    figure                               release 1.3    release 2.0
    ===================================  =============  =============
    sign-off verdict                     PASS           PASS
    pix_clk period                       7.407 ns       6.061 ns
    crossing and reset bound             7.0 ns         5.7 ns
    setup slack, func, slow, sign-off    +1.229 ns      +0.529 ns
    setup slack, func, slow, with fill   +1.209 ns      +0.516 ns
    hold slack, func, slow, sign-off     +0.291 ns      +0.219 ns
    hold slack, func, slow, with fill    +0.268 ns      +0.210 ns
    setup slack, func, fast, sign-off    +2.986 ns      +1.675 ns
    setup slack, func, fast, with fill   +2.863 ns      +1.552 ns
    hold slack, func, fast, sign-off     +0.066 ns      +0.085 ns
    hold slack, func, fast, with fill    +0.077 ns      +0.095 ns
    setup slack, shift, slow, sign-off   +1.605 ns      +1.123 ns
    setup slack, shift, slow, with fill  +1.629 ns      +1.097 ns
    hold slack, shift, slow, sign-off    +0.291 ns      +0.317 ns
    hold slack, shift, slow, with fill   +0.268 ns      +0.305 ns
    setup slack, shift, fast, sign-off   +4.866 ns      +3.891 ns
    setup slack, shift, fast, with fill  +4.792 ns      +3.813 ns
    hold slack, shift, fast, sign-off    +0.066 ns      +0.085 ns
    hold slack, shift, fast, with fill   +0.088 ns      +0.095 ns
    synthesized cells                    27,969         28,801
    logic cells                          26,873         27,802
    placed cells                         35,080         35,856
    registers                            4,857          4,857
    cell area                            593,205 um2    602,263 um2
    die area                             1,814,741 um2  1,814,741 um2
    utilization                          61.3%          61.8%
    wire length                          1,597 mm       1,584 mm
    clock latency, slow                  1.755 ns       1.726 ns
    clock skew                           0.205 ns       0.143 ns
    port register skew                   0.075 ns       0.082 ns
    clock slew                           61 ps          52 ps
    workload power                       22.89 mW       28.26 mW
    clock power                          5.66 mW        7.39 mW
    leakage power                        43.0 uW        42.6 uW
    static IR drop                       0.047%         0.060%
    density Activ                        38.53%         38.55%
    density GatPoly                      23.09%         22.96%
    density Metal1                       42.08%         42.04%
    density Metal2                       35.31%         35.00%
    density Metal3                       38.64%         38.21%
    density Metal4                       42.54%         42.83%
    density Metal5                       50.14%         49.94%
    density TopMetal1                    29.49%         29.49%
    markers, main rules                  0              0
    markers, extra rules                 0              0
    density rules failing                1              1
    spares, sg13g2_a21oi_1               61             61
    spares, sg13g2_buf_2                 61             61
    spares, sg13g2_dlygate4sd1_1         61             61
    spares, sg13g2_inv_1                 248            248
    spares, sg13g2_mux2_1                61             61
    spares, sg13g2_nand2_1               185            185
    spares, sg13g2_nor2_1                185            185
    spares, sg13g2_o21ai_1               61             61
    spares, sg13g2_sdfrbpq_1             185            185
    spares, sg13g2_tielo                 431            431
    spares, sg13g2_xnor2_1               61             61
    spares, sg13g2_xor2_1                61             61
    drc run, main and extra rules        1,335 s        1,321 s
    step 1_synth                         n/a            6 s
    step 2_floorplan                     n/a            13 s
    step 3_place                         n/a            16 s
    step 4_route                         n/a            53 s
    step 5_eco                           n/a            2 s
    step 7_final                         n/a            12 s
    ===================================  =============  =============

    Density rules failing on release 1.3: rule/TM2.c.
    Density rules failing on release 2.0: rule/TM2.c.
    The sign-off rows come from sign-off's extraction, which leaves the metal fill out. The rows with fill come from the fill timing table on the views' SPEF, which counts it.
    Spares count the cells of each release's spare list, tie cells included.

Release run
-----------

We cloned the project into a new folder, linked its ``build`` to an empty
cache folder and ran at commit 84170dd, whose layout inputs are those of
511379d::

    make grade-165 NUM_CORES=8
    signoff run signoff/wdf_165.toml -j 6 --release   (on the same build, afterwards)

Two earlier clones did not run through. The first, at 4514970 with 4
threads, was stopped by us in its clock tree step: the work folder's run had
not yet written the grade's rows into ``runs/signoff.csv``, so its record
check could not pass, and we wanted the thread count of the work folder's
run. The second, at 9ce6cd9 with 8 threads, stopped after 126 s where the
grade's pin order is compared with the pin plan of release 1.0, which the
release 1.0 floorplan writes and which nothing had built yet in an empty
folder::

    diff: .../build/flow/reports/ihp-sg13g2/wdf/base/pin_order.txt: No such file or directory
    make: *** [grade_165/checks.mk:19: grade-165-views] Error 2

Commit 84170dd makes the release 1.0 floorplan a prerequisite of the
grade's views. The third clone then ran ``make grade-165`` in one piece,
exit 0 after 2,290 s: the release 1.3 sources, the release 1.0 layout to
its abstract, the grade's synthesis, layout, hold ECO, spares and fill
(about 2 minutes in all), views and view checks with the LEF comparison,
the own checks, the whole sign-off with the extra rules (SIGNOFF PASS, 30
checks, the record check holding 22 figures within 2% of the work folder's
rows), the density run (OPEN only on TM2.c) and the timing with fill (no
negative slack). Its final DEF and synthesized netlist equal those of the
work folder's run byte for byte. The verdict lines are in
``runs/release_2_0_report.txt``.

The ``--release`` run on the same build ended SIGNOFF PASS with 30 checks
in 973 s, with every figure equal to the whole run's.

Releases 1.0 to 1.3
-------------------

The split of the sign-off settings touched every configuration of the
base grade, so we ran the four sign-offs of ``make signoff`` again in the
work folder at commit ec280a6, on the layouts of releases 1.0 to 1.3 that
its build held (same layout inputs as their release runs), with the
project's own checks of each release as make runs them::

    make signoff-1.0 NUM_CORES=4         SIGNOFF PASS wdf: 30 passed             1,285 s
    make eco-signoff NUM_CORES=4         SIGNOFF PASS wdf_eco: 31 passed         1,286 s
    make tapeout-signoff NUM_CORES=4     SIGNOFF PASS wdf_tapeout: 31 passed     2,116 s
    make metal-eco-signoff NUM_CORES=4   SIGNOFF PASS wdf_metal_eco: 31 passed   2,215 s

The first two ran one after the other, the last two side by side with the
grade's release run and CI. They ran as the four parts of ``make signoff``,
not as one ``make signoff`` from an empty build folder.

What went unchecked
-------------------

- Sign-off's extraction leaves the metal fill out; the timing with fill is
  our own, on the views' SPEF, without crosstalk.
- Metal2 density is 35.00% against the kit's 35% minimum; it passes, with
  no margin left.
- No chip-level timing run has used the grade's views.
- The fast-corner figures of the specification's SRAM budget are
  estimates, scaled from the slow corner.
- The power is sign-off's at the typical corner, from a workload without
  cell delays, so glitch power is left out.
- Mutant survivors 11, 14, 22 and 30 are those of every release.
- ``make signoff`` of releases 1.0 to 1.3 was run as its four parts on an
  existing build, not from an empty build folder, after the change of the
  sign-off settings.
