Testbench, coverage and mutants of the whole RTL
================================================

The first runs of ``signoff run signoff/wdf.toml --only lock,design,bench``
on the integrated RTL passed lock and design and failed eight of the twelve
bench runs, all at the first band beat::

    fail run/test=workload: BENCH FAIL wrong band beat at cycle 7975: tdata 3500fde0 tuser 111 tlast 0,
         expected cycle 7975 tdata 3500fde0 tuser 001 tlast 0

The data was right and both flags were set. The sign-off bench starts every
register at 0, so the reset synchronizer's output starts low and never falls.
Registers behind a closed clock gate then saw no edge during reset and kept
0 instead of their reset value; the output stage's thresholds (reset 32 and
64) read 0 and every score passed them. The runs passed from random and
all-ones starts. The fix (commit a8e697d) keeps every clock gate open while
its domain is in reset. After it all sixteen bench items pass from the zero
start.

Coverage passed at once (99.2% of lines, 98.1% of branches). The first
mutant run caught 23 of 30 over all modules (bar 85%) and passed the control
draw::

    fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    note: survivor 7 (all): rtl/wdf_config_cdc.sv:81: u_config_cdc.lin_thr_q[0] stuck at 0

Every configuration set in the cases had an even linear threshold and floor,
so a stuck low bit of the holding copy could not show. The changed set now
uses the thresholds 0x19 and 0x51 and the floor 0x181 (commit 438f1dc),
and 8 rows of the config case have a linear score of exactly 24. The next
run caught 24 of 30.

For the six survivors left we found no test. Each changes no port under the
interface's rules as we read them: ``u_output.row_first_q`` toggling on an
even number of edges between the output event and beat 0, a clock gate held
open in reset, lost resets of two registers that the clock running through
the 4-cycle minimum reset reloads, the box-sum delay shifting on idle cycles
that no accepted window reads, and the residual burst starting 4 cycles early
inside a write-before-read margin of over 100 cycles. The score stays in
``signoff/pending``.

======================= ============= ============= ======================
run                     bench items   mutants all   mutants control
======================= ============= ============= ======================
integration, 5b165e4     8 of 16       not run       not run
gates open in reset      16 of 16      23 of 30      passed
odd thresholds           16 of 16      24 of 30      passed
======================= ============= ============= ======================

Mutant survivors and schedule assertions
----------------------------------------

The whole sign-off run of e9191f1 caught 24 of 30 mutants over all modules
(bar 26) and 16 of 20 in control logic (bar 14). We took each survivor back
to the interface document and rebuilt the sign-off's mutant bench from its
own build command, with our changed bench, so that one run against one
mutant took about a second.

Survivor 18 (``u_apb.u_error_sync.meta_q`` never reset) breaks a rule that
the interface did not state. After an APB reset alone the first stage is
reloaded from the pixel domain's flags during the reset, so the flags reach
``ERROR`` one ``apb_clk`` edge early. The Resets section of the interface now
gives the edge, and the last part of ``reset_apb`` holds SHORT_LINE and
LOADING in the pixel domain and reads ``ERROR`` and ``STATUS`` after an APB
reset with setup phases at edges ``e`` to ``e + 6``. The design returns the
reset values up to ``e + 3`` and the flags from ``e + 4``. The mutant fails::

    BENCH FAIL read 00000001 from 00c set up at edge e + 3 after an APB reset, expected 00000000

For the other survivors we made three directed attempts against the mutant
build before accepting the earlier reading that they change no port.

1. Survivor 9 (``u_output.row_first_q`` toggles on every gated edge that is
   not an output event). A probe bound to ``wdf_output`` in a scratch build
   (not kept) showed the output clock gate closed in the ten cycles between
   the output event and beat 0 of every row of the eight case runs we
   probed, so the toggle count was always 0. A seam record opens the gate for three cycles. Rows at
   a period of 1,314 cycles put the record of row n + 5 in that window, and
   rows at 1,642 cycles that of row n + 4. Both frames are now in the
   ``periods`` case, and the mutant fails on the first row of the 1,314 frame
   (``tuser 000``, expected ``001``). The reading was wrong here.
