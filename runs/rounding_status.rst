Half-up roundings and the STATUS pair
=====================================

Releases 1.4, 2.1 and 3.0 share the release 1.4 RTL, which had two faults
against the requirements. Both are mended by one patch,
``eco/wdf_1_4_rounding_status.patch``, applied to the release 1.4 copy after
``eco/wdf_1_4.patch``, and the three layouts were run again from synthesis
with it. ``ID`` reads 0x57444604 in the patched RTL, so that a host can tell
the rounding from ``ID``.

Faults
------

Rounding. The requirements round every quotient half up, but three were
floored in the specification, the model and the RTL:

================= =================================== ==========================
quantity          before                              after
================= =================================== ==========================
contrast weight   ``w(j) = sat((K >> 3) - FLOOR)``    ``((K + 4) >> 3)``
round score       ``min(255, |B| >> 7)``              ``(|B| + 64) >> 7``
linear score      ``min(255, |S - L| >> 3)``          ``(|S - L| + 4) >> 3``
================= =================================== ==========================

In the RTL each is one constant added before the shift (``wdf_tracker``,
``wdf_round``, ``wdf_linear``). ``K + 4``, ``|B| + 64`` and ``|S - L| + 4``
fit the widths that were there.

STATUS crossing. ``LOADING`` and ``DEFAULTS`` change at one ``pix_clk``
edge at the end of a load and at a pixel reset that loses a set loading
over a loaded one, and they crossed through two separate synchronizers. If
the first stages resolve one ``apb_clk`` edge apart, a read can return the
bits of two different states. At the end of a first load that is 0x4
(``PENDING`` 0, ``LOADING`` 0, ``DEFAULTS`` 1), which tells a driver that
its set was lost. The reads of an ideal simulation cannot show it, because
both first stages take the change at the same edge.

No 2-bit code helps, because the pixel reset takes every state to the reset
state at once: the reset state, a loading state and the loaded state form a
triangle, and no Gray code holds a triangle. The APB domain now passes the
pair on only once the two synchronizer outputs have read the same at two
edges (``status_last_q``, ``status_held_q`` in ``wdf_apb``). A mix lasts at
most one edge, because the crossing is bounded to 7.0 ns (5.7 ns at
165 MHz) and a first stage resolves by the next edge, so it is never passed
on. The bits reach a read one ``apb_clk`` cycle later than before. ``PENDING``
and ``CLEARING`` come from the handshakes and fall several edges after the
states that they follow, and each ``ERROR`` bit is a flag of its own, so no
other pair was changed.

Tests
-----

Every test below passes on the patched RTL. The model tests, the rounding
case and the late-edge runs failed on the release 1.4 RTL before the patch.
The trains under ideal synchronizers pass on it too, as said above.

- Model: ``test_contrast_rounds_half_up`` and ``test_scores_round_half_up``
  (``model/test_model.py``), with remainders below, at and above the half.
- Case ``rounding``, generated from the model with ``TRACK_FLOOR`` 0x40 and
  thresholds 3 and 6, played at the end of the ``config`` run. The
  generator counts the samples that the rounding reaches and fails if any
  count is 0:

  ============================ ======= ======= ==============
  quantity                     at half above   flags moved
  ============================ ======= ======= ==============
  ``K`` of used weights        82      224
  ``|B|``, round score         20      942     11
  ``|S - L|``, linear score    219     640     75
  ============================ ======= ======= ==============

  On the old RTL its first miss was a seam record at cycle 4,359 whose
  ``xf`` lay 1 LSB off.
- STATUS trains (``+test=status_sync``, and at the end of the ``apb_regs``
  run): STATUS is read back to back across the end of a first load (words
  in the order 4, 5, 7, 6, 0) and across a pixel reset that loses a loading
  set (2, 4), in 16 rounds whose reads are shifted by one edge in every
  other round. A read may repeat a word or move on in the order, nothing
  else, and the reads must be set up at every edge from 2 before to 7 after
  each change.
- Late-edge runs (``low_power/status_skew.py``, ``make
  low-power-status-skew``): the same trains on the simulator with every
  ``wdf_sync`` replaced by a model whose first stage takes a changed bit one
  edge late at random (``tb/wdf_sync_skew.sv``). A run passes only with late
  edges on both synchronizers of the pair and with changes of both bits
  split across two edges. The self-test passes the pair on unpaired and
  must see a STATUS order failure.

Late-edge runs in the work folder, six seeds, 3 to 4 s each::

    seed   1      4 s  reads  23819  late LOADING   34/64  DEFAULTS   20/32  split 18 of 32  PASS
    seed   2      4 s  reads  23817  late LOADING   35/64  DEFAULTS    9/32  split 11 of 32  PASS
    self-test seed   2      1 s  exit 1  STATUS 00000004 after 00000006 at the end of a first load,
      read set up at apb_clk edge 5978 (change at edge 5976)

With the late-edge model the unpatched RTL failed on every seed, at the
load end (0x4 or 0x2 after 0x6) and at the reset (0x6 or 0x0 after 0x2).
With a model that never delays, the runs fail on their late-edge count.

