Release 1.3
===========

Release 1.3 of ``wdf`` is commit ccb570a. A threshold of 0 turns a
detector's flag off and ``ID`` reads 0x57444603, made with 20 spare gates
in the metal and via layers of the routed, filled release 1.2 layout. The
run is not signed off: sign-off's rtl check fails on release 1.3 (below).

Run
---

We cloned the project into a new folder, linked its ``build`` to an empty
cache folder and ran, at ccb570a except the first line (94e03a3)::

    make tapeout-layout metal-eco-layout NUM_CORES=8
    make signoff-1.0 NUM_CORES=2; make eco-signoff NUM_CORES=2   (side by side)
    make -j3 metal-eco NUM_CORES=3
    make metal-eco-layout NUM_CORES=4
    make metal-eco-signoff NUM_CORES=4 SIGNOFF_FLAGS=--record; make metal-eco-density NUM_CORES=2
    signoff run signoff/wdf_metal_eco.toml -j 6 --release
    make tapeout-view-checks metal-eco-view-checks NUM_CORES=2
    signoff run signoff/wdf_metal_eco.toml -j 2 --only rtl
    make fill-timing-1.2 fill-timing-1.3; make metal-eco-figures-only

The first line rebuilt releases 1.0 to 1.2 from synthesis in 371 s. The
trial routing check of the first 1.3 layout (94e03a3) found a tap that came
too close to its own net's shapes and fill drawn over shapes that the first
routing session had left out, so we stopped the 1.3 parts of ``make -j3
metal-eco`` and let its release 1.2 sign-off and density runs finish.
Commit ccb570a mends the tapped nets in a second held session and draws the
fill with those shapes held; its 1.3 layout was then built in the clone and
equals the 8-thread build byte for byte. The rest ran on that build. The
1.3 goal on rerouted nets and the patch plan (20 gates, 70 nets) were
written after routing trials of an earlier plan of 26 gates in a scratch
folder, before the first sign-off of the make target.

Results
-------

========================================= ========================================= =======
run                                       verdict                                   seconds
========================================= ========================================= =======
``make signoff-1.0``                      SIGNOFF PASS wdf, 30 passed               in run
``make eco-signoff``                      SIGNOFF PASS wdf_eco, 31 passed           in run
``tapeout-signoff`` (extra rules)         SIGNOFF PASS wdf_tapeout, 31 passed       in run
``tapeout-density``                       OPEN only on rule/TM2.c ('tool:' row)     1,164
``make metal-eco-signoff`` (extra rules)  SIGNOFF FAIL wdf_metal_eco, 29 passed,    3,587
                                          failed: rtl                               (sign-off)
``make metal-eco-density``                OPEN only on rule/TM2.c ('tool:' row)     1,396
``signoff run ... --release``             SIGNOFF FAIL, 30 passed, failed: rtl      2,511
view checks of 1.2 and 1.3                pass; 1.3 LEF equals that of 1.2          445
========================================= ========================================= =======

The whole 1.3 run passed frozen (11 items, with Metal5, TopMetal1, Via4
and TopVia1 held by ``layers`` and base layers kept), goals (17), drc (main
and extra rules, 0 markers), lvs, routing, antenna, equiv, slack, electrical,
bench (``zero_threshold_flags`` 0, ``threshold_one_flags`` 1,856, centre
error 1 LSB), coverage (99.2% lines, 98.1% branches) and mutants (26 of 30,
18 of 20 control). The project's own checks on the 1.3 layout passed: scan
shift of all 8 chains, the four-state reset check, the full equivalence
proof of the hand-off netlist with the spares against the resynthesized 1.3
RTL (EQUIVALENT, scan_en and test_mode at 0), feed points, check_targets,
check_slices and the spare check, each self-test failing on its plant.

The rtl check failed in the whole run and in the release run::

    FAIL  rtl          5 of 6 items passed
      fail registers: 282 of 3480 registers' next states differ from the RTL
      note: 1367 registers of the RTL have no partner: u_fit.u_solve.matrix[271] ...
      note: 1367 registers of the final netlist have no partner: u_fit.u_solve.coefficient_q[0][0] ...

The check read the patched RTL a second time (``read_slang-optimised``) and
paired none of the solve's matrix registers. The same check passed on
releases 1.1 and 1.2, whose solve RTL is the same, and release 1.3 changes
three registers elsewhere. The cause is not found; the miss stands in
``signoff/pending``. A run of the check alone was started at the end and
had not ended when this record was written.

``runs/release_1_3_report.txt`` holds an excerpt of each sign-off report of
this run.

Spares and masks
----------------

The spare check lists 20 used spares in clusters 65, 67, 82 to 84, 97 to 100
and 120 to 122, each wholly connected, and 1,210 unused spares tied as in
release 1.2; 2 tie cells are left without a load. The worst distance from a
logic cell to an unused spare rises for NAND2 (77.0 to 99.2 um) and NOR2
(79.8 to 119.2 um), so the 100 um promise of release 1.2 no longer holds for
NOR2 at 148 logic cells; the patch reach falls from 97.2% to 96.9%.

The routing took two attempts: in the first, three taps left markers, and
the second tapped the next nearest pins (``_45931_/A2`` and the Q pin of
``u_output.active_lin_thr_q[4]``). The mending session found 4 markers of
tapped nets against their own shapes and cleared them; the mask count shows
Metal5, TopMetal1 and their vias unchanged.

Before and after
----------------

