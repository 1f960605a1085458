Release 2.1, power recovery of the 165 MHz grade
================================================

The layout of this record was replaced by a new run with the rounding and
status patch (record "Half-up roundings and the STATUS pair").

Release 2.1 is a new layout of the release 1.4 function (release 1.0 with
the patches of releases 1.1, 1.3 and 1.4) at the 165 MHz grade's clock of
6.061 ns, on the outline, pins, constraints and flow settings of release
2.0. It is built by the locked make rules of the grade in a make of its own
(``low_power_165/build.mk``, started by ``low_power_165.mk``), with release
1.4's patched sources and fill rules, and signed off in
``signoff/wdf_165_low_power.toml`` against
``signoff/wdf_165_low_power.limits.toml``: release 2.0's limits with a
workload power of at most 22.8 mW and a setup slack of at least +0.25 ns
at the slow corner. No RTL patch was needed.

The runs below were made in the work folder at 8 threads, from commit
b78c8a3 (the make rules) to cfe8702 (the sign-off record). The layout
inputs have not changed since b78c8a3, and the view script changed at
53adfaa. The release runs from empty build folders in clean clones are in
the section "Release runs".

Plan
----

The specification's section "Power of the 165 MHz grade (release 2.1)"
gives release 2.0's breakdown and the estimate lever by lever from release
1.4's measured savings: 18.40 mW in sign-off's report and 21.80 mW by
access, 1.0 mW under 22.8 mW. Rows Q1 to Q5 of the design review hold the
findings on the plan. The by-access figure binds (Q1): ``make
low-power-165-tables`` runs ``low_power/sram_power.py`` with ``--max-mw
22.8`` and fails above the bound. Its self-test feeds the bound a figure
0.01 mW over it, and on release 1.4's report a bound of 17.0 mW failed the
script as it should (17.395 mW by access).

First layout
------------

Synthesis of the release 1.4 sources at 6.061 ns gave 28,770 cells, 4,868
of them registers, in 6 s; its own estimate met the clock with 0.08 ns to
spare. Floorplan, placement, tree, routing, hold ECO, spares, fill and the
final report took about 2 minutes (``build/low_power_165/times``: 15, 18,
58, 2 and 16 s for floorplan, placement, tree and routing, ECO and the
final stages). The same layout built at 3 threads in a copy of the work
tree gave a final DEF equal byte for byte to the 8-thread one, and so did
the rebuild that a change of ``tools/tools.mk`` caused later.

Worst path of each class (``make low-power-165-paths``,
``scripts/path_classes.tcl``), slow corner, ``func``, slack in ns, with
release 2.0's from the same script on its own databases::

    class          2.0 placed  2.1 placed  2.0 routed  2.1 routed  worst path of 2.1 after routing
    SRAM read      -0.046      -0.022      +0.683      +0.769      u_linear.u_column_averages.u_sram/B_DOUT[30] -> u_linear.u_column_averages.b_rdata_q[30]
    gate enables   -           +1.479      -           +1.386      u_pix_reset_sync.sync_q -> u_config_cdc.u_hold_gate.u_icg/GATE
    SRAM input     +2.987      +2.603      +2.279      +1.953      u_history.write_memory_q[1] -> u_history.u_history0.u_sram/A_MEN
    tracker        +0.399      +0.462      +0.653      +0.534      u_tracker.centre_q[0] -> u_tracker.xf_q[4]
    band path      +0.112      +0.383      +0.566      +0.490      u_fit.u_solve.lane_cycle_q[0] -> u_fit.u_solve.low_product_q[0][29]
    other pixel    +1.146      +0.957      +1.396      +1.240      pix_in_tuser -> u_input.port_user_q
    apb unit       +4.946      +4.834      +4.991      +4.963      u_config_cdc.error_q[3] -> u_apb.u_error_sync.meta_q[3]

Release 2.0's path report has no class of gate enables, which the script
gained with release 1.4.

The placed SRAM read is negative because placement times ideal clocks,
without the SRAM clocks' early taps, as in release 2.0. The worst gate
enable is the reset synchronizer's output, which every gate ORs into its
enable; the new gates' own enables are not among the worst. In shift the
worst gate enable is ``pix_rst_n`` into a history capture gate, +1.736 ns
after routing. For Q5 we timed ``apb_rst_n`` into the enable of
``u_apb.u_staged_gate`` in shift against the 5.7 ns bound: +4.386 ns at
placement and +3.807 ns after routing (required 5.46 ns, arrival 1.655 ns).
The hold ECO stage found no pin under its margin: setup +0.490 ns (slow)
and hold +0.081 ns (fast) in its own timing.

