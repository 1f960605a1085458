Release 1.1
===========

Release 1.1 of ``wdf`` is commit bbb6c47. It moves the seam centroid's
reference half a pixel east and reads 0x57444602 in ``ID``, and it is made as
an ECO on the routed layout of release 1.0. We cloned the commit into a new
folder, linked its ``build`` to an empty cache folder and ran on four cores::

    make eco NUM_CORES=4
    make signoff-1.0 NUM_CORES=4; make view-checks NUM_CORES=4
    signoff run signoff/wdf_eco.toml -j 4 --release --out build/signoff-eco-release

The first command ran alone. It rebuilt the release 1.0 layout from
synthesis to GDS, applied the patch to a copy, ran the ECO, the project's
own checks on the ECO layout, the whole sign-off of ``signoff/wdf_eco.toml``
and the view checks of release 1.1, in 1,720 s, and ended::

    SIGNOFF PASS wdf_eco: 31 passed; not applicable: rebuilt, levels, faults

The second and third lines then ran side by side on the same build.
``make signoff-1.0`` took 1,835 s and ended as release 1.0 did::

    SIGNOFF PASS wdf: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same slack, power and cell figures as the release 1.0 run. ``make
view-checks`` then passed (179 s). The release run of release 1.1 took
1,853 s and ended::

    SIGNOFF PASS wdf_eco: 31 passed; not applicable: rebuilt, levels, faults

``make eco-figures`` (17 s) and ``make eco-picture`` (11 s) followed on the
same build, for the table below and the picture in the README.

``make signoff`` runs ``make signoff-1.0`` and ``make eco-signoff`` one after
the other. We ran the two halves apart so that the release 1.0 sign-off and
the release 1.1 release run could share the machine. The verdict lines with
their notes are in ``runs/release_1_1_report.txt``.

The defect
----------

The contrast ``K(j)`` puts its middle box over pixels ``x - 15`` to
``x - 8``, whose centre is window index ``j - 11.5``, but release 1.0
weights it at ``q(j) = j - 12``. A bead that is symmetric about column ``c``
is measured at ``64 c - 32``, so the filtered centre of a straight seam
settles 32 LSB west of the seam. The reference model showed it before any
change: a noise-free bead (depth 2,000, sigma 14) with the reset gains over
60 rows settled at ``xf - 64 c = -32`` at columns 200, 333, 640, 641, 900.5
and 1,100, and at -31 and -32 at 640.25 and 640.75. The new case
``seam_centre`` gives -31 to -33 with the release 1.0 model, and the patched
bench fails on the release 1.0 RTL (record "Testbench, coverage and mutants
of the whole RTL", section "Release 1.1").

Release 1.1 adds 32 to ``base_offset_q``, where the tracker forms
``e = m - P`` at step 5 of the row, so no cycle is added. That equals the
centroid at ``q(j) = j - 11.5``. We also changed ``ID`` to 0x57444602, so
that a host can tell which rule the seam records follow. Both are one line
each in ``eco/wdf_1_1.patch``, which also holds the model, the case
generator, the bench and assertions that wait for the first reset.

The cone
--------

The patched RTL was synthesized again with the script and constraints of
release 1.0 (28,006 cells against 28,029, since synthesis is global and
remaps more than the change). The equivalence checker, run on the two
synthesized netlists with registers paired by name, answered NOT-EQUIVALENT
and named 16 registers: ``u_tracker.base_offset_q[5]`` to ``[18]`` and
``u_apb.prdata_q[0]`` and ``[1]``. Its self-test compares the 1.0 netlist
with itself and must fail the stage, and did.

``eco/cone.py`` copied the fan-in cone of those registers' data pins from
the new netlist back to register outputs and ports: 254 cells on 111 leaves
(96 register outputs and 15 ports, taken behind their port buffers). The
tracker's cone is 111 cells and the two read data bits take 143, since the
read multiplexer of each bit is copied whole. The old netlist loses 114
cells once the new cones drive the registers. In the routed database
another three repair buffers were left without a load, so 117 cells were
removed. Six leaf nets would then have driven 9 to 13 inputs, over the
Liberty fanout limit of 8, so six buffers took the cone's loads (and, on
one net, an old load as well). 260 cells were added in all.

Layout
------

Each step saves its own database under ``build/eco/layout`` and the stock
flow's final step writes ``6_final.*`` of the flow variant ``eco``:

- Netlist edit (``eco/eco_netlist.tcl``): cones copied, data pins moved, dead
  gates removed until none is left, fanout buffers added.
- Placement (``eco/eco_place.tcl``): fill removed, every old cell locked, new
  cells put at the centre of their connected pins and legalized. They moved
  5.1 um on average and 22.1 um at most from there. The tracker's 113 cells
  lie at x 1,562 to 1,732 um and y 418 to 508 um, beside their registers,
  and the APB's 147 at x 892 to 1,273 um and y 633 to 936 um, below the
  APB pins.