2. Survivors 30 (residual burst 4 cycles early for some rows) and 11 (history
   read gate always open). At a period of 1,494 cycles the burst of row n
   writes each column one cycle before output row n - 4 reads it, on port A of
   a memory whose other slot is read on port B. The same probe counted 366
   such cycles in the new ``periods`` frame, against 26 in ``vblank`` and
   none in the other cases. Both mutants pass. The early burst widens the
   write-before-read margin of the specification from 133 to 137 cycles and
   narrows the margin before a slot is written again from 444 to 440. The open
   read gate only clocks the read pipeline on idle cycles, where it reloads
   the idle values it already holds. The specification now says when a clock
   gate is open (while its stage works, or the domain is in reset) and that neither
   rule shows at the ports, so the testbench does not check them and
   survivor 11 stays.
3. Survivors 22 (box-sum delay shifting on idle cycles) and 14
   (``u_input.px_valid`` never reset). The ``seam_edges`` case now ends with
   two frames tracked at window start 0, whose lines end in a block of 16
   pixels at 60,000, after 32 idle cycles and after 2,000. Both mutants pass.
   The contrast is used from window index 23 on, where all 16 delay taps hold
   pixels of the same line. ``px_valid`` is loaded with 0 at the two release
   edges of the reset synchronizer, because the port register is still held
   in reset then.

In the control draw, survivor 111 (the solve step counter skips the even
steps) was caught by a new end of the ``config`` case. A frame of one row
loads a set and the next set is applied 100 cycles after the following frame
has started. The design keeps the loaded set for that frame. In the mutant
the solve restarts every 8 cycles with the one-row frame's load flag still
set and takes the new matrix from the holding copy. Survivors 92 and 97 are
lost resets of registers that are reloaded before they are used (the port
valid register at the release edges, the fit's load flag at every row's first
band beat). This run set 90 aside as a change of idle RAM pins and drew 112,
which ``apb_regs`` catches.

=========================== ============= ============= ===============
run                         bench items   mutants all   mutants control
=========================== ============= ============= ===============
whole sign-off, e9191f1     16 of 16      24 of 30      16 of 20
this change                 16 of 16      26 of 30      18 of 20
=========================== ============= ============= ===============

The second row comes from ``signoff run signoff/wdf.toml -j 4 --only
lock,design,bench,coverage`` (coverage 99.2% of lines, 98.1% of branches) and
``--only lock,mutants`` on the commits of this change, with the mutant row
taken off ``signoff/pending``. In two such runs the twelve bench runs took
3.3 s and 5.1 s together on the RTL, and 4.4 s and 5.6 s on the mutant
netlist with no mutant on.

The Row schedule table is now checked by assertions in ``wdf_sched`` and
``wdf_history``. Verilator 5.046 rejects ``row_event |-> ##599 burst_start``
("Unsupported: Implication with sequence expression"), and
``$past(row_event, 6586)`` took the workload run from 0.3 s to 26 s. The
offsets are therefore checked through the queue's timestamp: at a row event
the burst and output due times are set 599 and 6,586 cycles ahead, each start
pulse comes one cycle after its due time, and the history sweep reads column
0 two cycles after the output event and then one column per cycle up to 127.
A row event whose pulses never come is left to the bench, which checks every
band row and its data. With one offset made wrong at a time (600, 6,587, and three
cycles to column 0) the workload run stopped at the matching assertion::

    [10477000] %Error: wdf_sched.sv:186: Assertion failed in wdf_tb.dut.u_sched: 'assert' failed.
    [10477000] %Error: wdf_sched.sv:190: Assertion failed in wdf_tb.dut.u_sched: 'assert' failed.
    [59275000] %Error: wdf_history.sv:330: Assertion failed in wdf_tb.dut.u_history: 'assert' failed.

The queue pointer assertion fired at 49,349 ns of the workload run when the
bound for ``write_pointer_q`` was set to 5 instead of 6. With the correct
bounds no assertion fires in any of the twelve runs. The mutants are
simulated without assertions, so survivor 30 stays in the score. With its
change made in the RTL by hand, the first assertion fired in eight of the
twelve runs. The workload run passed, because its row events lie a
multiple of 8 cycles apart and bit 2 of all their due times is 0.

We rebuilt the gate-level bench of the same whole run with this bench. All
twelve runs pass on the synthesized netlist from all ones and from three
random starts (48 runs). The routed netlist and the whole sign-off were not
run.

