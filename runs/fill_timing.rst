Timing with fill
================

Release 1.2 carries metal fill on Metal1 to Metal5 and TopMetal1. Sign-off
extracts its own parasitics and leaves the fill out, while the SPEF of the
views, written by the flow's final report, counts it. We time each release
with fill again on its hand-off views with a script of our own and put its
worst slacks beside sign-off's. These figures are the project's own and not
a sign-off check.

Method
------

``scripts/fill_timing.tcl`` times one mode at one corner in a session of its
own, because the fast corner was timed with slow delays when both were
loaded. It reads the corner's cell and SRAM Liberty as the flow names them,
the hand-off netlist, a SPEF and the mode's constraints, propagates the
clocks and times on-chip variation with 5% early and late derates on cells
and nets. The uncertainties come from the constraints. A loaded driver
without parasitics stops the session. It prints the worst setup and hold
slack with TNS, and the failing paths of each path group when a slack is
negative.

``scripts/fill_timing.py`` runs 16 sessions for a release, two at a time:
the modes func and shift, the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C, SRAMs at -55 C), and four sets of inputs:

============================= ========================== ===========================
column                        SPEF                       constraints
============================= ========================== ===========================
own, sign-off SPEF and SDC    sign-off's, of that corner the mode's files in
                                                         ``constraints/``, as
                                                         sign-off reads them
own, sign-off SPEF            sign-off's, of that corner hand-off
own, views' SPEF              the views' as written      hand-off
own, views' SPEF at corner RC the views', capacitance    hand-off
                              times 1.12 (slow) or 0.88
                              (fast)
============================= ========================== ===========================

The hand-off constraints of function mode are the views' SDC, which is the
flow's final SDC without its driving cells, with ``sg13g2_buf_4`` put back
on every input. Shift mode has no hand-off SDC, so it reads
``constraints/wdf_shift.sdc`` in every column. The first column calibrates
the script against sign-off. The views' SPEF is nominal, and sign-off's own
SPEFs carry the same values as its typical one with the capacitance unit set
to 1.12 pF at the slow corner and 0.88 pF at the fast one, so the last column
scales the views' SPEF the same way and keeps its resistance.

Run
---

The runs below used commit 5abd431 on the release 1.1 and
1.2 views and sign-off reports of the build folder, both of which ended with
SIGNOFF PASS::

    make fill-timing-1.1
    make fill-timing-1.2
    make fill-timing-self-test

Each release took about 20 s with four threads. Release 1.1 has no fill, so
its run shows how far the two extractions part without it.

================ ======== ============= ======== =========== ============
check            sign-off own, sign-off own,     own,        own,
                          SPEF and SDC  sign-off views' SPEF views' SPEF
                                        SPEF                 at corner RC
================ ======== ============= ======== =========== ============
func slow setup  +1.230   +1.229        +1.229   +1.208      +1.137
func slow hold   +0.291   +0.288        +0.259   +0.270      +0.258
func fast setup  +2.985   +2.924        +2.917   +2.863      +2.897
func fast hold   +0.066   +0.065        +0.055   +0.077      +0.074
shift slow setup +1.605   +1.606        +1.606   +1.629      +1.488
shift slow hold  +0.291   +0.288        +0.288   +0.270      +0.258
shift fast setup +4.866   +4.866        +4.866   +4.792      +4.846
shift fast hold  +0.066   +0.065        +0.065   +0.088      +0.084
================ ======== ============= ======== =========== ============

Worst slack of release 1.2 in ns, commit 5abd431. No slack is negative in
any session of either release, and TNS is 0 in every one.

Results
-------

With the views' SPEF at the corner RC, the worst setup slack of release 1.2
at the slow corner is +1.137 ns in function mode and +1.488 ns in shift mode,
0.093 and 0.117 ns below sign-off. Most of the function mode gap is there
without fill. On release 1.1 the flow's extraction gives 4.0% more
capacitance than sign-off's at the slow corner (253.9 against 244.2 pF), and
the same column reads +1.157 ns. The fill's share is the change from release
1.1 to 1.2 in that column, taken before rounding:

================ ======== ============= ============= ======
check            sign-off views' SPEF   views' SPEF   change
                 1.2      at corner RC, at corner RC,
                          1.1           1.2
================ ======== ============= ============= ======
func slow setup  +1.230   +1.157        +1.137        -0.020
func slow hold   +0.291   +0.276        +0.258        -0.018
func fast setup  +2.985   +2.926        +2.897        -0.029
func fast hold   +0.066   +0.070        +0.074        +0.005
shift slow setup +1.605   +1.567        +1.488        -0.079
shift slow hold  +0.291   +0.279        +0.258        -0.021
shift fast setup +4.866   +4.869        +4.846        -0.024
shift fast hold  +0.066   +0.079        +0.084        +0.005
================ ======== ============= ============= ======