The placed power estimate (``make low-power-165-placed-power``: typical
corner, placement parasitics, ideal clocks, so without the tree, weighed by
each release's sign-off activity) read 12.8 mW against 21.2 mW for release
2.0's placement: sequential 11.1 against 15.4 mW and macros 0.56 against
4.62 mW, the latter with the report's weighting of the SRAM controls.

First sign-off
--------------

The first whole run (``make low-power-165``, at b78c8a3) passed every check
but ``record``, which has no rows before a run with ``--record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wdf_165_low_power: run once with --record, and commit it
    figures: ... power_mw=17.587 period_ns=6.061 setup_slack_ns=0.47891 hold_slack_ns=0.082814 ...
    SIGNOFF FAIL wdf_165_low_power (not signed off): 29 passed; failed: record

The power tables on that run::

    clock pins, report 0.441 mW, by access 3.840 mW
    sign-off power 17.587 mW, with the clock pins by access 20.986 mW
    sram power: PASS, 20.986 mW by access, at most 22.8 mW

The timing with fill found no negative slack in its 16 sessions. The view
checks of that first layout failed on the Liberty check, as release 1.4's
did (section "Liberty view check").

Breakdown before and after
--------------------------

From ``low_power/breakdown.py`` on both sign-off reports, typical corner,
the workload at 6.061 ns (mW):

============================ ======= ======= ======= ===========================
group or unit                2.0     2.1     change  cause
============================ ======= ======= ======= ===========================
total, sign-off              28.26   17.59   -10.68
total, SRAM by access        28.26   20.99   -7.28
clock                        7.39    5.15    -2.24   gated subtrees stop
sequential                   15.28   10.93   -4.35   gated registers
combinational                0.97    0.94    -0.03
macro, sign-off              4.62    0.57    -4.06   report's independence
macro clock pins by access   4.50    3.84    -0.66   idle edges
``u_config_cdc``             2.75    0.20    -2.55   holding copy gate
``u_apb``                    0.92    0.13    -0.79   staged register gate
units holding SRAMs          3.02    2.00    -1.01   capture gates
clock tree cells             7.36    5.09    -2.27   1,039 against 1,133 cells
``u_tracker``                7.29    7.33    +0.04   not changed
other top-level cells        0.94    0.91    -0.03   sizing, not a lever
============================ ======= ======= ======= ===========================

The units holding SRAMs are ``u_fit``, ``u_history``, ``u_linear`` and
``u_resampler``, without their macros.

Registers by class (flip-flop power only):

============== ======= ============ ========== ============ ==========
class          clock   2.0          2.0 mW     2.1          2.1 mW
============== ======= ============ ========== ============ ==========
behind a gate  pix_clk 2,646        1.48       3,214        1.63
behind a gate  apb_clk 0            0          366          0.00
load enable    pix_clk 1,250        9.18       890          6.63
load enable    apb_clk 372          0.80       6            0.01
every cycle    pix_clk 533          3.70       336          2.54
every cycle    apb_clk 56           0.12       56           0.12
============== ======= ============ ========== ============ ==========

Each lever against the specification's estimate:

==================================== ============= =============
lever                                estimate (mW) measured (mW)
==================================== ============= =============
holding copy behind a gate           2.54          2.55
APB staged registers behind a gate   0.79          0.79
SRAM capture registers behind gates  1.02          1.01
tree cells behind the new gates      1.51          2.27
``REN`` and ``WEN``, by access       0.66          0.66
sizing                               0             0.03
units with no lever                  -0.05         -0.03
all levers, by access                6.47          7.28
all levers, in sign-off's report     9.86          10.68
==================================== ============= =============

The tree saved 0.76 mW more than estimated, although it has 94 cells more
than release 2.0's. The estimate took release 1.4's tree saving against
release 1.3, whose tree was smaller than release 2.0's by 66 cells; release
2.0's larger tree had more to lose behind the new gates. We did not split
the tree's saving further.

Clock gating table (``low_power/gating.py``, enable duty on the workload,
reset included): ``u_apb.u_staged_gate`` 0.05%, ``u_config_cdc.u_hold_gate``
0.02%, the capture gates 4.20 to 8.45%, the ten gates of release 1.3 0.94
to 9.10%. 3,580 of 4,868 registers (73.5%) are behind a gate, as in release
1.4. ``u_tracker`` (963 registers, 7.33 mW) is now 42% of sign-off's figure.

Clock tree
----------

The tree settings are those of releases 1.4 and 2.0 (clusters of 8, 200 um
between buffers, a skew bound of 0.25 ns), with the SRAM clocks' early
taps. The tree has 1,133 cells against 1,039 in release 2.0, because each
new gate starts a subtree. Sign-off's skew figure is 0.342 ns against
0.143 ns, the port register skew 0.117 ns against 0.082 ns, and the mean
``apb_clk`` arrival 1.02 ns against 0.72 ns at the slow corner. Hold at the
fast corner is +0.083 ns against +0.085 ns, and the hold ECO added no
delay cell, so the wider skew cost nothing that we could measure. We did
not try other tree settings.

Liberty view check
------------------

The view checks of the first layout failed on the Liberty check, 18
faults, with the largest hold gap 38.5 ps on ``apb_paddr[10]`` at the slow
corner, as release 1.4's 22 faults (13 to 39 ps on 11 APB address bits).
Both timers were run on release 1.4's hand-off netlist, SPEF and the
check's constraints. Stage by stage on ``apb_paddr[0]`` into
``u_apb.clear_mask_q[3]`` at the slow corner, slack 0.4497 ns in the
router's timer and 0.4819 ns in the sign-off timer (its path to the same
endpoint 0.4898 ns)::

                                          router's timer          sign-off timer
    Fanout  Cap     pin                   Slew    Delay   Time    Slew    Delay   Time
     1  0.0068  apb_paddr[0] (in)         0.0381  0.0082  0.0082  0.0381  0.0083  0.0083
     1  0.0244  input1404/X (buf_1)       0.1635  0.1815  0.1898  0.1635  0.1815  0.1898
     2  0.0053  _24009_/Y (nor3_1)        0.0495  0.1166  0.3073  0.0495  0.1166  0.3073
     3  0.0693  rebuffer4014/X (buf_1)    0.3600  0.3340  0.6413  0.3603  0.3339  0.6412
     7  0.0309  _25702_/X (and3_2)        0.1028  0.3113  0.9578  0.1029  0.3113  0.9577
     1  0.0033  _25710_/Y (a22oi_1)       0.0762  0.0745  1.0332  0.0925  0.1076  1.0663
     1  0.0032  _25711_/Y (inv_1)         0.0365  0.0550  1.0882  0.0398  0.0608  1.1271
     clock u_apb.u_staged_gate.u_icg/GCLK (slgcp_1)   0.3043                  0.3043
           u_apb.clear_mask_q[3]/CLK                  0.8184                  0.8183

