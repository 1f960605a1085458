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