A weakness of the queue pointer assertion in release 1.0: from an all-ones
start it fires at 4 ns, before the first reset, because the reset
synchronizer then starts released and the pointers start at 7. The assertion
is only disabled while the module's reset is low, and it has no way to know
that no reset has come yet. Sign-off runs the RTL from zeros, and the mutant
and gate-level runs use netlists without assertions, so no sign-off run meets
this, but an RTL run from all ones or from a random start fails on it before
any stimulus. Release 1.1 mends it in its patch (section "Release 1.1"
below). The release 1.0 sources keep the weakness, since they are frozen.

Release 1.1
-----------

The patch of release 1.1 (``eco/wdf_1_1.patch``) changes the measured centre
by half a pixel (``base_offset_q`` gains 32), reads 0x57444602 in ``ID``,
weights the model's contrast at ``j - 11.5`` bit for bit with the RTL, adds
the case ``seam_centre`` and its true centres (``truth.hex``), and lets the
schedule and read sweep assertions of ``wdf_sched`` and ``wdf_history`` wait
until ``rst_n`` has been low at three edges in a row. ``make eco-src``
applies it to a copy in ``build/eco/src`` and generates every case of the
copy again from the patched model, so the committed cases of release 1.0
never reach the patched bench.

``seam_centre`` holds seven straight seams of 18 rows whose bead is
symmetric about columns 640.25, 200.0, 333.5, 900.75, 1,100.5, 21.0 and
1,258.0, with no noise and ``TRACK_GAIN`` 0x60E0. Two start with the bead
across the low and the high end of the first window, one is tracked at
window start 0 from start centre 0, and one at window start 1,024 from
``TRACK_START`` 0x3FFFF, which saturates to 1,279.0. A slanted seam of 20
rows at 1.25 pixels a row follows. The ``seam_edges`` run plays the case
after its own, checks it against the model like every case, and fails when
a settled row (rows 14 to 17 of each straight seam) lies more than 1 LSB
from the true centre or gave no seam record. It prints
``FIGURE centre_error_max_lsb``. The slanted seam is left out of the figure.

Before the fix, the release 1.0 model on this case gave settled errors of -32
LSB at the five whole and half columns, -31 at 640.25 and -33 at 900.75. The
patched bench on the release 1.0 RTL, with cases from the release 1.0 model,
failed only there::

    fail run/test=seam_edges,cases=cases: BENCH FAIL filtered centre 40945 on
    settled row 14 is 31 LSB from the true centre 40976, over the bound of 1

With the release 1.1 cases, 10 of the 12 runs failed on the release 1.0 RTL
at their first seam record, for example ``tdata 00000200ffe89fe9`` where
``00000200fff89ff9`` was expected.

=============================== ============== ==============
item                            release 1.0    release 1.1
=============================== ============== ==============
bench items                     16 of 16       16 of 16
band pixels per line            128            128
tracker update (cycles)         24             24
latency min and max (cycles)    6,600          6,600
settled centre error (LSB)      31 to 33       1
lines covered                   99.2%          99.2%
branches covered                98.1%          98.1%
mutants, all                    26 of 30       26 of 30
mutants, control                17 of 20       18 of 20
=============================== ============== ==============

The release 1.1 column comes from ``make eco-bench`` and ``make
eco-mutants`` on the patch of commit e65e7b9 (the one with the ``ID``
change, which the release keeps), and the release 1.0 column from the release run of e33b247, whose
centre error is that of the patched bench on the release 1.0 RTL above. The
twelve runs took 4.8 s together on the RTL, 1.5 s of it in ``seam_edges``
(0.26 s before). The draw is the same 55 mutants as in release 1.0 apart from
the line of mutant 3, which the tracker hunk moves by two lines and
``apply_race`` catches. No mutant lands in the assertion flags. The survivors
are those of release 1.0 (11, 14, 22 and 30, and 92 and 97 in control), with
the reasons given above. Control mutant 90 stayed a survivor in the release
run of release 1.0, where the analysis that sets it aside did not finish.
This run set it aside and drew 112, which ``apb_regs`` catches.