The repair buffer (``rebuffer4014``, 0.36 ns slew) and the gated capture
clock agree to 0.1 ps, so neither is the cause. The timers part at the
``sg13g2_a22oi_1`` hold mux in front of the register, whose B2 is the
write enable and A1 its complement through an inverter. ``report_dcalc
-min`` gives the same load, slew and table values in both; the router's
timer by default takes inputs of one signal as switching together and
gives the arc ``when !A1*A2`` 0.0784 ns, where the sign-off timer takes the
table's 0.1133 ns. With that rule off, the router's timer gave the sign-off
timer's slack on both address bits at both corners. The same muxes are in
releases 1.3 and 2.0, with 0.9 to 1.0 ns of hold slack; in release 1.4 the
staged registers' clock arrives about 0.2 ns later behind the new gate and
their decode paths are shorter, so the mux paths became the address bits'
earliest paths. Releases 1.3 and 2.0 already carried 7.2 and 8.6 ps of the
10 ps allowance from the same rule.

The fix is in the view script: the model session sources the timer
settings in ``tools/`` (``views_timer.tcl``), which turn the rule off
(commits db41400 and 53adfaa). Views of every release were written again,
and the view checks of releases 1.0, 1.1, 1.2, 1.3, 2.0 and 1.4 all passed
(``make view-checks eco-view-checks tapeout-view-checks
metal-eco-view-checks grade-165-view-checks low-power-view-checks``). The
largest hold gap of the models against the netlist is now 0.4 to 0.7 ps in
every release, and release 1.4's pending row is closed. Setup arcs were not
changed by the fix; their largest gaps are 5 to 19 ps, within the check's
2% (release 1.4's record wrongly said the setup arcs agreed within 2 ps;
``apb_paddr[10]`` and ``[11]`` are 18.7 ps apart at the slow corner).