The table below is ``build/metal_eco/figures.txt`` of this run, generated by
``metal_eco/figures.py`` (``make metal-eco-figures-only``).

    Generated by metal_eco/figures.py from build/signoff-tapeout, build/signoff-metal-eco, build/signoff-tapeout-density, build/signoff-metal-eco-density, build/tapeout/fill-timing/fill_timing.tsv, build/metal_eco/fill-timing/fill_timing.tsv, build/metal_eco/masks.txt, build/metal_eco/reports/patch.txt, build/metal_eco/spares.txt, build/metal_eco/times.

    =====================================  ===========  ======================
    figure                                 release 1.2  release 1.3
    =====================================  ===========  ======================
    sign-off verdict                       PASS         FAIL
    spares used, sg13g2_inv_1              n/a          2
    spares used, sg13g2_mux2_1             n/a          1
    spares used, sg13g2_nand2_1            n/a          5
    spares used, sg13g2_nor2_1             n/a          10
    spares used, sg13g2_o21ai_1            n/a          2
    spares used, all cells                 n/a          20
    cells added (frozen check)             n/a          0
    cells removed (frozen check)           n/a          0
    cells resized (frozen check)           n/a          0
    cells moved (frozen check)             n/a          0
    nets rerouted (frozen check)           n/a          68
    nets with changed wiring (mask count)  n/a          67
    masks changed                          n/a          6
    Metal2 wire and via shapes             n/a          218 gained, 162 lost
    Metal2 fill shapes                     n/a          1854 gained, 1932 lost
    Metal3 wire and via shapes             n/a          254 gained, 110 lost
    Metal3 fill shapes                     n/a          1959 gained, 2154 lost
    Metal4 wire and via shapes             n/a          60 gained, 16 lost
    Metal4 fill shapes                     n/a          2429 gained, 2576 lost
    Via1 wire and via shapes               n/a          64 gained, 44 lost
    Via1 fill shapes                       n/a          0 gained, 0 lost
    Via2 wire and via shapes               n/a          156 gained, 109 lost
    Via2 fill shapes                       n/a          0 gained, 0 lost
    Via3 wire and via shapes               n/a          72 gained, 20 lost
    Via3 fill shapes                       n/a          0 gained, 0 lost
    setup slack, func, slow, sign-off      +1.230 ns    +1.229 ns
    setup slack, func, slow, with fill     +1.208 ns    +1.209 ns
    hold slack, func, slow, sign-off       +0.291 ns    +0.291 ns
    hold slack, func, slow, with fill      +0.270 ns    +0.268 ns
    setup slack, func, fast, sign-off      +2.985 ns    +2.986 ns
    setup slack, func, fast, with fill     +2.863 ns    +2.863 ns
    hold slack, func, fast, sign-off       +0.066 ns    +0.066 ns
    hold slack, func, fast, with fill      +0.077 ns    +0.077 ns
    setup slack, shift, slow, sign-off     +1.605 ns    +1.605 ns
    setup slack, shift, slow, with fill    +1.629 ns    +1.629 ns
    hold slack, shift, slow, sign-off      +0.291 ns    +0.291 ns
    hold slack, shift, slow, with fill     +0.270 ns    +0.268 ns
    setup slack, shift, fast, sign-off     +4.866 ns    +4.866 ns
    setup slack, shift, fast, with fill    +4.792 ns    +4.792 ns
    hold slack, shift, fast, sign-off      +0.066 ns    +0.066 ns
    hold slack, shift, fast, with fill     +0.088 ns    +0.088 ns
    workload power                         22.89 mW     22.89 mW
    leakage power                          43.04 uW     43.04 uW
    density Metal1                         42.08%       42.08%
    density Metal2                         35.38%       35.31%
    density Metal3                         38.72%       38.64%
    density Metal4                         42.65%       42.54%
    markers, main rules                    0            0
    markers, extra rules                   0            0
    markers, density rules                 1            1
    density rules failing                  1            1
    drc run, main and extra rules          4,055 s      2,721 s
    drc run, main and density rules        1,164 s      1,316 s
    step 1_patch                           n/a          2 s
    step 2_route                           n/a          51 s
    step 4_finish                          n/a          2 s
    step 5_final                           n/a          24 s
    =====================================  ===========  ======================

    Density rules failing on release 1.2: rule/TM2.c.
    Density rules failing on release 1.3: rule/TM2.c.
    The sign-off rows come from sign-off's extraction, which leaves the metal fill out. The rows with fill come from the fill timing table on the views' SPEF, which counts it.
    A row with n/a on the left is a figure of the change itself.

Not checked or open
-------------------

- Sign-off's rtl check fails (above); release 1.3 is not signed off.
- ``make metal-eco`` did not run through in one piece: its 1.3 parts were
  run as separate targets after the fix, on the same build.
- ``make signoff`` was run as its four parts; the release 1.0 and 1.1 parts
  at 94e03a3, whose release 1.0 and 1.1 inputs equal those of ccb570a.
- The timing with fill is the project's own figure on the views' SPEF
  (``runs/fill_timing.rst``); no slack is negative at either corner.
- The frozen check's nets_rerouted counts 68 nets; the mask count 67.

Later
-----

In the record "Release 1.3 sign-off" the rtl check passed on this layout
alone on the machine (617 s) and, with a doubled patience, in every later
run, and release 1.3 is signed off from an empty build folder with ``make
metal-eco`` in one piece.