The twelve runs passed in the simulator from zeros, all ones and five random
starts of the patched RTL of commit 1c8faf6, before the ``ID`` change (84 runs), and in the sign-off build from all ones
and six random seeds (84 runs). With the write pointer bound set to 5 the
pointer assertion still fired (49,349 ns), and with the sweep start moved to
three cycles the sweep assertion fired (59,275 ns). Synthesis of the patched
RTL with and without the assertion hunks gave the same netlist. The six flag
bits are removed as unread, and synthesis warns four times (FLOW-061) that
their start values are not held by cells.

Release 1.3
-----------

The patch of release 1.3 (``eco/wdf_1_3.patch``) is applied after that of
release 1.1. In the RTL it adds ``active_lin_thr != 0`` to the next state of
``u_linear.linear_flag_q`` and ``active_round_thr != 0`` to that of
``u_round.round_flag_q``, and ``ID`` reads 0x57444603. The model takes the
same rule, and its tests cover thresholds of 0 and 1 and each detector's own
disable. The extreme set of the cases had a linear threshold of 0 to flag
every pixel, and now uses 1. ``make metal-eco-src`` builds the copy in
``build/metal_eco/src`` and generates every case again from the patched
model.

Two new cases, ``threshold_0`` and ``threshold_1``, play the same rows with
pores and cracks. Their first frame runs with one detector at 0 and the other
at 1, and the set of the second frame (both thresholds at 0, or both at 1) is
applied while six rows of the first frame are in flight. The ``config`` run
plays both after its own case, compares every beat with the model, and
counts the flags of the second frame at the east port. It fails on a flag at
thresholds of 0 or on no flag at thresholds of 1.

We synthesized both copies and compared the netlists register by register
(the comparison of ``eco-diff``, run by hand from ``build/eco/syn`` to
``build/metal_eco/syn``). Exactly three registers differ::

    eco_diff: 3 registers differ, listed in /var/cache/wdf-h-func/metal_eco/register_check.txt
    u_linear.linear_flag_q$_DFF_PP0_
    u_apb.prdata_q[0]$_DFF_PP0_
    u_round.round_flag_q$_DFF_PP0_

The new checks were seen to fail on two wrong copies, each made from the
release 1.3 copy and run with ``--only design,bench``. With the two RTL flag
lines of release 1.1 put back, the ``config`` run failed at the first beat of
the first frame of ``threshold_0``, whose linear threshold is 0::

    BENCH FAIL wrong band beat at cycle 8311: tdata 3d00fdbd tuser 111 tlast 0,
    expected cycle 8311 tdata 3d00fdbd tuser 101 tlast 0

With the model's rule of release 1.1 put back as well and the cases generated
again, ``test_threshold_zero_turns_flags_off`` failed, every beat matched the
model, and the bench failed on its own count::

    FIGURE zero_threshold_flags 2048
    BENCH FAIL 2048 detector flags at thresholds of 0

The other eleven runs passed on both wrong copies. Sign-off took no figure
from the failing run, so the goals of ``signoff/wdf_metal_eco.toml`` reported
the figures as not measured.

=============================== ============== ==============
item                            release 1.1    release 1.3
=============================== ============== ==============
bench items                     16 of 16       16 of 16
settled centre error (LSB)      1              1
zero threshold flags            not measured   0
threshold one flags             not measured   1,856
lines covered                   99.2%          99.2%
branches covered                98.1%          98.1%
mutants, all                    26 of 30       26 of 30
mutants, control                18 of 20       18 of 20
cells after synthesis           28,013         27,976
registers after synthesis       4,857          4,857
=============================== ============== ==============

Both columns come from runs on the sources of commit 058bacf, which the
commits after it leave as they are: ``make eco-mutants`` and
``make eco-synth`` for release 1.1, and ``make metal-eco-bench``,
``metal-eco-mutants`` and ``metal-eco-synth`` for release 1.3. The release 1.1
bench rows are those of the section above. The twelve runs took 4.9 s
together on the RTL. The mutant draw is the same 55 mutants with the same
verdicts in both releases. Only the line numbers of mutants 90 and 103 in
``wdf_linear`` moved by one, and no mutant lands on a changed line. The
survivors are 11, 14, 22 and 30, and 92 and 97 in control, with 90 and 107
set aside. Synthesis is free to restructure the whole netlist, so the 37
fewer cells say nothing of the size of the layout change.
``make eco-bench-short`` and ``make bench`` still pass on the release 1.1 and
1.0 sources. Gate-level runs of the patched netlist were not made.
