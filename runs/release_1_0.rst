Release 1.0
===========

Release 1.0 of ``wdf`` is commit e33b247. We cloned that commit into a new
folder, linked its ``build`` to an empty cache folder and ran, one after the
other, on four cores::

    make signoff NUM_CORES=4
    make view-checks NUM_CORES=4
    signoff run signoff/wdf.toml -j 4 --release --out build/signoff-release

``make signoff`` rebuilt synthesis, floorplan, placement, clock trees,
routing and the GDS (about 4 minutes), ran the project's own checks on the
routed layout (scan shift, four-state reset check, equivalence of the routed
netlist, feed points, floorplan targets and slices) and then the whole
sign-off. It took 1,591 s and ended::

    SIGNOFF PASS wdf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make view-checks`` wrote the hand-off views and checked them (183 s). The
release run read the same build and took 1,455 s::

    SIGNOFF PASS wdf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run left out the kit's extra DRC rules, as it does for every
design of over 10,000 cells. The verdict lines of both runs, with their
notes, are in ``runs/release_1_0_report.txt``.

A trial run before the release
------------------------------

Before the bench changes landed we ran ``make signoff NUM_CORES=4`` once
from an empty build folder at commit 7fe887b, to see the new equivalence
step and the whole chain work from nothing. It took 27 minutes 38 seconds,
gave the same layout figures and ended ``SIGNOFF OPEN wdf (not signed off):
29 passed; open: mutants``, on the mutant score of 24 of 30 that the pending
row then listed. The routed netlist's proof ended ``EQUIVALENT (exit 0)``.
``make view-checks`` on that build, at commit da2e60f, passed in 4 minutes.

What changed since the frozen layout
------------------------------------

The layout is the one of the record "Clock trees, routing and the whole
sign-off" (commit e9191f1). The RTL gained assertions only (commit 5665235),
and synthesis wrote the same netlist as before, cell for cell, so placement
and routing gave the same figures. The sign-off configuration took the
locked limits with the goal on the die area, and its feed points are now
generated from the final DEF.

================================ =================== ===================
figure                           whole run, e9191f1  release, e33b247
================================ =================== ===================
verdict                          OPEN (mutants)      PASS
mutants, all                     24 of 30            26 of 30
mutants, control                 16 of 20            17 of 20
goals                            7 of 7              9 of 9 (die area)
setup slack, func slow           +1.230 ns           +1.230 ns
hold slack, fast                 +0.066 ns           +0.066 ns
placed cells                     33,276              33,276
die area                         1,814,741 um2       1,814,741 um2
power, workload                  22.84 mW            22.84 mW
static IR drop                   0.05%               0.05%
DRC, LVS, router, antennas       0, pass, 0, 0       0, pass, 0, 0
================================ =================== ===================

The two mutants that are now caught, 9 and 18, and the reasons why 11, 14,
22 and 30 survive are in the record "Testbench, coverage and mutants of the
whole RTL". In this run control mutant 90 stayed a survivor, where the
bench's own mutant run had set it aside as changing only idle RAM pins,
so control reads 17 of 20 here against 18 of 20 there. Both pass the bar of
14.

Findings from reading the frozen flow
-------------------------------------

- The rtl check left 335 of 16,197 compare points of the routed netlist to
  random cycles. ``make signoff`` now also runs the equivalence job that CI
  runs on the placed netlist, on the routed netlist, with ``scan_en`` and
  ``test_mode`` at 0. It ended ``EQUIVALENT (exit 0)`` in 20 s, with
  registers free (not paired one to one) and the seven SRAMs compared at
  their pins, so the handed-off netlist has a full proof.
- The scan shift simulation ran in Verilator with no recorded reason. It now
  runs in the team's simulator, four-state from X with the kit's cell
  models (record "Scan shift and reset checks"). All eight chains shifted
  in this run, and the self-test's cut chain failed alone.
- The supply feed points of the sign-off configuration had no generator.
  ``scripts/feed_points.py`` writes them from the chip grid's pitch and
  offsets and the final DEF's TopMetal1 straps, and ``make signoff`` checks
  the committed list against the DEF (333 VDD and 342 VSS points, PASS; the
  self-test's moved point was reported).
- Synthesis warns that the six-entry output queue of ``wdf_sched`` can be
  read past entry 5 through its 3-bit pointers. An assertion now holds the
  three pointers below 6 in every cycle out of reset, and it fired in no
  bench or sign-off run. The pointers wrap at 5 from reset, so the RTL was
  left as it is (design review row T1).

Hand-off views
--------------

========== ====== ===============================================================
check      result self-test
========== ====== ===============================================================
Liberty    PASS   setup arc of ``pix_in_tvalid`` dropped, check failed
LEF        PASS   a pin moved, check failed
GDS        PASS   a cell cleared, check failed
SDC        PASS   ``apb_clk`` dropped, check failed with 77 faults
pin order  PASS   two pins swapped, both seen
========== ====== ===============================================================

The 756 port arcs of the 203 budgeted ports agree between the timing models
and the routed netlist with its SPEF at both corners. The largest
difference is 13.3 ps, on APB input setup at the slow corner (4.188 ns in
the model, 4.175 ns in the netlist), within the allowance of 2%. The table of
the record "Hand-off view checks" holds for this run unchanged. The LEF has
the frozen outline, the 225 signal pins where the DEF has them, 37 VDD and
38 VSS TopMetal1 pins, obstructions on Metal1 to Metal5 and TopMetal1 only,
and antenna figures on every connected pin. The GDS holds both SRAM layouts
whole and all 210,875 cell instances of the DEF.

Not run or not met
------------------

- The kit's extra DRC rules and its density rules (``extra_rules = false``),
  and no metal fill.
- No chip-level timing with the views, and no crosstalk analysis.
- The timing models were checked with the cell Liberty that the flow and
  sign-off read (revision 0.1.3). The kit's revision 0.1.4 times the same
  netlist up to 0.11 ns worse.
- The queue pointer assertion fires from an all-ones start before the first
  reset (record "Testbench, coverage and mutants of the whole RTL").
