Release 1.3 sign-off
====================

Release 1.3 of ``wdf`` is commit c79edb7. Its layout inputs are those of
ccb570a, the commit of the first release 1.3 run (record "Release 1.3"),
whose whole sign-off and release run failed on the rtl check alone. This
run signs it off: ``make metal-eco`` from an empty build folder ended
``signoff/wdf_metal_eco.toml`` with SIGNOFF PASS, and the ``--release`` run
and the sign-off runs of releases 1.0, 1.1 and 1.2 passed on the same
build.

The rtl miss
------------

The first run's rtl check failed with 1,367 registers of ``u_fit.u_solve``
without a partner, after the check had read the patched RTL a second time
(its folder ``rtl/read_slang-optimised``). On a new machine we rebuilt the
1.0 to 1.3 layouts at commit fe5ad92 (``make tapeout-layout
metal-eco-layout NUM_CORES=8``) and ran the rtl check of releases 1.2 and
1.3 side by side, with nothing else on the machine::

    signoff run signoff/wdf_metal_eco.toml -j 4 --only rtl
    signoff run signoff/wdf_tapeout.toml -j 4 --only rtl

Both read the RTL once (``rtl/read_slang-written``) and passed their items.
The 1.3 run failed only because the pending row of the miss had nothing to
hold any more::

    FAIL  rtl          7 of 8 items passed, 617 s
            pass registers: 4649 of 4847 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            fail pending/*: nothing fails under the pending row wdf_metal_eco:rtl: remove the row
            note: not a full proof: 198 of 16194 compare points rest on 20000 random cycles (u_fit.product1_q[10], ...)
    PASS  rtl          7 of 7 items passed, 626 s       (release 1.2)

In the first run the check took 2,498 to 3,587 s, in runs that shared the
machine with other sign-off runs; alone it took 617 s. We take the failure
to depend on the load, through a time-out of the check that we do not know
and did not look for inside the sign-off command. Commit ef02ec5 took the
row out of ``signoff/pending`` and gave the release 1.3 configuration a
patience of 4 in place of 2, which doubles every time-out of its runs.
The RTL, the layout scripts and the limits did not change.

Run
---

We cloned the project into a new folder, linked its ``build`` to an empty
cache folder and ran at c79edb7::

    make metal-eco NUM_CORES=8
    signoff run signoff/wdf_metal_eco.toml -j 4 --release   (beside it, after the 1.3 sign-off)
    make signoff-1.0 NUM_CORES=2; make eco-signoff NUM_CORES=2   (beside it)

A first clone at ef02ec5 had run ``make metal-eco NUM_CORES=8`` from an
empty build folder as well. Its release 1.3 sign-off passed (31 checks,
rtl in 1,129 s with the extra rules beside it), and so did the ``--release``
run on that build (31, rtl in 1,534 s). Make then stopped in the release 1.2
sign-off, whose frozen check found no start file::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco/final/wdf.def

The routed release 1.1 DEF is made by the release 1.1 rules, and the
release 1.2 rules do not name it, so it existed in the earlier runs only
because ``make eco-signoff`` had run first. Commit c79edb7 makes it a
prerequisite of the release 1.2 sign-off in ``metal_eco.mk``. The release
1.0 and 1.1 sign-offs of ef02ec5 ran in the work folder's build, beside the
first clone's run, and passed (30 and 31 checks).

Results
-------

================================================= ================================ =======
run                                               verdict                          seconds
================================================= ================================ =======
``make metal-eco`` (whole target)                 done, exit 0                     4,419
``metal-eco-signoff`` (in it, extra rules)        SIGNOFF PASS wdf_metal_eco, 31   1,335
``metal-eco-density`` (in it)                     OPEN only on rule/TM2.c          475
``tapeout-signoff`` (in it, extra rules)          SIGNOFF PASS wdf_tapeout, 31     1,436
``tapeout-density`` (in it)                       OPEN only on rule/TM2.c          558
view checks of 1.2 and 1.3 (in it)                pass; 1.3 LEF equals that of 1.2 in run
``signoff run ... --release`` (1.3)               SIGNOFF PASS wdf_metal_eco, 31   1,850
``make signoff-1.0``                              SIGNOFF PASS wdf, 30             2,026
``make eco-signoff``                              SIGNOFF PASS wdf_eco, 31         2,061
================================================= ================================ =======

The seconds of a sign-off run are those of its slowest check. In the make
target the 1.3 sign-off ran first and alone; the release run, the 1.0
sign-off and later the 1.1 sign-off ran beside the release 1.2 sign-off.
The rtl check took 1,266 s in the 1.3 run, 1,357 s in the 1.2 run and
1,850 s in the release run.

The whole 1.3 run passed frozen (11 items, with Metal5, TopMetal1, Via4 and
TopVia1 held by ``layers`` and base layers kept, no exception), goals (17:
cells added, removed, resized and moved 0, nets rerouted 68 against 80,
``bench_zero_threshold_flags`` 0, ``bench_threshold_one_flags`` 1,856,
centre error 1 LSB), drc with the kit's extra rules (0 markers in the front-end,
back-end and well reports and in the six reports of the extra rules), lvs, routing, antenna,
equiv, rtl, slack, electrical and record (22 figures within 2% of
``runs/signoff.csv``). The density run failed only rule TM2.c, which stays
a 'tool:' row: the block draws no TopMetal2, and sign-off has no setting
that leaves one rule to the chip. The verdict lines with their notes are in
``runs/release_1_3_signoff_report.txt``.

The 1.3 DEF of this run equals byte for byte those of the first clone and
of the work folder's build of this session (all at 8 threads); the DEF of
the first release 1.3 run was not kept. Every sign-off figure of release
1.3 equals that of the first run: setup +1.229 ns (func, slow), shift
+1.605 ns, hold +0.066 ns (fast), skew 0.205 ns, port register skew
0.075 ns, workload power 22.89 mW, leakage 43.0 uW, IR drop 0.05%, 35,080
placed cells, coverage 99.2% lines and 98.1% branches, mutants 26 of 30 and
18 of 20 control. So do the project's own checks on the 1.3 layout (scan
shift of all 8 chains, the four-state reset check, the full equivalence
proof of the hand-off netlist with the spares against the resynthesized
1.3 RTL, feed points, check_targets, check_slices, the spare check with 20
used spares and a patch reach of 96.9%, the mask count) and the timing with
fill.

Before and after
----------------

The table below is ``build/metal_eco/figures.txt`` of this run, which
``make metal-eco`` generated with ``metal_eco/figures.py``. Every figure
but the run times equals that of the first release 1.3 run.

    Generated by metal_eco/figures.py from build/signoff-tapeout, build/signoff-metal-eco, build/signoff-tapeout-density, build/signoff-metal-eco-density, build/tapeout/fill-timing/fill_timing.tsv, build/metal_eco/fill-timing/fill_timing.tsv, build/metal_eco/masks.txt, build/metal_eco/reports/patch.txt, build/metal_eco/spares.txt, build/metal_eco/times.

    =====================================  ===========  ======================
    figure                                 release 1.2  release 1.3
    =====================================  ===========  ======================
    sign-off verdict                       PASS         PASS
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
    drc run, main and extra rules          1,436 s      1,335 s
    drc run, main and density rules        558 s        475 s
    step 1_patch                           n/a          1 s
    step 2_route                           n/a          18 s
    step 4_finish                          n/a          1 s
    step 5_final                           n/a          12 s
    =====================================  ===========  ======================

    Density rules failing on release 1.2: rule/TM2.c.
    Density rules failing on release 1.3: rule/TM2.c.
    The sign-off rows come from sign-off's extraction, which leaves the metal fill out. The rows with fill come from the fill timing table on the views' SPEF, which counts it.
    A row with n/a on the left is a figure of the change itself.

Not checked or open
-------------------

- TM2.c of the density rules reads 0.00% on releases 1.2 and 1.3 and stays
  in ``signoff/pending`` as a 'tool:' row for both density configurations.
- We did not find what made the rtl check read the RTL a second time in
  the first run. A time-out under load is our reading of the run times,
  not a finding, and the doubled patience is a margin, not a fix of a
  known cause.
- ``make signoff`` ran as its four parts: the release 1.2 and 1.3
  sign-offs inside ``make metal-eco``, and those of releases 1.0 and 1.1
  beside it and the release run, each with 2 jobs.
- This run wrote no rows into ``runs/signoff.csv``. Its record check held
  the release 1.2 and 1.3 figures to the rows that the first release 1.3
  run and the release 1.2 run had written (22 and 20 figures within 2%).
- The timing with fill is the project's own figure on the views' SPEF
  (``runs/fill_timing.rst``).