- Routing (``eco/eco_route.tcl``): incremental global route, wires of the
  touched nets destroyed, detailed route with the settings of release 1.0
  (95 violations after the first pass, 0 after the second), antenna check
  (0, so no diode was added), fill, ``check_wiring`` 0 faults.
- Timing (``eco/eco_fix.tcl``): setup and hold at both corners, with a hold
  repair by delay cells if any data pin misses. None missed, so none was
  added.

================ ======== ========================================
step             seconds  note
================ ======== ========================================
synthesis        6.6      patched RTL
comparison       2.1      NOT-EQUIVALENT, 16 registers
cone             2.9      254 cells, 111 leaves
netlist edit     0.6      260 in, 117 out, 6 fanout buffers
placement        0.8      fill out, old cells locked
routing          3.1      two detailed route passes, 0 violations
timing           2.8      no hold cell
final and GDS    16.1     the stock flow's report and stream
================ ======== ========================================

Before and after
----------------

Sign-off figures of the release runs of both releases (``signoff run``,
extracted, 5% derates). The frozen check gives the counts against the
release 1.0 layout.

=============================== ================= =================
figure                          release 1.0       release 1.1
=============================== ================= =================
cells added / removed           (start)           260 / 117
cells resized / moved           (start)           0 / 0
nets rerouted                   (start)           644
placed cells                    33,276            33,419
cell area                       567,829 um2       568,871 um2
setup, func, slow               +1.230 ns         +1.230 ns
setup, shift, slow              +1.605 ns         +1.605 ns
setup, func, fast               +2.985 ns         +2.985 ns
hold, func, slow                +0.288 ns         +0.289 ns
hold, fast                      +0.066 ns         +0.066 ns
clock skew (pix_clk)            0.204 ns          0.208 ns
power, workload                 22.84 mW          22.85 mW
IR drop                         0.05% (0.55 mV)   0.05% (0.55 mV)
wire length                     1,563,185 um      1,575,068 um
DRC, LVS, antennas, router      0, pass, 0, 0     0, pass, 0, 0
run time to GDS                 about 4 minutes   35 s after 1.0
=============================== ================= =================

Sign-off's frozen check counts 644 rerouted nets where the ECO's own list
has 527, because it also counts the 117 nets of the removed cells. Of the
527, 463 gained or lost a pin and the rest are neighbours that the router
moved, among them clock leaf nets of both clocks. The clock tree check of
``[frozen]`` (cells, places and sinks) still passed.

The goals of ``signoff/wdf_eco.toml`` were written from the patch synthesis
before the layout runs: cells added at most 280, removed at most 140, nets
rerouted at most 700, and ``bench_centre_error_max_lsb`` at most 1. All
passed.

On the same ECO layout the project's checks passed: scan shift through all
eight chains (632 to 633 and 428 flops), the four-state reset check on the
patched RTL and the routed netlist, the equivalence of the hand-off netlist
with the patched RTL (EQUIVALENT, exit 0, 18 s, ``scan_en`` and
``test_mode`` at 0), the feed points, the frozen exception list,
``check_targets`` and ``check_slices`` (292 registers, 0.00 um). Each
self-test failed on its planted fault. The views of release 1.1 passed the
Liberty (756 arcs at both corners within 7.8 ps of the routed netlist), LEF,
GDS, SDC and netlist-with-SPEF checks, and their pin order file equals that
of release 1.0.

Trial runs
----------

These runs on the work build decided the fixes above:

- The first cone with port leaves stopped in the netlist edit on a wrong
  bracket in the port buffer lookup (``wrong # args`` in ``set net``). The
  cone of the centroid change alone has no port leaf, so the earlier trials
  had not reached that branch.
- The stock flow's final step writes no ``6_final.sdc`` for the variant, so
  the views recipe stopped. The ECO now copies its constraints there.
- The first whole sign-off of ``signoff/wdf_eco.toml`` (commit cec7837)
  failed only ``electrical``::

      fail fanout/func/slow_1p08V_125C: 6 pins over; worst input1422/X 13 (at most 8),
        u_tracker.centre_q[0]$_DFFE_PP0P_/Q 9 (at most 8)

  The cone's loads had been added to leaf nets that already had up to eight.
  The netlist edit now buffers them, and ``--only
  frozen,electrical,slack,routing,antenna,placement,drc`` on the new layout
  passed those groups (commit 9e12998). That trial recorded the figures of
  ``wdf_eco`` in ``runs/signoff.csv``, and the release run's record check
  compared against them and passed.

Not checked
-----------

- Sign-off's ``rtl`` check passed but is not a full proof: 339 of 16,197
  compare points rest on 20,000 random cycles (335 in release 1.0). The
  project's own proof of the hand-off netlist against the patched RTL is
  whole.
- The kit's extra DRC rules and density rules were not run, as in release
  1.0, and no metal fill is drawn.
- The ECO copies whole cones, so it adds more cells than a hand-made patch
  of the same logic would. Its port and register leaf lookups ran; its macro
  leaf lookup never ran, since no cone reaches an SRAM output.
- The stricter antenna deck of the kit was not run on the ECO GDS.
- No chip-level timing run has used the views of either release.