The sign-off bench cannot carry the late-edge model. Its design check fails
a bench that reaches into the design (``bench/inside``) and allows twelve
runs, all in use, so the model runs in our own script, and the sign-off runs
of the trains see ideal synchronizers.

Make rules
----------

The release 1.4 rules in ``low_power.mk`` are locked, so
``low_power_fixes.mk`` takes their place in the Makefile: the same rules,
with the second patch applied to the copy, the side-by-side runs taken
against the release 1.3 copy with the same patch, and the late-edge runs.
Releases 2.1 and 3.0 read the copy through their own rules, which did not
change. ``low_power.mk`` stays in the tree outside the build.

The first layout runs of this change were started while ``low_power.mk``
itself carried the new patch, and their sign-off failed the lock check on
that file (the chain's ``wdf_eco`` run too). They were repeated after the
rules moved to ``low_power_fixes.mk``.

Layouts
-------

The three layouts were run again from synthesis in the work folder at 3
threads, with ``make low-power``, ``make low-power-165`` and ``make
compact``, each with ``SIGNOFF_FLAGS=--record`` on the inputs of commit
fb4a9aa. All three exited 0 with SIGNOFF PASS, the density runs are open
only on the TM2.c ``tool:`` row, the timing with fill found no negative
slack, and every own check and view check passed. In release 1.4's run the
side-by-side runs against release 1.3 with the same patch passed (60 runs),
and so did the six late-edge seeds and their self-test (6 of 6 seeds ended
in a STATUS order failure).

Before is the release run of each earlier layout (records of releases 1.4,
2.1 and 3.0), after the run above:

================================= ============== ============== ==============
figure                            1.4            2.1            3.0
================================= ============== ============== ==============
setup, func, slow, sign-off       +1.108 +1.137  +0.479 +0.617  +0.911 +1.120
setup with fill at corners' RC    +1.002 +1.024  +0.373 +0.438  +0.665 +0.878
setup, shift, slow                +2.079 +2.246  +0.831 +0.732  +1.504 +1.141
hold, fast                        +0.076 +0.077  +0.083 +0.091  +0.089 +0.083
synthesized cells                 27,993 28,169  28,763 28,901  27,993 28,169
placed cells                      34,998 35,474  35,990 35,842  34,633 34,909
workload power, sign-off (mW)     14.61 14.55    17.59 17.67    14.86 14.87
workload power, by access (mW)    17.40 17.33    20.99 21.07    17.64 17.65
clock skew (ns)                   0.242 0.214    0.342 0.208    0.323 0.319
static IR drop                    0.05% 0.14%    0.07% 0.07%    0.085% 0.087%
closest density margin (points)   3.46 3.26      3.20 3.27      2.66 2.67
mutants caught, all and control   26 18, 26 18   26 18, 26 18   26 18, 26 18
================================= ============== ============== ==============

The patch adds 176 synthesized cells at 135 MHz (138 at 165 MHz), four
registers on the ``apb_clk`` scan chain (428 to 432 flops) and eight
excepted endpoints, and the record check of each sign-off took the new
figures (``runs/signoff.csv``). In release 2.1 the worst path of the views
with fill at the nominal RC runs through the new contrast adder
(``u_tracker.box_delay_q[15][2]`` to ``u_tracker.score_q[17]``, +0.594 ns),
while sign-off's worst is ``u_input.port_user_q`` to
``u_input.row_index[4]`` (+0.617 ns). Slack moved by up to 0.36 ns either
way, and every goal keeps its margin: +0.25 ns setup and 20.6 or 22.8 mW.
We did not run the path class report (``make low-power-paths``) on the new
layouts.

Not checked or left open:

- Release 1.4's static IR drop rose from 0.05% to 0.14%, with its worst
  point near (230, 665) um. We did not look into why.
- The first sign-off of each layout failed its lock check (above) and, with
  the new figures, its record check, before the ``--record`` runs.
- Crosstalk, and any chip-level timing with the new views.

Release runs
------------

``make signoff`` ran in a clean clone of commit 08f31f6 from an empty build
folder and exited 0 in 5,854 s, with SIGNOFF PASS for all eight releases
(excerpt of the three lanes in ``runs/rounding_status_report.txt``)::

    lane chain_1_0_to_1_3: exit 0 after 5677 s
    lane release_2_0: exit 0 after 4503 s
    lane release_1_4: exit 0 after 4928 s
      SIGNOFF PASS wdf_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lane release_2_1: exit 0 after 4737 s
      SIGNOFF PASS wdf_165_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lane release_3_0: exit 0 after 3614 s
      SIGNOFF PASS wdf_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held the figures of the ``--record`` runs, and the final
DEFs of releases 1.4, 2.1 and 3.0 and release 1.4's synthesized netlist
equal the work folder's byte for byte, although the lanes ran at 2 and 3
threads. Every density run is open only on TM2.c. CI in a clean clone with
an empty HOME passed at 08f31f6 (859 s) and at 16da8ca (783 s), 18 stages,
each beside a ``make signoff``.