The largest loss is the shift mode reset path from ``apb_rst_n`` to the
clear pin of ``u_apb.lin_thr_q[1]``, which runs under the 7 ns bound of the
resets. The function mode setup path is unchanged
(``u_tracker.moment_sum_q[1]`` to ``u_tracker.moment_sum_q[31]``). Hold at
the fast corner rose by 5 ps.

========================= =========== =========== ======
total net capacitance     release 1.1 release 1.2 change
========================= =========== =========== ======
views' SPEF, nominal      226.7 pF    250.7 pF    +10.6%
sign-off's SPEF, slow     244.2 pF    247.8 pF    +1.5%
sign-off's SPEF, fast     191.9 pF    194.7 pF    +1.5%
========================= =========== =========== ======

Between the two releases, sign-off's extraction, which leaves the fill out,
sees only the spare cells, their tie nets and the neighbours rerouted around
them, so the fill adds about 9% (1.106 / 1.015).

The hand-off SDC moves hold more than the fill does. With sign-off's SPEF,
function mode hold at the fast corner is +0.055 ns against sign-off's
+0.066 ns, and +0.259 ns against +0.291 ns at the slow corner, on the path
from ``scan_in[4]`` to the scan input of
``u_history.u_history2.b_rdata_q[8]``. The hand-off SDC counts the port
budgets from the reference pins that the flow chose
(``u_fit.in_pixel_q[6]`` for pix_clk and ``u_apb.prdata_q[8]`` for
apb_clk), while sign-off places them at each corner's mean clock arrival.

With sign-off's SPEF and SDC the script is within 3 ps of sign-off in seven
of the eight figures. Function mode setup at the fast corner is 0.061 ns
lower, on the path to ``scan_out[0]``, because the timer chose other
reference pins for the pix_clk budgets (Team tools, section "Timing with
fill").

Self-test
---------

The self-test times function mode at the slow corner on the release 1.2
views. The worst setup path (+1.208 ns) ends on net ``_20313_``, whose
capacitance in a copy of the SPEF is multiplied by 10, 100 and 1,000. The
slack went to +1.164, +0.512 and -4.928 ns, and the last session printed the
violated path from ``u_tracker.moment_sum_q[1]`` to
``u_tracker.moment_sum_q[31]``. A missing SPEF stopped the session (``no
file``), and so did a copy without that net (``1 loaded drivers have no
parasitics``, driver ``_43467_/Y``). The self-test passed.

Release 1.3
-----------

The release run of release 1.3 (commit ccb570a, record "Release 1.3") ran
``make fill-timing-1.2`` and ``make fill-timing-1.3`` on its build. No slack
is negative in any session (TNS 0 everywhere), so no path of the 1.3 patch
needs a spare buffer or delay cell for the fill. The release 1.2 table of
that run equals the one above. The sign-off run of release 1.3 (commit
c79edb7, record "Release 1.3 sign-off") ran both targets again inside
``make metal-eco`` and gave the same two tables.

======= ===== ====== ===== ======== ========================== ================== ================ =============================
release mode  corner check sign-off own, sign-off SPEF and SDC own, sign-off SPEF own, views' SPEF own, views' SPEF at corner RC
======= ===== ====== ===== ======== ========================== ================== ================ =============================
1.3     func  slow   setup +1.229   +1.228                     +1.228             +1.209           +1.138
1.3     func  slow   hold  +0.291   +0.288                     +0.259             +0.268           +0.256
1.3     func  fast   setup +2.986   +2.927                     +2.917             +2.863           +2.897
1.3     func  fast   hold  +0.066   +0.065                     +0.055             +0.077           +0.074
1.3     shift slow   setup +1.605   +1.606                     +1.606             +1.629           +1.488
1.3     shift slow   hold  +0.291   +0.288                     +0.288             +0.268           +0.256
1.3     shift fast   setup +4.866   +4.866                     +4.866             +4.792           +4.846
1.3     shift fast   hold  +0.066   +0.065                     +0.065             +0.088           +0.084
======= ===== ====== ===== ======== ========================== ================== ================ =============================

Not checked
-----------

- The typical corner was not timed, though sign-off times it.
- Coupling capacitance is counted to ground in full. No crosstalk delay was
  computed.
- Only the worst setup and hold slacks were read, with recovery, removal
  and clock gating checks among them. Slew, capacitance, fanout and pulse
  width were not checked with the views' SPEF.
- The corner factors 1.12 and 0.88 are sign-off's. The flow's extraction of
  the views has no corners of its own.
- Every session warned once that no LEF had been read. The sessions only
  time, so none is needed.