A circuit simulation of the ``sg13g2_a22oi_1`` cell, in a scratch folder
outside the project with the kit's cell netlist and the layout's load, put
the early B2 arc at 0.0948 ns (slow) and 0.0388 ns (fast), between the two
timers (0.1133 and 0.0444 ns in the sign-off timer). The Liberty has no
arc for both A inputs low, the state during a select change, so the
sign-off timer is about 18 ps (slow) and 6 ps (fast) optimistic on hold
through such a stage. The models now share that optimism with the block's
sign-off; the integration notes give the margin to a chip.

Density
-------

The density run of the final layout (``make low-power-165-density``, with
release 1.4's fill rules) failed at first on TM2.c alone, because it started
before the row for this configuration was in ``signoff/pending``; run again
after the row was added, it ended OPEN on TM2.c only.
``low_power/density_margin.py`` read every rule on the block's own layers
at least 3.20 points inside its limits, so the one-point margin holds::

    OPEN  drc          3 of 4 items passed, 571 s
    M2.j     Metal2     38.61      35.00  60.00  3.61     pass    (release 2.0: 35.00%)
    M3.j     Metal3     38.20      35.00  60.00  3.20     pass
    AFil.g   Activ      38.55      35.00  55.00  3.55     pass
    Result: PASS

Sign-off with the record
------------------------

The whole run with ``--record`` (``make low-power-165-signoff
SIGNOFF_FLAGS=--record``, at 53adfaa) ended SIGNOFF PASS with 29 checks,
the extra rules included (0 markers), and wrote 20 rows of
``wdf_165_low_power`` into ``runs/signoff.csv``. Its change of
``tools/tools.mk`` made every stage whose stamp lists that file run again,
so this run rebuilt release 1.0 and release 2.1 from synthesis; the final
DEF of release 2.1 was equal byte for byte to the first one. Before and
after (``make low-power-165-figures``, release 2.0's reports of the work
folder; with fill means the views' SPEF with fill at nominal RC)::

    figure                               release 2.0    release 2.1
    setup slack, func, slow, sign-off    +0.529 ns      +0.479 ns
    setup slack, func, slow, with fill   +0.516 ns      +0.461 ns
    hold slack, func, fast, sign-off     +0.085 ns      +0.083 ns
    hold slack, func, fast, with fill    +0.095 ns      +0.095 ns
    setup slack, shift, slow, sign-off   +1.123 ns      +0.831 ns
    setup slack, shift, slow, with fill  +1.097 ns      +0.806 ns
    hold slack, shift, fast, sign-off    +0.085 ns      +0.083 ns
    hold slack, shift, fast, with fill   +0.095 ns      +0.095 ns
    synthesized cells                    28,801         28,763
    placed cells                         35,856         35,990
    cell area                            602,263 um2    603,544 um2
    utilization                          61.8%          61.8%
    clock latency, slow                  1.726 ns       1.701 ns
    clock skew                           0.143 ns       0.342 ns
    port register skew                   0.082 ns       0.117 ns
    workload power                       28.26 mW       17.59 mW
    workload power, SRAMs by access      28.26 mW       20.99 mW
    clock power                          7.39 mW        5.15 mW
    clock tree cells                     1,039          1,133
    static IR drop                       0.060%         0.070%
    density Metal2                       35.00%         38.61%
    density Metal3                       38.21%         38.20%
    markers, main rules                  0              0
    markers, extra rules                 0              0
    density rules failing                1              1
    drc run, main and extra rules        1,588 s        1,428 s
    spares and ties                      1,230 + 431    1,230 + 431
    layout, synthesis to final report    not timed here about 2 min

The static IR drop rose from 0.060% to 0.070%, far under 3%, though the
power fell; release 1.4 showed the same against release 1.3, and we did not
look into where the worst point moved.

Own checks
----------

``make low-power-165-own-checks`` ran on the final layout: scan shift
through the 8 chains, the four-state reset check, the hand-off netlist with
its spares proved equal to the release 1.4 RTL by the equivalence checker
(``scan_en`` and ``test_mode`` at 0), feed points, targets, slices and
spares, each with its self-test. The views passed the LEF comparison with
release 1.0. After the view script's fix, the Liberty, LEF, GDS, SDC and
SPEF checks of release 2.1's views passed. ``make low-power-165-fill-timing``
timed the views with fill in 16 sessions with no negative slack; the gap
from sign-off to the views' SPEF with fill at the corners' RC is 0.105 ns
in ``func`` and 0.133 ns in shift at the slow corner (Q4)::

    release mode  corner check sign-off own, views' SPEF own, views' SPEF at corner RC
    2.1     func  slow   setup +0.479   +0.461           +0.373
    2.1     func  fast   hold  +0.083   +0.095           +0.095
    2.1     shift slow   setup +0.831   +0.806           +0.698
    2.1     shift fast   hold  +0.083   +0.095           +0.095

Release runs
------------

A clean clone of commit cfe8702 (the layout inputs as in the work folder,
the sign-off record committed) ran ``make low-power-165 NUM_CORES=8`` from
an empty build folder in one piece in 2,529 s, with exit 0. It built the
release 1.3 and 1.4 sources, the release 1.0 layout to its abstract, and
release 2.1's synthesis, layout, hold ECO, spares and fill, views with the
LEF comparison, and own checks, then::

    SIGNOFF PASS wdf_165_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    OPEN  drc          3 of 4 items passed, 521 s           (density run, TM2.c only)
    density margin: PASS, report in build/low_power_165/density_margin.txt
    fill timing 2.1: 16 sessions, 0 negative slacks
    sram power: PASS, 20.986 mW by access, at most 22.8 mW
    LIBERTY CHECK PASS: 0 faults      (then LEF, GDS, SDC and SPEF CHECK PASS)

Its final DEF and synthesized netlist equal the work folder's byte for
byte. ``runs/release_2_1_report.txt`` holds the verdict lines.

``signoff run signoff/wdf_165_low_power.toml -j 4 --release`` on the same
build, with its own output folder and beside the ``make signoff`` run
below, ended SIGNOFF PASS with 30 checks in 1,824 s.

make signoff from an empty build folder
---------------------------------------

``make signoff`` now runs four lanes side by side, each a make of its own
with a pinned thread count: the chain of releases 1.0 to 1.3 at 6 threads,
and releases 2.0, 1.4 and 2.1 at 3 threads each, 15 in all, after the
files that several lanes read (release 1.0's floorplan and abstract,
release 1.2's fill rules, the sources of releases 1.3 and 1.4). Because the
layout does not depend on the thread count (above), each lane builds the
same layouts as the release runs at 8 threads.

A clean clone of commit 0ab2304 ran ``make signoff`` from an empty build
folder in 6,533 s (10,498 s for six releases one after another at
066c228), with exit 0. The summary at its end::

    lane chain_1_0_to_1_3: exit 0 after 6413 s
      SIGNOFF PASS wdf: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS wdf_eco: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS wdf_tapeout: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS wdf_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    lane release_2_0: exit 0 after 4180 s
      SIGNOFF PASS wdf_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lane release_1_4: exit 0 after 4502 s
      SIGNOFF PASS wdf_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lane release_2_1: exit 0 after 4246 s
      SIGNOFF PASS wdf_165_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

The density runs of releases 2.0, 1.4 and 2.1 ended OPEN on TM2.c alone,
with their margins passing, and the view checks of releases 2.0, 1.4 and
2.1 passed, release 1.4's Liberty check among them, so ``make low-power``
now ends with exit 0. The summary then also listed the view checks'
self-test lines (``LIBERTY CHECK FAIL: 1 faults``, a planted fault that the
self-test expects), and the next commit took them out of the summary. The
load average read 11 to 16 on the 15 cores while the four lanes ran. The
chain ran alone for its last 32 minutes (6,413 s against 4,502 s for the
longest other lane), so it is the lane that sets the time.

What went unchecked
-------------------

- The by-access power is our own script on the SRAM Liberty's energies,
  not a sign-off check. Sign-off's ``power_mw`` goal judges its own
  17.59 mW.
- No side-by-side runs were made: release 2.1 has release 1.4's RTL
  unchanged, whose side-by-side runs against release 1.3 stand (record
  "Release 1.4, power recovery of the 135 MHz grade"). The unchanged
  testbench passed on it at 165 MHz in the sign-off run.
- Sign-off's extraction leaves the metal fill out; the timing with fill is
  our own, on the views' SPEF, without crosstalk.
- The tracker's window gate (the fallback lever) was not needed and not
  built. No tree setting other than the base grade's was tried.
- The circuit simulation of the hold mux ran outside the project and is
  not repeated by make.
- No chip-level timing run has used the views.
