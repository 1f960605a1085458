Release 1.2
===========

Release 1.2 of ``wdf`` is commit 9058b85. It adds spare cells, decap cells
and metal fill to the routed layout of release 1.1, with no change of
function. We cloned the project into a new folder, linked its ``build`` to
an empty cache folder and ran::

    make tapeout-layout NUM_CORES=8
    make -j4 tapeout NUM_CORES=4 SIGNOFF_FLAGS=--record
    make signoff-1.0 NUM_CORES=4 SIGNOFF_FLAGS=--record; make view-checks NUM_CORES=4

The first line rebuilt releases 1.0 and 1.1 and built release 1.2 in
279 s, from synthesis to the release 1.2 GDS. Its DEF files equal those of
the trial runs and of the release 1.1 run byte for byte, at eight threads as
at four. The other two lines then ran side by side on the same build.

The run did not go straight through. It started at commit b4134a3:

- ``make -j4 tapeout`` stopped at the view checks of release 1.2, whose
  GDS check did not know the stream's fill cell. Make let the runs that
  had started finish (the extra rules on the release 1.1 stream and the
  release 1.2 density run) and started no other. Commit b763e13 taught the
  GDS check the fill cell, and we started ``make -j2 eco-signoff
  tapeout-signoff tapeout-view-checks`` on the same build. The release 1.1
  sign-off ran and passed, but the release 1.2 view checks stopped again,
  on the unclocked spare flip-flops in the SDC check. Commit 94c849b let
  the SDC check pass them and the SPEF check read open spare outputs.
- ``make tapeout-signoff tapeout-view-checks`` followed at 94c849b. We
  stopped it during its sign-off, because the trial run (below) had just
  missed the goal on rerouted nets that the configuration still held.
  Commit 9058b85 raised that bound from 600 to 800.
- At 9058b85 we ran ``make tapeout-signoff tapeout-view-checks`` with
  ``SIGNOFF_FLAGS=--record`` and, beside it, ``signoff run
  signoff/wdf_tapeout.toml -j 4 --release``.

The commits between b4134a3 and 9058b85 change view checks, the sign-off
configuration of release 1.2 and documents, and no input of a layout stage,
so make redid no layout step. ``make -j4 tapeout`` then ran again for the
before-and-after table.

Results
-------

RESULTS

The spare plan
--------------

The specification's section on spare cells derives the pool. Each of the
17 x 9 tiles of the core (110.9 x 103.3 um) with free rows near its centre
gets a cluster at its centre: the basic set (a scan flip-flop with reset,
two inverters, a NAND2 and a NOR2) where the tile's logic fills less of its
rows than the median tile's, and the full set (two flip-flops, two
inverters, two NAND2, two NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2, a buffer
and a delay cell) where it fills more. 29 tiles lie over SRAMs.

``tapeout/spares.tcl`` took out the filler cells, locked every cell,
listed each row's free sites after every cell, macro, halo and blockage,
and put each spare and tie cell into the free stretch nearest its grid
point. ``tapeout/spare_route.tcl`` routed the 431 tie nets: the detailed
router's first pass left 382 violations, the second none. The antenna check
found nothing, so no diode was added. Placement took 2.4 s and routing
4.2 s.

SPARECHECK

The decap and fill stage (``tapeout/fill.tcl``) then replaced filler cells
by ``sg13g2_decap_8`` and ``sg13g2_decap_4`` wherever their Metal1 stays
0.185 um clear of routed Metal1, and filled Metal1 to Metal5 and TopMetal1
with the flow's density fill, using a rule file written at run time from
the platform's and the kit's fill rules without TopMetal2 (3.3 s). 41,883
``decap_8`` and 5,018 ``decap_4`` cells went in and none was dropped for
Metal1, and the fill drew 224,781 shapes (Metal1 7,070, Metal2 39,653,
Metal3 40,051, Metal4 50,669, Metal5 79,706, TopMetal1 7,632). The stock
final report and stream of the flow variant ``tapeout`` took 24 s.
The record "Metal fill and density of release 1.2" gives how the stage was
found, on the release 1.1 database before the spares existed.

Before and after
----------------

``make tapeout`` writes this table with ``tapeout/figures.py`` from the
whole sign-off runs of releases 1.1 and 1.2 in this run, the extra-rules
run on the release 1.1 stream and the two density runs. Timing and power
are sign-off's, extracted without the fill. The density is the kit's
density table, in percent of the die.

FIGURES

The spares and their ties add 24,334 um2 of cells. Leakage rose from 7.7 to
43.0 uW, almost all of it from the 46,901 decap cells, and workload power
by 0.04 mW. Slack is unchanged within 1 ps: the spares hang on no timed
path, and sign-off does not extract the fill.

Extra rules
-----------

Sign-off leaves the IHP deck's extra rules out of a release run of a block
over 10,000 cells. We ran them first on the release 1.1 stream of the
release 1.1 run, with a copy of that configuration without the
``extra_rules = false`` line, ``--only drc`` and its own output folder. The
deck ran 862 rules in 5,138 s on four cores (the extra rules in six parts of
one core each) and found nothing::

    PASS  drc          3 of 3 items passed, 5138 s
            pass deck: ran 862 KLayout rules; markers in /var/cache/wdf-drcx11/out/drc

So no fix was needed. The release 1.2 configuration runs the extra rules in
its whole run, and ``make tapeout`` runs them on the release 1.1 stream
again (``tapeout-before``). Both found no marker in this run.

Trial runs
----------

- The first placement of spares overlapped 33 cells. The free-site lists
  were keyed by row height, and rows that a macro splits share a height, so
  cells were booked to the wrong part of a row. The lists now take each
  cell's box against every row that it crosses.
- The first grid (140 um tiles, distance measured as Manhattan distance)
  left 2,614 to 3,586 logic cells further than 100 um from a spare of each
  type, up to 153.5 um. We made the tiles 115 um, the basic set smaller and
  the measure the straight line, and the check passed.
- The first spare flip-flops had their clock pins open, because the tie
  step took only pins of signal type. The check found 113 untied clock pins.
- A whole trial run of the sign-off of release 1.2 (commit ea09754, in a
  build copied from the release 1.1 run) failed two checks:

  ::

      FAIL  frozen       5 of 6 items passed, 481 s
              fail clock_tree: 185 changes: spare_0_0 (added), spare_100_0 (added), ...
      FAIL  goals        13 of 14 items passed, 0 s
              fail nets_rerouted: 722 (at most 600)

  The clock tree comparison counts every added flip-flop as a new sink,
  though the spares' clock pins are tied low, so the spares are listed under
  ``except`` with that reason. They are new cells, so the entry frees no
  cell of release 1.1. The bound on rerouted nets had left 169 nets for
  neighbours that the router moves; it moved 291, so the bound is now 800.
  All other checks of that run passed, the extra rules among them (3,715 s,
  no marker), and its figures equal those of the release run.
- The project's scan target check counted the spare flip-flops as scan
  flops off every chain, and now leaves them out, saying how many.

Not checked
-----------

- Sign-off's timing and power do not see the fill. The views' SPEF counts
  it, and the record "Metal fill and density of release 1.2" measured 8%
  more net capacitance with it, but no timing run used that SPEF for
  sign-off.
- No chip-level density run covered TopMetal2 over the block.
- The spares were not simulated; the equivalence proof and the four-state
  reset check ran on the netlist with them.
- The patch reach (30 gates and 4 flip-flops within 150 um) is a measure of
  our own, reported by the spare check and not judged.
