Release history
===============

The weld defect finder is built in two speed grades on one outline and one
set of pins, so a chip takes either grade in the same place. Releases 1.0
to 1.4 run ``pix_clk`` at 135 MHz and releases 2.0 and 2.1 at 165 MHz. A
chip at 135 MHz takes release 1.4. A chip at 165 MHz takes release 2.1 once
it is signed off, in place of release 2.0. Releases 1.1 to 1.3 are each
made on the routed layout of the release before, while releases 1.4, 2.0
and 2.1 are new layouts. Release 3.0 is the release 1.4 function on a
smaller outline for a second chip, and not a drop-in for the others.
Releases 1.3 and 2.0 read 0x57444603 in ``ID``. Releases 1.4, 2.1 and 3.0
share the release 1.4 RTL, which rounds the contrast weight and both scores
half up and passes ``LOADING`` and ``DEFAULTS`` to ``STATUS`` as one pair
(``eco/wdf_1_4_rounding_status.patch``), and read 0x57444604. Their layouts
were run again with that patch (record "Half-up roundings and the STATUS
pair").

Timing in the tables below is extracted, with 5% derates and the
specification's uncertainty. Each table is of the run that its section
names, unless a row names another run. The layout pictures leave out fill
and filler cells.

Release 3.0
-----------

Release 3.0 is the compact derivative of the 135 MHz grade, for a chip that
gives the block a slot of 1,700 x 850 um. It is the release 1.4 function,
constraints, scan and clock gates on a die of 1,699.20 x 849.60 um
(1,443,640 um2, 20.4% smaller), with the macros and pins planned again from
the data flow: the four history memories form a 2 x 2 block in the
south-east corner around one channel for their capture registers, and the
pins keep their names, layers, edges and order at new positions. It is not
a drop-in for releases 1.x and 2.x (integration notes, section "Release
3.0"). It carries the release 1.4 RTL with the rounding and status patch.
The plan is the specification's section "Compact derivative
(release 3.0)", with rows A1 to A5 of the design review, and each
arrangement tried is in the record "Release 3.0, the compact derivative".

The layout, tape-out preparation and views run through the locked make
rules of the 165 MHz grade in a make of their own (``compact/build.mk``,
started by ``compact.mk``), with release 1.4's sources and constraints, its
own fill rules and the floorplan scripts and settings of ``compact/``. Its own checks
and sign-off (``signoff/wdf_compact.toml``, with the kit's extra rules, and
``signoff/wdf_compact_density.toml``) run there too. ``make compact`` builds,
from an empty build folder, the release 1.4 sources, the release 1.0
abstract and release 3.0's layout, views, own checks and sign-off, then the
density run with its margins and tile map (``make compact-density-map``),
the timing with fill, the power tables and the view checks. ``make
compact-paths``, ``-figures`` and
``-picture`` give the worst paths by class, the table against release 1.4
and the picture. In CI, ``make compact-early`` holds the release's
constraints to its limits on its placed layout, ``make compact-check`` holds
that layout to its floorplan rules, and ``make compact-check-self-test``
sees those rules fail on release 1.4's placement.

Release 3.0 is signed off. ``signoff/wdf_compact.toml`` ends with SIGNOFF
PASS (the kit's extra rules included), every own check passes, and the
density run is open only on the TM2.c ``tool:`` row, as in the other
releases. Its fill follows the filler rules of the kit's layout rules on
Metal1 to Metal4 (shapes from 5 x 5 um down to 1 x 1 um, 0.42 um apart),
which took Metal2 from 32.88% with release 1.4's fill to 38.83% on the
earlier layout and gives 39.11% on the present one.

.. image:: layout_30.png
   :alt: Routed layout of release 3.0

The present layout is that of the release 1.4 RTL with the rounding and
status patch. ``make compact NUM_CORES=3 SIGNOFF_FLAGS=--record`` built it
in the work folder on the inputs of commit fb4a9aa and exited 0 (29
checks passed, the record renewed), and ``make signoff`` in a clean clone
of commit 08f31f6 signed it off again (README). The table is of the work
folder's run, with the spares and density windows of the same build. The
earlier layout's runs are in the record "Release 3.0, the compact
derivative".

.. list-table:: Targets and results of release 3.0
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 3.0
   * - pix_clk setup, slow corner, func
     - 135 MHz (7.407 ns), slack >= 0, goal +0.25 ns
     - +1.120 ns, TNS 0; +1.076 ns with fill, +0.878 ns with fill at the
       corners' RC
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift
     - shift slow +1.141 ns (+0.884 ns with fill at the corners' RC); all
       modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.083 ns (fast corner); +0.088 ns with fill
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival
     - sdc and slack checks pass; port register skew 0.158 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.319 ns, latency 1.65 ns (slow), slew 54 ps (typical)
   * - static IR drop
     - <= 3% per rail, the block's share at its TopMetal1 pins
     - 0.087% (1.05 mV) at 268 VDD and 273 VSS feed points
   * - workload power, typical corner
     - 20.6 mW or less
     - 14.87 mW (sign-off); 17.65 mW with the SRAM accesses weighed as they
       happen
   * - outline
     - at most 1,445,000 um2, twice as wide as tall
     - 1,443,640 um2, aspect 2.000; 77.4% routed (bounds 66% to 80%)
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5; LEF pin names,
       directions, layers, edges and order equal to those of 1.0
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0; kit's extra rules 0 markers; global route without
       overflow
   * - throughput, tracker update, output latency
     - 128 band pixels per line, <= 26 cycles, exactly 6,600 cycles
     - 128, 24 (worst row), min 6,600 and max 6,600
   * - size
     - about 31,000 placed cells
     - 34,909 placed (28,169 synthesized), 1,222 of them spare and tie cells
   * - spare cells
     - inverter, NAND2, NOR2 and flip-flop within 100 um of every logic cell
     - 905 spares in 91 clusters; worst 76.1, 77.2, 78.3, 90.2 um
   * - density, kit's rules
     - every rule on the block's own layers, one point inside its limits
     - pass: Metal2 39.11%, Metal3 41.02%, every rule 2.67 points or more
       inside, Metal2 from 37.5% to 40.0% in the 800 um windows; TopMetal2
       0.00%, left to the chip
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 634 to 635 (pix_clk), 432 (apb_clk), all shift
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - hand-off netlist with the spares proved equal to the 1.4 patched RTL,
       scan_en and test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 97.7% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 18 of 20 control
   * - hand-off views
     - usable by a chip's tools
     - Liberty, LEF, GDS, SDC and SPEF checks and the LEF comparison of
       names, layers, edges and order with 1.0 pass

Open items of release 3.0:

- TopMetal2 density (TM2.c) is left to the chip, a ``tool:`` row as in
  the other releases.
- The coupling of the fill is in the views' SPEF, not in sign-off's
  timing. With it the setup slack at the corners' RC is +0.878 ns, against
  +1.120 ns in sign-off.
- The alternative arrangement of the plan, two stacked pairs, was not laid
  out, since no report pointed at the stack.
- The clock skew figure is 0.319 ns against 0.214 ns in release 1.4, and
  hold keeps +0.083 ns.

Release 2.1
-----------

Release 2.1 is the low-power layout of the 165 MHz grade, and a chip at
165 MHz takes it in place of release 2.0. It is a new layout of the release
1.4 function (the clock gates and SRAM controls of ``eco/wdf_1_4.patch``,
the roundings and STATUS pair of ``eco/wdf_1_4_rounding_status.patch``) at
6.061 ns, on the outline, pins, constraints and flow settings of release
2.0, so that one workload power budget (22.8 mW, release 1.3's at 135 MHz)
holds for either grade. It draws 21.07 mW on the testbench workload with
the SRAM accesses weighed as they happen (17.67 mW in sign-off's report),
where release 2.0 draws 28.26 mW. No RTL patch of its own was needed.

Its limits, ``signoff/wdf_165_low_power.limits.toml``, are those of release
2.0 with a workload power of at most 22.8 mW and a setup slack of at least
+0.25 ns at the slow corner. Because sign-off's report reads the SRAM
controls low, the power by access binds: ``make low-power-165-tables``
fails above 22.8 mW. The specification's section "Power of the 165 MHz
grade (release 2.1)" gives release 2.0's breakdown and the estimate lever
by lever, and rows Q1 to Q5 of the design review hold the findings of the
plan's review.

The layout, tape-out preparation, views, own checks and sign-off run
through the locked make rules of the 165 MHz grade in a make of their own
(``low_power_165/build.mk``, started by ``low_power_165.mk``), with release
1.4's patched sources and fill rules and ``low_power_165/config.mk``
(release 2.0's flow settings). ``signoff/wdf_165_low_power.toml`` signs it
off with the kit's extra rules, and
``signoff/wdf_165_low_power_density.toml`` runs the density rules.
``make low-power-165`` builds, from an empty build folder, the release 1.3
and 1.4 sources, the release 1.0 abstract and release 2.1's layout, views,
own checks and sign-off, then the density run with its margins, the timing
with fill, the power tables with the bound on the power by access, and the
view checks. ``make low-power-165-paths``, ``-placed-power``, ``-figures``
and ``-picture`` give the worst paths by class, the placed power estimate,
the table against release 2.0 and the picture. In CI, ``make
low-power-165-early-netlist`` holds the release's constraints to its limits
on its synthesized netlist.

With release 2.1 the timing models of every release are written with the
router's timer set to time each input of a gate on its own, as sign-off
does. This closed release 1.4's Liberty view miss, and the views of every
release pass their checks again (record "Release 2.1, power recovery of the
165 MHz grade").

Release 2.1 is signed off on the layout of the rounding and status patch.
``make low-power-165 NUM_CORES=3 SIGNOFF_FLAGS=--record`` built it in the
work folder on the inputs of commit fb4a9aa, exited 0 and ended
``signoff/wdf_165_low_power.toml`` with SIGNOFF PASS (the kit's extra rules
included, 0 markers, the record renewed). Its density run is open only on
the TM2.c row, with every rule on the block's own layers 3.27 points or more
inside its limits, the timing with fill shows no negative slack, the power
by access is 21.07 mW against the 22.8 mW bound, and every view check
passes. ``make signoff`` in a clean clone of commit 08f31f6 signed it off
again (README). The earlier layout's runs are in the record "Release 2.1,
power recovery of the 165 MHz grade".

.. image:: layout_21.png
   :alt: Routed layout of release 2.1

The table is of the work folder's run on the inputs of commit fb4a9aa
(record "Half-up roundings and the STATUS pair").

.. list-table:: Targets and results of release 2.1
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 2.1
   * - pix_clk setup, slow corner, func
     - 165 MHz (6.061 ns), slack >= 0, goal +0.25 ns
     - +0.617 ns, TNS 0; +0.594 ns with fill, +0.438 ns with fill at the
       corners' RC
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift
     - shift slow +0.732 ns (+0.609 ns with fill at the corners' RC); all
       modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.091 ns (fast corner); +0.086 ns with fill
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival
     - sdc and slack checks pass; port register skew 0.089 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.208 ns, latency 1.76 ns (slow), slew 60 ps (typical)
   * - static IR drop
     - <= 3% per rail
     - 0.07% (0.83 mV) at 17.67 mW workload power
   * - workload power, typical corner
     - 22.8 mW or less
     - 17.67 mW (sign-off); 21.07 mW with the SRAM accesses weighed as they
       happen
   * - outline
     - 2:1 at 53% starting utilization, frozen at RTL freeze
     - same outline (goal passes), 61.7% routed
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5; fill of release 1.4; LEF
       pins and outline equal to those of 1.0
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0; kit's extra rules 0 markers
   * - throughput, tracker update, output latency
     - 128 band pixels per line, <= 26 cycles, exactly 6,600 cycles
     - 128, 24 (worst row), min 6,600 and max 6,600
   * - settled seam centre, straight symmetric seam
     - ``64 c`` for a seam symmetric about a whole or half column ``c``, with
       ``TRACK_GAIN`` 0x60E0
     - within 1 LSB of the true centre on every settled row of the bench
       case seam_centre (whole, half and quarter columns)
   * - size
     - about 31,000 placed cells
     - 35,842 placed (28,901 synthesized), 1,661 of them spare and tie cells
   * - spare cells
     - inverter, NAND2, NOR2 and flip-flop within 100 um of every logic cell
     - 1,230 spares in 124 clusters; worst 76.1, 77.2, 78.4, 86.3 um
   * - density, kit's rules
     - every rule on the block's own layers
     - all pass on the block's layers with 3.27 points of margin or more
       (Metal2 38.72%); TopMetal2 0.00%, left to the chip
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 634 to 635 (pix_clk), 432 (apb_clk), chains of its own, all shift
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - hand-off netlist with the spares proved equal to the 1.4 patched RTL,
       scan_en and test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 97.7% branches (bench at 165 MHz)
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 18 of 20 control
   * - hand-off views
     - usable by a chip's tools
     - Liberty, LEF, GDS, SDC and SPEF checks and the LEF comparison with
       1.0 pass; the largest hold gap of the models is under 1 ps

Open items of release 2.1:

- The power by access is the project's own figure on the SRAM Liberty's
  energies; sign-off's ``power_mw`` goal judges its own 17.67 mW.
- The static IR drop is 0.069% against 0.060% in release 2.0 while the
  power fell; we did not look into where its worst point moved.
- The sign-off timer is about 18 ps (slow) and 6 ps (fast) optimistic on
  hold through the APB hold muxes, and the timing models share that
  optimism (integration notes).

Release 1.4
-----------

Release 1.4 is the low-power layout of the 135 MHz grade, and a chip at
135 MHz takes it in place of release 1.3. It is a new layout of the release
1.3 function on the same outline and pins. Its registers and cycle counts
are those of release 1.3, and it draws 17.3 mW on the testbench workload
where release 1.3 draws 22.9 mW. Its RTL changes are two patches applied
after those of releases 1.1 and 1.3. The second,
``eco/wdf_1_4_rounding_status.patch``, rounds the contrast weight and both
scores half up, passes ``LOADING`` and ``DEFAULTS`` to ``STATUS`` as one
pair, and sets ``ID`` to 0x57444604 (interface, Releases, and record
"Half-up roundings and the STATUS pair"). The first,
``eco/wdf_1_4.patch``, adds:

- a clock gate on the configuration holding copy (360 registers), opened
  by the apply handshake's sample
- a clock gate on the APB staged registers and the clear mask (366),
  opened by a completed write
- a clock gate on each SRAM read port's capture registers (208 on 11
  ports), opened at the edge after a read of that port, with the SRAM
  wrappers now taking their domain's reset
- ``WEN`` and ``REN`` of every SRAM port raised only for a write or a read

Its limits, ``signoff/wdf_low_power.limits.toml``, are those of release 1.3
with a workload power of at most 20.6 mW and a setup slack of at least
+0.25 ns at the slow corner. The specification's section "Power of the
135 MHz grade (release 1.4)" gives the breakdown of release 1.3, the levers
with their estimates and the rules of the gates, and rows P1 to P6 of the
design review hold the findings of the plan's review. The tracker, now the
largest unit (6.0 mW), keeps its release 1.3 clocks.

The layout, tape-out preparation, views, own checks and sign-off run
through the make rules of the 165 MHz grade, in a make of their own
(``low_power/build.mk``) with the release's files. These are
``low_power_fixes.mk`` (the rules of ``low_power.mk``, which stays in the
tree outside the build, with the second patch), ``low_power/config.mk``
(the base grade's flow settings)
and fill rules that offer Metal2 rectangles from 5 x 5 to 2 x 2 um
(``low_power/fill_rules.py``), which take Metal2 from 35.3% to 38.92%.
``signoff/wdf_low_power.toml`` signs it off with the kit's extra rules, and
``signoff/wdf_low_power_density.toml`` runs the density rules, whose margins
``low_power/density_margin.py`` reads (one point over each minimum at
least).

``make low-power`` builds, from an empty build folder, the release 1.3
sources, the release 1.0 abstract and release 1.4's sources and layout. It
then runs the side-by-side runs of the release 1.3 and 1.4 RTL, both with
the rounding and status patch (``low_power/compare.py``), the STATUS trains
with the late-edge synchronizer model (``low_power/status_skew.py``), the
own checks (scan shift, four-state reset
check, equivalence of the hand-off netlist with the spares, feed points,
targets, slices, spares), the sign-off, the density run and its margins,
the timing with fill and the power tables, and last the view checks. The
power tables (``make low-power-tables``) hold the breakdown by group, unit
and register class, the clock gating table with each gate's enable duty,
and the SRAM clock pin power by access. ``make low-power-paths`` reports the
worst path of each class, gate enables among them, at placement and after
routing, and ``make low-power-figures`` writes the table against release
1.3. ``make low-power-views``, ``make low-power-view-checks`` and ``make
low-power-picture`` make and check the views and draw the picture. In CI,
``make low-power-bench-short`` runs the patched bench, ``make
low-power-compare-short`` the short form of the side-by-side runs (41 runs)
and ``make low-power-status-skew-short`` two seeds of the late-edge runs and
their self-test, in 65, 32 and 7 s in the clean-clone CI run of commit
08f31f6.

Release 1.4 is signed off on the layout of the rounding and status patch.
``make low-power NUM_CORES=3 SIGNOFF_FLAGS=--record`` built it in the work
folder on the inputs of commit fb4a9aa, exited 0 and ended
``signoff/wdf_low_power.toml`` with SIGNOFF PASS (the kit's extra rules
included, 0 markers, the record renewed). The side-by-side runs (60) and
the six late-edge seeds with their self-test passed, the density rules
pass with 3.26 points of margin or more on every layer that the block owns
and are open only on the TM2.c row, the timing with fill shows no negative
slack in its 16 sessions, and every view check passes. ``make signoff`` in
a clean clone of commit 08f31f6 signed it off again (README). The earlier
layout's runs, and the Liberty miss that release 2.1 closed, are in the
record "Release 1.4, power recovery of the 135 MHz grade".

The table is of the work folder's run on the inputs of commit fb4a9aa
(record "Half-up roundings and the STATUS pair"). The targets are those of the
specification with the two goals of the release's limits (20.6 mW and
+0.25 ns).

.. list-table:: Targets and results of release 1.4
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 1.4
   * - pix_clk setup, slow corner, func
     - 135 MHz (7.407 ns), slack >= 0, goal +0.25 ns
     - +1.137 ns, TNS 0; +1.175 ns with fill, +1.024 ns with fill at the
       corners' RC
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift
     - shift slow +2.246 ns; all modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.077 ns (fast corner); +0.080 ns with fill
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival
     - sdc and slack checks pass; port register skew 0.098 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.214 ns, latency 1.69 ns (slow), slew 51 ps (typical)
   * - static IR drop
     - <= 3% per rail
     - 0.14% (1.64 mV) at 14.55 mW workload power
   * - workload power, typical corner
     - 20.6 mW or less
     - 14.55 mW (sign-off); 17.33 mW with the SRAM accesses weighed as they
       happen
   * - outline
     - 2:1 at 53% starting utilization, frozen at RTL freeze
     - same outline (goal passes), 61.6% routed
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5; fill as release 1.2 with
       wider Metal2 shapes; LEF pins and outline equal to those of 1.0
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0; kit's extra rules 0 markers
   * - throughput
     - 128 band pixels per line
     - 128
   * - tracker update
     - <= 26 cycles
     - 24 (worst row)
   * - output latency
     - exactly 6,600 cycles
     - min 6,600, max 6,600
   * - settled seam centre, straight symmetric seam
     - ``64 c`` for a seam symmetric about a whole or half column ``c``, with
       ``TRACK_GAIN`` 0x60E0
     - within 1 LSB of the true centre on every settled row of the bench
       case seam_centre (whole, half and quarter columns)
   * - size
     - about 31,000 placed cells
     - 35,474 placed (28,169 synthesized), 1,661 of them spare and tie cells
   * - spare cells
     - inverter, NAND2, NOR2 and flip-flop within 100 um of every logic cell
     - 1,230 spares in 124 clusters; worst 77.8, 76.3, 78.0, 82.4 um
   * - density, kit's rules
     - every rule on the block's own layers
     - all pass on the block's layers with 3.26 points of margin or more
       (Metal2 38.92%); TopMetal2 0.00%, left to the chip
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 634 to 635 (pix_clk), 432 (apb_clk), chains of its own, all shift
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - hand-off netlist with the spares proved equal to the 1.4 patched RTL,
       scan_en and test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 97.7% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 18 of 20 control
   * - hand-off views
     - usable by a chip's tools
     - Liberty, LEF, GDS, SDC and SPEF checks and the LEF comparison with
       1.0 pass

Open items of release 1.4:

- Sign-off's power report weighs the SRAM clock pin's energy by the states
  of ``MEN``, ``WEN`` and ``REN`` as if they were independent. In release
  1.4 ``WEN`` and ``REN`` are parts of ``MEN``, so the report counts the
  reads and writes at the square of their duty and gives 14.55 mW.
  ``low_power/sram_power.py`` weighs the same energies by the accesses and
  gives 17.33 mW, which we take as the release's power. Both meet the
  20.6 mW goal. The by-access figure is our own script, not a sign-off
  check.
- The side-by-side runs compare the ports only, in zero-delay simulation
  with ``scan_en`` and ``test_mode`` at 0, so ``REN`` and ``WEN`` while
  ``MEN`` is low do not show there.
- The static IR drop rose from 0.05% on the earlier layout to 0.14%, with
  its worst point near (230, 665) um; we did not look into why.
- Sign-off's bench runs the STATUS trains with ideal synchronizers. The
  late-edge model runs only in ``low_power/status_skew.py``.

.. figure:: layout_14.png
   :alt: Routed layout of release 1.4

   Routed layout of release 1.4, drawn by ``make low-power-picture`` from
   the layout of the record "Half-up roundings and the STATUS pair".

Release 2.0
-----------

Release 2.0 is the 165 MHz speed grade, for a detector of 120 frames per
second (1,312 x 1,024 x 120 = 161.2 M pixel cycles per second). Its RTL is
that of release 1.3, synthesized and laid out again at 6.061 ns. No RTL
change was needed, so it has no patch of its own. It is a new layout on the
same outline and pins, prepared for tape-out as release 1.2 was, and it
reads 0x57444603 in ``ID``. Its limits, ``signoff/wdf_165.limits.toml``,
hold ``pix_clk`` at 6.061 ns, keep the port budgets in nanoseconds, bound
every crossing and reset path to 5.7 ns and keep the outline, layers, IR
limit and bench goals of release 1.3. The specification's section "Speed
grade of 165 MHz (release 2.0)" gives its budgets, and the integration
notes (section "Speed grades") say how a chip takes it.

The grade has its own constraints (``constraints/wdf_165_*.sdc``), flow
configuration (``grade_165/config.mk``, which runs the base grade's flow
scripts with those constraints in ``build/grade_165/flow``) and make rules
(``grade_165.mk``, ``grade_165/``). After routing, the hold ECO stage of
release 1.1 runs on the routed database (it found nothing to mend), and
the spare and fill stages of release 1.2 run on it through their own make
files with the grade's folders. ``signoff/wdf_165.toml`` signs it off with
the kit's extra rules, and ``signoff/wdf_165_density.toml`` runs the
density rules. ``make grade-165-lef-check`` holds the grade's abstract to
that of release 1.0 (outline, pin names, order, layers and shapes).

``make grade-165`` builds, from an empty build folder, the release 1.3
sources and the release 1.0 abstract, then the grade's layout, views and
view checks, the project's own checks (scan shift, four-state reset check,
equivalence of the hand-off netlist with the spares, feed points, targets,
slices, spares), its sign-off, the density run and the timing with fill.
``make grade-165-views``, ``make grade-165-view-checks`` and ``make
grade-165-picture`` make and check its views and draw its picture. ``make
grade-165-paths`` reports the worst path of each class at placement and
after routing, and ``make grade-165-figures`` writes the table against
release 1.3 from both releases' sign-off reports. In CI, ``make
grade-165-early-netlist`` synthesizes the grade and runs the early sign-off
checks of ``signoff/wdf_165.toml`` on its netlist.

Release 2.0 is signed off. ``make grade-165`` in a clean clone with an
empty build folder ended ``signoff/wdf_165.toml`` with SIGNOFF PASS (the
kit's extra rules included, 0 markers), and its ``--release`` run on the
same build passed. The density rules pass on every layer that the grade
owns and are open only on the TM2.c row. After the grade's change to the
sign-off settings, the four sign-offs of releases 1.0 to 1.3 passed again
on an existing build, as the four parts of ``make signoff`` and not as one
run from an empty build folder. The record "Release 2.0, the 165 MHz grade"
in ``runs/`` gives the runs.

The table is of the release run of commit 84170dd (record "Release 2.0,
the 165 MHz grade"). The targets are those of the specification with
``pix_clk`` at 165 MHz and the crossing and reset bounds at 5.7 ns.

.. list-table:: Targets and results of release 2.0
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 2.0
   * - pix_clk setup, slow corner, func
     - 165 MHz (6.061 ns), slack >= 0
     - +0.529 ns, TNS 0; +0.516 ns with fill
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift, crossings and resets within 5.7 ns
     - shift slow +1.123 ns (pix_rst_n recovery against the 5.7 ns bound);
       all modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.085 ns (fast corner); +0.095 ns with fill
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival, the same ns at 165 MHz (2.54 ns
       left for a west input, 2.14 ns for an east output)
     - sdc and slack checks pass; port register skew 0.082 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.143 ns, latency 1.73 ns (slow), slew 52 ps (typical)
   * - static IR drop
     - <= 3% per rail
     - 0.06% (0.72 mV) at 28.26 mW workload power at 165 MHz
   * - workload power, typical corner
     - not limited
     - 28.26 mW at 165 MHz
   * - outline
     - 2:1 at 53% starting utilization, frozen at RTL freeze
     - same outline (goal passes), 61.8% routed
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5; fill as release 1.2; LEF
       pins and outline equal to those of 1.0
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0; kit's extra rules 0 markers
   * - throughput
     - 128 band pixels per line
     - 128
   * - tracker update
     - <= 26 cycles
     - 24 (worst row)
   * - output latency
     - exactly 6,600 cycles
     - min 6,600, max 6,600
   * - settled seam centre, straight symmetric seam
     - ``64 c`` for a seam symmetric about a whole or half column ``c``, with
       ``TRACK_GAIN`` 0x60E0
     - within 1 LSB of the true centre on every settled row of the bench
       case seam_centre (whole, half and quarter columns)
   * - size
     - about 31,000 placed cells
     - 35,856 placed (28,801 synthesized), 1,661 of them spare and tie cells
   * - spare cells
     - inverter, NAND2, NOR2 and flip-flop within 100 um of every logic cell
     - 1,230 spares in 124 clusters; worst 76.0, 81.4, 83.1, 79.1 um
   * - density, kit's rules
     - every rule on the block's own layers
     - all pass on the block's layers (Metal2 35.00%, no margin); TopMetal2
       0.00%, left to the chip
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 632 to 633 (pix_clk), 428 (apb_clk), chains of its own, all shift
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - hand-off netlist with the spares proved equal to the 1.3 patched RTL,
       scan_en and test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 98.1% branches (bench at 165 MHz)
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 18 of 20 control
   * - hand-off views
     - usable by a chip's tools
     - the view checks of the earlier releases pass against the 165 MHz
       limits; LEF pins and outline equal to those of 1.0

Open items of release 2.0:

- The kit's Metal2 density rule passes at 35.00% against its 35% minimum,
  with no margin (release 1.4's fill rules would give it more). The fill is
  the release 1.2 fill stage unchanged, so a layout change that takes
  Metal2 fill away would fail it.
- The specification budgets the 256x32 SRAM read at about 0.5 ns, with the
  flip-flop's setup at the slow corner, where the review of the grade's plan
  said 0.7 ns. The layout keeps +0.68 ns on that read, because its SRAM
  clock leads by more than the budget assumes. The fast-corner figures of
  the budget are estimates, scaled from the slow corner.
- No chip-level timing run has used the grade's views.

.. figure:: layout_165.png
   :alt: Routed layout of release 2.0

   Routed layout of release 2.0, drawn by ``make grade-165-picture`` from
   the layout of the record "Release 2.0, the 165 MHz grade".

Release 1.3
-----------

Release 1.3 is commit c79edb7, whose layout inputs are those of commit
ccb570a. A threshold of 0 turns a detector's flag (``band_out_tuser[1]``
linear, ``band_out_tuser[2]`` round) off on every beat, while its score
still goes out. Every threshold from 1 to 255 flags as before, the whole
band row uses one set, and ``ID`` reads 0x57444603. The interface document
and the specification's detector sections give the rule of each release.
The RTL, model, case and testbench change is a patch,
``eco/wdf_1_3.patch``, which make applies to a copy after the release 1.1
patch. The bench gained a run with both thresholds at 0 on a seam with
indications and the same rows at 1.

The change is made in the metal and via layers of the routed, filled
release 1.2 database (``metal_eco.mk``, ``metal_eco/``). Metal1 to Metal4
and Via1 to Via3 change, and every cell, the grid layers and their fill
stay as release 1.2 drew them. The specification's section "Metal-only
change of release 1.3" gives the plan. It uses 20 spare gates (10 NOR2,
5 NAND2, 2 O21AI, 2 inverters, a MUX2), found by query as the nearest free
spares to the pins that they join, with no flip-flop and no buffer. The
changed nets are routed in a scratch session in which every other net is
held as special wiring, on Metal2 to Metal4 only. A net that only gains a
pin keeps its wiring and gets a tap, and the taps are mended in a second
held session. Fill on Metal1 to Metal4 is taken out around the changed
nets and drawn again there. ``metal_eco/masks.py`` counts the shapes that
each mask gained and lost and fails on any change to Metal5, TopMetal1,
their vias, a cell or a pin.

``signoff/wdf_metal_eco.toml`` holds the same limits and a ``[frozen]``
table whose start is the routed release 1.2 layout. It keeps ports, pins,
pin order, outline, clock trees, placement and base layers, and by
``layers`` Metal5, TopMetal1, Via4 and TopVia1, with no exception. Its
goals hold cells added, removed, resized and moved at 0 and rerouted nets
at 80 or fewer. The density rules run in
``signoff/wdf_metal_eco_density.toml``.

``make metal-eco`` rebuilds releases 1.0 to 1.2 from an empty build folder,
makes the ECO and writes and checks the views of 1.2 and 1.3 (the 1.3 LEF
must equal that of 1.2). It then runs the project's own checks (with the
spare checks and the mask count) and the sign-off of both releases with
the density runs and the timing with fill, and writes the before-and-after
table (``build/metal_eco/figures.txt``). ``make metal-eco-signoff`` is the
release's part of ``make signoff``. ``make metal-eco-views`` and ``make
metal-eco-view-checks`` build and check its views, ``make
fill-timing-1.3`` times them with the fill, and ``make metal-eco-picture``
draws the layout. In CI, ``make metal-eco-bench-short`` runs the patched
bench.

Release 1.3 is signed off. Its sign-off run (record "Release 1.3 sign-off"
in ``runs/``) started from an empty build folder in a clean clone, where
``make metal-eco`` rebuilt releases 1.0 to 1.2, made the metal-only change
and ended ``signoff/wdf_metal_eco.toml`` with SIGNOFF PASS. Its frozen
check (Metal5, TopMetal1, Via4 and TopVia1 held, base layers kept) and the
kit's extra rules (0 markers) passed. Its ``--release`` run on the same
build passed too, and so did ``signoff/wdf.toml``, ``signoff/wdf_eco.toml``
and ``signoff/wdf_tapeout.toml`` (with the extra rules). The density rules
pass on every layer that the block owns in releases 1.2 and 1.3, and the
deck's global TopMetal2 rule is left to the chip.

The table is of the sign-off run of commit c79edb7 (record "Release 1.3
sign-off"), unless a row names another run.

.. list-table:: Targets and results of release 1.3
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 1.3
   * - pix_clk setup, slow corner, func
     - 135 MHz (7.407 ns), slack >= 0
     - +1.229 ns, TNS 0; +1.209 ns with fill (own timing on the views,
       record "Timing with fill")
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift
     - shift slow +1.605 ns; all modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.066 ns (fast corner); +0.077 ns with fill
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival
     - sdc and slack checks pass; port register skew 0.075 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.205 ns, latency 1.75 ns (slow), slew 61 ps (typical)
   * - static IR drop
     - <= 3% per rail
     - 0.05% (0.56 mV) at 22.89 mW workload power
   * - workload power, typical corner
     - not limited
     - 22.89 mW
   * - outline
     - 2:1 at 53% starting utilization, frozen at RTL freeze
     - same outline, 61.3% routed
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5; only Metal1 to Metal4 and
       Via1 to Via3 changed against 1.2
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0; kit's extra rules 0 markers
   * - throughput
     - 128 band pixels per line
     - 128
   * - tracker update
     - <= 26 cycles
     - 24 (worst row)
   * - output latency
     - exactly 6,600 cycles
     - min 6,600, max 6,600
   * - settled seam centre, straight symmetric seam
     - ``64 c`` for a seam symmetric about a whole or half column ``c``, with
       ``TRACK_GAIN`` 0x60E0
     - within 1 LSB of the true centre on every settled row of the bench
       case seam_centre (whole, half and quarter columns)
   * - size
     - about 31,000 placed cells
     - 35,080 placed, the same cells as 1.2 (20 spares now used)
   * - against the 1.2 layout
     - goals: added, removed, resized, moved 0; rerouted <= 80;
       zero-threshold flags 0
     - 0 added, 0 removed, 0 resized, 0 moved, 68 nets rerouted; 0 flags at
       threshold 0, 1,856 at 1
   * - spare cells
     - inverter, NAND2, NOR2 and flip-flop within 100 um of every logic cell
     - 20 used; unused worst 77.0, 99.2, 119.2, 90.4 um (NOR2 promise lost at
       148 cells)
   * - density, kit's rules
     - every rule on the block's own layers
     - all pass on the block's layers (Metal2 35.3%); TopMetal2 0.00%, left
       to the chip
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 632 to 633 (pix_clk), 428 (apb_clk), same chains, all shift
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - hand-off netlist with the spares proved equal to the 1.3 patched RTL,
       scan_en and test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 98.1% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 18 of 20 control
   * - hand-off views
     - usable by a chip's tools
     - the same checks as release 1.2 pass; LEF equals that of release 1.2

Open items of release 1.3:

- The unused spares no longer keep a NOR2 within 100 um of 148 logic cells
  (worst 119.2 um).
- Sign-off's extraction leaves the metal fill out, so the timing and power
  of releases 1.2 and 1.3 are signed off without the fill's coupling. The
  project's own timing on the views' SPEF, which counts the fill, finds no
  negative slack in either release (worst +1.209 ns setup, +0.077 ns hold at
  the fast corner for release 1.3, record "Timing with fill"). It is a
  figure, not a sign-off check, and has no crosstalk.
- The deck's global TopMetal2 rule (TM2.c) is left to the chip and stands
  in ``signoff/pending``, as for release 1.2.

.. figure:: layout.png
   :alt: Routed layout of releases 1.2 and 1.3

   Routed layout of releases 1.2 and 1.3, drawn by ``make
   tapeout-picture`` from the layout of the record "Release 1.2". The
   metal-only change of release 1.3 does not show at this scale.

Release 1.2
-----------

Release 1.2 is commit 9058b85. It prepares the routed layout of release 1.1
for tape-out, with the function of release 1.1 (``ID`` still reads
0x57444602), in stages of its own (``tapeout.mk``, ``tapeout/``) that start
from the routed release 1.1 database. The stages add:

- Spare cells for metal-only changes. These are 1,230 spares (inverters,
  NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2, buffers, delay cells and
  scan flip-flops with reset) in 124 clusters on a grid over the
  standard-cell area, with 431 tie cells. Their inputs are tied low within
  their cluster and their outputs are open. The specification's section on
  spare cells gives the plan, ``tapeout/check_spares.py`` checks it on the
  final DEF, and the hand-off gets the list of spares (``spares.txt``).
- Decap cells in place of filler cells wherever they stay clear of routed
  Metal1, which bring Activ and GatPoly to the kit's density.
- Metal fill on Metal1 to Metal5 and TopMetal1 by the flow's density fill
  with the kit's fill rules, as the last step before the GDS. Nothing is
  drawn on TopMetal2.

``signoff/wdf_tapeout.toml`` holds the same limits, and a ``[frozen]`` table
whose start is the routed release 1.1 layout and which keeps ports, pins,
pin order, outline, clock trees and the place of every start cell. No cell
of release 1.1 moves or goes. Its whole run includes the kit's extra DRC
rules. The density rules run in ``signoff/wdf_tapeout_density.toml``.

``make tapeout`` rebuilds releases 1.0 and 1.1, builds release 1.2 and its
views in ``build/tapeout/views/``, and runs its own checks, view checks and
sign-off, the density runs and the extra rules on both releases' streams.
It then writes the before-and-after table (``build/tapeout/figures.txt``).
``make tapeout-signoff`` is the release's part of ``make signoff``. ``make
tapeout-views`` and ``make tapeout-view-checks`` build and check its views,
``make fill-timing-1.2`` times them with the fill, and ``make
tapeout-picture`` draws the layout. The specification's section on the
clock tree also explains the tree step's warning on clock paths that differ
by 17 cells (the tree is not changed).

Release 1.2 is signed off. The table is of the release run of commit
9058b85 (record "Release 1.2").

.. list-table:: Targets and results of release 1.2
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 1.2
   * - pix_clk setup, slow corner, func
     - 135 MHz (7.407 ns), slack >= 0
     - +1.230 ns, TNS 0
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift
     - shift slow +1.605 ns; all modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.066 ns (fast corner)
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival
     - sdc and slack checks pass; port register skew 0.076 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.205 ns, latency 1.75 ns (slow), slew 60 ps (typical)
   * - static IR drop
     - <= 3% per rail
     - 0.05% (0.56 mV) at 22.89 mW workload power
   * - workload power, typical corner
     - not limited
     - 22.89 mW
   * - outline
     - 2:1 at 53% starting utilization, frozen at RTL freeze
     - same outline, 61.3% routed
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5; fill on Metal1 to Metal5
       and TopMetal1, nothing on TopMetal2
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0; kit's extra rules 0 markers
   * - throughput
     - 128 band pixels per line
     - 128
   * - tracker update
     - <= 26 cycles
     - 24 (worst row)
   * - output latency
     - exactly 6,600 cycles
     - min 6,600, max 6,600
   * - settled seam centre, straight symmetric seam
     - ``64 c`` for a seam symmetric about a whole or half column ``c``, with
       ``TRACK_GAIN`` 0x60E0
     - within 1 LSB of the true centre on every settled row of the bench
       case seam_centre (whole, half and quarter columns)
   * - size
     - about 31,000 placed cells
     - 35,080 placed, 1,661 of them spare and tie cells
   * - against the 1.1 layout
     - goals: added <= 1,661, removed 0, moved 0, rerouted <= 800
     - 1,661 cells added, 0 removed, 0 resized, 0 moved, 722 nets rerouted
   * - spare cells
     - inverter, NAND2, NOR2 and flip-flop within 100 um of every logic cell
     - 1,230 spares in 124 clusters; worst 77.0, 77.0, 79.8, 90.4 um
   * - density, kit's rules
     - every rule on the block's own layers
     - all pass (Activ 38.5%, GatPoly 23.1%, Metal1 to Metal5 35.4 to 50.1%,
       TopMetal1 29.5%); TopMetal2 0.00%, left to the chip
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 632 to 633 (pix_clk), 428 (apb_clk), same chains, all shift; spare
       flip-flops on no chain
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - hand-off netlist with the spares proved equal to the patched RTL,
       scan_en and test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 98.1% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 17 of 20 control (control 90 survived again, as in the
       release 1.0 run)
   * - hand-off views
     - usable by a chip's tools
     - Liberty, LEF, GDS, SDC and netlist-with-SPEF checks pass, the GDS
       check holding the fill to the DEF; port arcs within 7.5 ps of the
       routed netlist

Open items of release 1.2:

- The kit's extra DRC rules ran on the streams of releases 1.1, 1.2 and 1.3
  and found nothing. Its density rules pass on every layer that releases
  1.2 and 1.3 own, and Metal2 passes with the least margin (35.3% in
  release 1.3 against 35%).
- The deck's global TopMetal2 rule (TM2.c) reads 0.00%, because the block
  leaves TopMetal2 to the chip, and sign-off has no way to leave one density
  rule to the chip. It stands in ``signoff/pending`` for the density
  configurations of releases 1.2, 1.3, 1.4 and 2.0, and the integration
  notes give what the chip owes the block on TopMetal2.
- Sign-off's extraction leaves the metal fill out (release 1.3 above). The
  project's own timing with fill of release 1.2 finds no negative slack
  (record "Timing with fill").
- A patch spread over about 100 um finds 30 spare gates and 4 spare
  flip-flops within 150 um of 97% of the logic cells. Along the SRAM edges
  the fewest are 8 gates and 2 flip-flops.
- The frozen check lists the spare cells as an exception, because its clock
  tree comparison counts each added flip-flop as a new sink even with its
  clock pin tied low. No cell of release 1.1 is freed by it.
- The sign-off figures of release 1.2 in ``runs/signoff.csv`` were recorded
  by its trial run and recorded again by the release run, on the same
  layout.

.. figure:: layout.png
   :alt: Routed layout of release 1.2

   Routed layout of release 1.2, drawn by ``make tapeout-picture`` from the
   layout of the record "Release 1.2".

Release 1.1
-----------

Release 1.1 is commit bbb6c47. The contrast's middle box is centred at
window index j - 11.5, but release 1.0 weights it at j - 12, so on a
straight seam the filtered centre settles 32 LSB (half a pixel) west of the
seam. Release 1.1 adds the half pixel where the tracker forms the measured
centre, in the same cycle, and reads 0x57444602 in ``ID``. The
specification's Seam tracker section and the interface document give the
rule of each release.

The sources of release 1.0 are frozen, so the change is a patch,
``eco/wdf_1_1.patch``, which make applies to a copy in ``build/eco/src``
with its cases generated again from the patched model. The ECO (``eco/``,
``eco/layout.mk``) runs on the routed release 1.0 database. The patched RTL
is synthesized again, and the equivalence checker names the 16 registers
whose next state changed. Their fan-in cones are copied into the database
and the gates left without a load are removed. The new cells are placed in
gaps with every other cell locked, the changed nets are routed again, and
the GDS and views are written. ``signoff/wdf_eco.toml`` holds the same
limits as release 1.0 and a ``[frozen]`` table that keeps ports, pins, pin
order, outline, clock trees and the place of every start cell but the 117
that the ECO removes.

``make eco`` builds release 1.1 and its views in ``build/eco/views/`` (the
same files as those of release 1.0) and runs its sign-off and view checks.
Its pin order file equals that of release 1.0. ``make eco-signoff`` is the
release's part of ``make signoff`` and includes the frozen exception list
check. ``make eco-views`` and ``make eco-view-checks`` build and check the
views, and ``make eco-picture`` draws the layout. In CI, ``make
eco-bench-short`` applies the patch to a copy, generates its cases and runs
the patched bench.

Release 1.1 is signed off. The table is of the release run of commit
bbb6c47 (record "Release 1.1"), unless a row names another run.

.. list-table:: Targets and results of release 1.1
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 1.1
   * - pix_clk setup, slow corner, func
     - 135 MHz (7.407 ns), slack >= 0
     - +1.230 ns, TNS 0
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift
     - shift slow +1.605 ns; all modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.066 ns (fast corner)
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival
     - sdc and slack checks pass; port register skew 0.078 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.208 ns, latency 1.75 ns (slow), slew 60 ps (typical)
   * - static IR drop
     - <= 3% per rail
     - 0.05% (0.55 mV) at 22.85 mW workload power
   * - workload power, typical corner
     - not limited
     - 22.85 mW
   * - outline
     - 2:1 at 53% starting utilization, frozen at RTL freeze
     - same outline, 59.9% routed
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0
   * - throughput
     - 128 band pixels per line
     - 128
   * - tracker update
     - <= 26 cycles
     - 24 (worst row)
   * - output latency
     - exactly 6,600 cycles
     - min 6,600, max 6,600
   * - settled seam centre, straight symmetric seam
     - ``64 c`` for a seam symmetric about a whole or half column ``c``, with
       ``TRACK_GAIN`` 0x60E0
     - within 1 LSB of the true centre on every settled row of the bench
       case seam_centre (whole, half and quarter columns)
   * - size
     - about 31,000 placed cells
     - 33,419 placed (28,006 in the resynthesis of the patch)
   * - ECO, against the 1.0 layout
     - goals: added <= 280, removed <= 140, rerouted <= 700
     - 260 cells added, 117 removed, 0 resized, 0 moved, 644 nets rerouted
   * - density, kit's rules
     - every rule on the block's own layers
     - not run (no metal fill)
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 632 to 633 (pix_clk), 428 (apb_clk), same chains, all shift
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - hand-off netlist proved equal to the patched RTL, scan_en and
       test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 98.1% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 18 of 20 control
   * - hand-off views
     - usable by a chip's tools
     - Liberty, LEF, GDS, SDC and netlist-with-SPEF checks pass; port arcs
       within 7.8 ps of the routed netlist

Open items of release 1.1:

- The ECO copies the whole fan-in cone of each changed register, 260 cells
  with the fanout buffers, where a hand-made patch of the same logic would
  need fewer. 644 nets were routed again, among them neighbours and clock
  leaf nets that the router moved.
- The sign-off figures of releases 1.0 and 1.1 in ``runs/signoff.csv`` were
  recorded by the release run of release 1.2.
- Release 1.1 has no metal fill, so the density rules were not run.

Release 1.0
-----------

Release 1.0 is commit e33b247. Its table and the record "Release 1.0" come
from one run of that commit in a clean checkout with an empty build
folder. RTL freeze was declared at commit f82a7d6, and the outline is
frozen in ``flow/config.mk`` from that RTL's measured area. Since then the
release 1.0 RTL gained assertions only (commit 5665235), which leave the
synthesized netlist unchanged.

``make views`` builds the hand-off views in ``build/views/``:

- ``wdf.gds``, the merged layout with the SRAM and cell layouts
- ``wdf.lef``, the abstract
- ``wdf_slow.lib`` and ``wdf_fast.lib``, timing models of the routed block
- ``wdf.v``, the routed netlist with its connected antenna diode, and
  ``wdf.spef``, its parasitics
- ``wdf.sdc``, the final constraints without the driving cell
- ``pin_order.txt``, the placed order of each edge's pins, and
  ``scan_chains.txt``

``make view-checks`` builds the views and checks each of them as a chip's
tools would read it (record "Hand-off view checks"). The integration notes
give the pins of each edge, the supplies, clocks, resets, test hookup and
what no run has checked. Since release 1.0 the views recipe writes the
netlist with the antenna diode that the SPEF names, so that a timer reads
both without a warning.

``make signoff-1.0`` is the release's part of ``make signoff``, with the
project's own checks (slices, targets, scan shift, four-state reset check,
equivalence of the hand-off netlist, feed points). ``make picture`` draws
the layout, and ``make clock-depth`` counts the cells on each register's
clock path.

Release 1.0 is signed off. The table is of the release run of commit
e33b247 (record "Release 1.0"), unless a row names another run.

.. list-table:: Targets and results of release 1.0
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - release 1.0
   * - pix_clk setup, slow corner, func
     - 135 MHz (7.407 ns), slack >= 0
     - +1.230 ns, TNS 0
   * - apb_clk and shift mode setup
     - 50 MHz, 25 MHz shift
     - shift slow +1.605 ns; all modes and corners >= 0
   * - hold, every mode and corner
     - slack >= 0
     - +0.066 ns (fast corner)
   * - port budgets
     - 3.3 / 3.7 / 8 ns from mean arrival
     - sdc and slack checks pass; port register skew 0.079 ns
   * - clock tree
     - fanout 8, slew <= 150 ps
     - skew 0.204 ns, latency 1.75 ns (slow), slew 60 ps (typical)
   * - static IR drop
     - <= 3% per rail
     - 0.05% (0.55 mV) at 22.84 mW workload power
   * - workload power, typical corner
     - not limited
     - 22.84 mW
   * - outline
     - 2:1 at 53% starting utilization, frozen at RTL freeze
     - 1905.12 x 952.56 um (1,814,741 um2, goal passes), 52.7% at
       floorplan, 59.8% routed
   * - layers
     - signals Metal1-Metal5, grid Metal5 and TopMetal1
     - routing check passes with top layer Metal5
   * - DRC, LVS, antennas, router
     - clean
     - 0, pass, 0, 0
   * - throughput
     - 128 band pixels per line
     - 128
   * - tracker update
     - <= 26 cycles
     - 24 (worst row)
   * - output latency
     - exactly 6,600 cycles
     - min 6,600, max 6,600
   * - settled seam centre, straight symmetric seam
     - ``64 c`` for a seam symmetric about a whole or half column ``c``, with
       ``TRACK_GAIN`` 0x60E0
     - 31 to 33 LSB west (patched bench on the 1.0 RTL, record "Testbench,
       coverage and mutants of the whole RTL")
   * - size
     - about 31,000 placed cells
     - 33,276 placed (28,029 synthesized)
   * - density, kit's rules
     - every rule on the block's own layers
     - not run (no metal fill)
   * - band path slices
     - within 5 um, bit order kept
     - 292 registers, 0.00 um
   * - scan
     - 8 chains, 7 pix_clk within 10%
     - 632 to 633 (pix_clk), 428 (apb_clk), all shift
   * - reset
     - no unknown control output
     - pass, routed netlist
   * - routed netlist equivalence
     - equal to the RTL
     - proved, scan_en and test_mode at 0
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 98.1% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 26 of 30, 17 of 20 control
   * - hand-off views
     - usable by a chip's tools
     - Liberty, LEF, GDS and SDC checks pass; port arcs within 13.3 ps of the
       routed netlist

Open items of release 1.0:

- The kit's extra DRC rules were not run on the release 1.0 stream, and the
  release has no metal fill, so its density rules were not run either.
- The queue pointer assertion of the release 1.0 sources fires from an
  all-ones start before the first reset. Release 1.1's patch mends it, and
  the release 1.0 sources keep it, since they are frozen.
- The sign-off figures of release 1.0 in ``runs/signoff.csv`` were recorded
  by the release run of release 1.2.

Open items of every release:

- The timing models were written with the cell Liberty of the flow's
  platform (revision 0.1.3), which sign-off also reads. The kit's revision
  0.1.4 times the same netlist up to 0.11 ns worse at the slow corner.
- Four drawn mutants survive in every release, which the bar allows (26 of
  30). Their changes are not visible at the ports under the interface's
  rules. The record "Testbench, coverage and mutants of the whole RTL"
  gives each one.
- No chip-level timing run has used the views, and crosstalk was not
  analysed.
