Weld defect finder specification
================================

The weld defect finder (level and top module ``wdf``) is one flat IHP SG13G2
macro in the pipe-mill X-ray inspection ASIC. It takes raw detector rows from
the west edge at one pixel per cycle, tracks the weld seam, straightens a
128-pixel band around it, removes the bead profile and flags linear and round
indications. Band rows and a per-row seam record leave on the east edge.
Everything except the APB register file runs on ``pix_clk``.

What is seen at the ports and registers is specified in the interface
document. This document fixes the arithmetic, the row schedule, the units and
the physical plan. The reference model (``model/wdf_model.py``) follows it bit
for bit.

Clocks and resets
-----------------

========== ================== ============================================
clock      period             domain
========== ================== ============================================
pix_clk    7.407 ns (135 MHz) input, tracker, band path, all seven SRAMs
apb_clk    20 ns (50 MHz)     APB slave, staged registers, error flags
========== ================== ============================================

The clocks are asynchronous. In the ``shift`` mode both clock ports are driven
by the tester at 40 ns. Each reset is asserted asynchronously and released
through a two-stage reset synchronizer of its own domain, and ``test_mode``
bypasses both synchronizers. The resets, their minimum lengths and what a
reset of one domain alone does are given in the interface document.

Arithmetic
----------

All operations below are on integers. ``>>`` is an arithmetic shift right
(floor division by a power of two). "Round half up" of ``a / 2^n`` is
``(a + 2^(n-1)) >> n``. ``sat(a, lo, hi)`` clamps ``a`` to ``[lo, hi]``.

Input rows
~~~~~~~~~~

A row is 1,280 pixels ``p[0..1279]`` of 16 bits unsigned. Only rows accepted
by the input rules of the interface document are processed. Accepted rows
carry a row index within their frame (``y``, from 0, kept modulo 1,024), a
first-row flag, a frame number (modulo 16) and a free-running row count
(modulo 16).

Seam tracker
~~~~~~~~~~~~

The tracker keeps a predicted centre ``P`` (unsigned 12.6, 18 bits) and a
slope ``V`` (signed, 6 fraction bits, 14 bits, pixels per row).

At the start of every frame, before its first pixel is windowed, ``P`` is
loaded with ``sat(TRACK_START, 0, 81856)`` and ``V`` with 0. 81,856 is
1,279.0 in 12.6.

Search window of a row::

    ws = sat(((P + 32) >> 6) - 128, 0, 1024)

The window holds ``p[ws .. ws+255]``, and ``j = x - ws`` is the window index.

Running box sums. For a pixel ``x`` let ``A(x) = p[x] + p[x-1] + ... + p[x-7]``.
For each window index ``j`` from 23 to 255 (so that all 24 pixels lie in the
window)::

    K(j) = A(x) + A(x-16) - 2 * A(x-8)          x = ws + j, 21-bit signed
    w(j) = sat(((K(j) + 4) >> 3) - TRACK_FLOOR, 0, 65535)    release 1.4
    w(j) = sat((K(j) >> 3) - TRACK_FLOOR, 0, 65535)          releases 1.0 to 1.3
    q(j) = j - 12

Releases 2.1 and 3.0 carry the release 1.4 RTL, and release 2.0 that of
release 1.3, in this section and the next ones. Release 1.4 rounds
``K(j) / 8``, ``|B_k| / 128`` and ``|S_k - L_k| / 8`` half up, as every other
quotient here. Releases 1.0 to 1.3 floor these three. ``K + 4`` still fits
21 bits signed, because ``|K| <= 2 * 8 * 65535``.

A bead absorbs more than the plate, so it shows as a dip and gives a positive
``K`` when it lies in the middle box. The row sums are::

    SW = sum of w(j)              (24 bits)
    SQ = sum of w(j) * q(j)       (32 bits)

Measured centre (unsigned 12.6). If ``SW > 0``::

    cq = (SQ * 128 + SW) // (2 * SW)            round half up of SQ * 64 / SW
    m  = ws * 64 + cq + 32                      release 1.1
    m  = ws * 64 + cq                           release 1.0

The middle box of ``K(j)`` covers pixels ``x-15`` to ``x-8``, whose centre is
at window index ``j - 11.5``, half a pixel east of ``q(j)``. Release 1.1 adds
that half pixel (32 in 12.6) to ``m``, which is the centroid taken at
``q(j) = j - 11.5``, because with ``SQ' = SQ + SW / 2``::

    ((SQ' * 128 + SW) // (2 * SW)) = cq + 32    exactly

Release 1.0 leaves it out, so a bead that is symmetric about column ``c`` is
measured at ``64 c - 32`` and the filtered centre of a straight seam settles
32 LSB (half a pixel) west of the seam. ``cq`` is at most 243 * 64, and
``cq + 32`` at most 15,584, so both fit 14 bits and ``m`` stays below 81,856
before the filter's saturation. No field, width or cycle of the schedule
differs between the releases.

Alpha-beta filter, with ``ALPHA`` and ``BETA`` unsigned Q0.8 gains::

    e   = m - P                                       signed
    xf  = sat(P + ((ALPHA * e + 128) >> 8), 0, 81856)  filtered centre
    v   = sat(V + ((BETA * e + 128) >> 8), -8192, 8191)
    Pn  = sat(xf + v, 0, 81856)                        next prediction

If ``SW = 0`` the row coasts: ``xf = P``, ``v = 0``, ``Pn = P``.

After the row, ``P = Pn`` and ``V = v``. The next window start ``wsn`` is
computed from ``Pn`` with the window formula and goes into the seam record.
The saturation of ``xf`` and ``Pn`` before any clamp keeps a seam that leaves
the left edge from wrapping to the right end.

Resampler
~~~~~~~~~

The band is centred on ``xf``. Band pixel ``k`` (0 to 127) lies at
``xf + (k - 64) * 64`` in 12.6::

    s   = xf - ws * 64 - 4096                  signed
    sc  = sat(s, 0, 8128)                      8,128 is 127.0 in 12.6
    i0  = sc >> 6
    f   = sc & 63
    b_k = (pw[i0+k] * (64 - f) + pw[i0+k+1] * f + 32) >> 6

where ``pw[j] = p[ws + j]``. The resampler reads the 129 window entries
``i0 .. i0+128``. The band is clamped when ``s != sc``, and the seam record
carries that flag.

Bead profile fit
~~~~~~~~~~~~~~~~

The across-seam coordinate is ``u_k = d_k / 64`` with ``d_k = k - 64``, so
``u`` runs from -1 to 63/64. Moments, exact and then scaled::

    Mint_n = sum over k of b_k * d_k^n          n = 0..3
    Ms_0   = Mint_0
    Ms_n   = (Mint_n + 2^(6n-1)) >> 6n          n = 1..3

Every ``Ms_n`` fits 24 bits signed (``|Ms_n| <= 128 * 65535``). ``Mint_3``
needs 42 bits signed.

Coefficient solve. ``H`` is the 4x4 fit matrix of staged registers, signed
Q2.16 (18 bits). For ``i`` from 0 to 3::

    Acc_i = sum over j of H[i][j] * Ms_j        44 bits signed
    C_i   = sat((Acc_i + 2^16) >> 17, -131072, 131071)

``C_i`` is a signed Q2.16 number whose raw integer is the coefficient in
pixel units, so the profile is ``C_0 + C_1 u + C_2 u^2 + C_3 u^3``. The default
matrix is ``1024`` times the inverse of the band's normalized Gram matrix
``G[i][j] = (1/128) sum_k u_k^(i+j)``, rounded half up. This scaling puts its
largest entry at 0.684 in Q2.16, and with it the solve gives the
least-squares cubic of the row to within the rounding of the matrix, which
leaves up to 27 LSB of residual on a flat row at 65,535. The default is:

======= ======= ======= =======
2305    90      -3845   -210
90      19202   -450    -26891
-3845   -450    11548   1051
-210    -26891  1051    44838
======= ======= ======= =======

Profile and residual::

    E_k = C_0 * 2^18 + C_1 * d_k * 2^12 + C_2 * d_k^2 * 2^6 + C_3 * d_k^3
    f_k = (E_k + 2^17) >> 18
    r_k = sat(b_k - f_k, -32768, 32767)

Indication detectors
~~~~~~~~~~~~~~~~~~~~

For output row ``n`` let ``R(i, c)`` be the residual of row ``n + i`` at band
column ``c``, for ``i`` from -3 to 3 and ``c`` from 0 to 127. It is 0 (absent)
when that row is not an accepted row of the same frame, and for columns
outside the band.

Round detector, a 7x7 box::

    B_k       = sum over i = -3..3, c = k-3..k+3 of R(i, c)
    round_k   = min(255, (|B_k| + 64) >> 7)                                release 1.4
    round_k   = min(255, |B_k| >> 7)                                       releases 1.0 to 1.3
    round_flag = round_k >= ROUND_THRESHOLD and ROUND_THRESHOLD != 0      release 1.3 on
    round_flag = round_k >= ROUND_THRESHOLD                               releases 1.0 to 1.2

Linear detector, two leaky column averages ``S_k`` and ``L_k`` (16-bit
signed) with decay shifts ``ss`` and ``ls`` (0 to 7). With ``r = R(0, k)``::

    if row n is the first row of its frame:
        S_k = r
        L_k = r
    else:
        S_k = S_k + ((r - S_k + h(ss)) >> ss)      h(s) = 2^(s-1) for s > 0, else 0
        L_k = L_k + ((r - L_k + h(ls)) >> ls)
    linear_k    = min(255, (|S_k - L_k| + 4) >> 3)                         release 1.4
    linear_k    = min(255, |S_k - L_k| >> 3)                               releases 1.0 to 1.3
    linear_flag = linear_k >= LINEAR_THRESHOLD and LINEAR_THRESHOLD != 0   release 1.3 on
    linear_flag = linear_k >= LINEAR_THRESHOLD                             releases 1.0 to 1.2

Release 1.3 turns a detector's flag off when its threshold is 0, and the
score still goes out. Every score is at least 0, so in releases 1.0 to 1.2 a
threshold of 0 flags every pixel and no threshold turns a flag off. Every
threshold from 1 to 255 gives the same flags in all releases. The flag
register of each detector takes the active threshold that the row's output
loaded with the set, so the disable changes at the same row as the
thresholds. No field, width or cycle of the schedule differs between
releases 1.2 and 1.3.

The averages are written back before the next row of the frame uses them. On
a frame's first row the stored averages are ignored, so neither an earlier
frame nor the random memory after reset reaches a new frame.

Configuration sets
~~~~~~~~~~~~~~~~~~

The staged registers (fit matrix, thresholds, tracker floor, gains, start
centre and decay shifts) take effect as one set. A committed set is loaded by
the tracker at the start of the first frame whose first row is accepted after
the commit. The fit loads it at that row's solve and the detectors at that
row's output. Rows still in flight from earlier frames keep the old set. The
interface document gives the registers and the handshake.

Row schedule
------------

The row event of a row is the cycle ``T`` in which its last pixel (with
``pix_in_tlast``) is sampled at the west port. Every stage starts at a fixed
offset from ``T``, so the latency depends neither on the data nor on the seam
position.

=================================================== ==================
event                                               offset from T
=================================================== ==================
row event inside the design                          T+1
contrast sum SW and centroid sum SQ complete         T+5, T+6
centroid divide (radix 4, 7 steps, 14 bits)          T+13
alpha-beta update, next window start valid           T+20, bound T+26
seam record at the east port                         T+24
next row's first pixel (32 cycles of blanking)       T+33 or later
window buffer reads (129), band beats 0 to 127       T+22 to T+150, T+27 to T+154
coefficient solve done                               T+190 at the latest
residual burst: band buffer read, evaluate, write    T+600 to T+740
output event, history sweep of columns 0 to 130      T+6587, T+6589 to T+6719
band row at the east port (first beat to last)       T+6600 to T+6727
=================================================== ==================

``D = 8`` is the read-to-port pipeline depth of the output stage. The output
event starts at T+6587, and the sweep reaches column ``k`` at T+6589+k. Reads
are issued for columns 0 to 127 only, and columns 128 to 130 close the 7x7 box
with absent data. The offsets are those of the RTL. Only the seam record and
band row offsets are part of the interface.

The tracker bound. The detector's line blanking is 32 cycles, so the first
pixel of the next row can be sampled at T+33. The window start must be valid
one cycle before that pixel reaches the window compare, and the input
register and the window compare take two cycles, which leaves
33 - 2 - 1 = 30 cycles. We hold the update to 26 cycles to keep four cycles
for the window compare pipeline. The bench measures the update as the offset
of the seam record, which carries the next window start.

Output latency. Band row ``n`` needs rows ``n + 1`` to ``n + 3`` of the 7x7
box in the history ring. Row ``n + 3`` at the longest accepted line period
``Pmax`` writes its column ``k`` by ``T + 3 Pmax + 600 + k + 12``, and the
output stage reads column ``k`` at ``T + 6600 - D - 3 + k``. With ``D = 8``
and ``Pmax = 1948`` the write leads the read by 133 cycles. The latency of
6,600 cycles is the requirement's, and the accepted period range follows
from it.

Residual burst offset W = 600. The burst needs the finished solve (T+190).
It must write column ``k`` of row ``n`` (at ``T + W + k + 12``) before output
row ``n - 3`` reads it (at ``T - 3 Pmax + 6600 - D - 3 + k``), which gives
``W < 6585 - D - 3 Pmax = 733`` at ``D = 8``. It must not rewrite the slot
of row ``n - 8`` before output row ``n - 5`` has read it. That read ends
``6600 - D - 3 + 127`` cycles after row ``n - 5``'s event, and the rewrite
comes ``5 Pmin + W = 7160`` cycles after it at the shortest period, a margin
of 444 cycles. So ``190 <= W < 733``, and we fix W = 600.

History ring. There are eight slots, with ``slot = row count mod 8``. Slots
``2i`` and ``2i + 1`` share history memory ``i`` at addresses 0 to 127 and 128
to 255. Each slot has a tag (valid, frame number, row count). Output row ``n``
reads the seven slots ``n - 3`` to ``n + 3`` at columns 0 to 127 only, and a
slot counts as present only when its tag shows row ``n + i`` of the same
frame. A read of an absent slot is not issued. The write of the residual burst
always has port A of its memory. The only read that can meet it is of its own
slot, which then holds a row of another frame and is absent.

Output event queue. At the shortest period (1,312 cycles) at most six row
events are pending between ``T`` and ``T + 6600``, so the queue has six
entries and cannot overflow under the input rules.

Units
-----

=================== ===================================================== ==========================
unit                function                                              memory
=================== ===================================================== ==========================
wdf_input           registers the west port, checks lines, raises the
                    row event
wdf_tracker         box sums, contrast score, centroid sums, radix-4
                    divider, alpha-beta filter, next window, seam record
wdf_resampler       writes the search window, reads it around ``xf``,     window buffer 256x32
                    interpolates 128 band pixels
wdf_fit             four moment MACs, coefficient solve with              band buffer 256x16
                    ``SOLVE_MULTIPLIERS`` multipliers, profile,
                    saturating residual
wdf_history         ring of eight residual rows, tags, seven reads        four 256x16
                    per column
wdf_round           7x7 box sum and threshold
wdf_linear          leaky column averages, read-modify-write              column averages 256x32
wdf_sched           output event queue and stage timers
wdf_output          band row and seam record at the east port
wdf_apb             APB3 slave and staged registers
wdf_config_cdc      apply and error-clear handshakes, holding copy
=================== ===================================================== ==========================

Clock gates, synchronizers, reset synchronizers and SRAMs sit behind the
wrappers ``wdf_clock_gate``, ``wdf_sync``, ``wdf_reset_sync``,
``wdf_sram_2p256x16`` and ``wdf_sram_2p256x32``. Every burst stage
(resampler, moments, solve, residual burst, output reads) runs on a gated
clock. A gate is open in the cycles in which its stage works and while its
domain is in reset, and closed otherwise. The gate is kept open in reset so
that the registers behind it take their reset values in a simulation that
starts in reset, where the reset has no falling edge. In the circuit the
asynchronous reset clears them either way. Neither rule shows at the ports,
so the testbench does not check them, and a gate left open costs only power.

The window buffer keeps two window rows in its two 16-bit halves (byte mask
by row parity), written on port A and read on port B. The band buffer keeps
two band rows (address ``parity * 128 + k``). The column-average memory
keeps ``{L_k, S_k}`` at address ``k``.

The coefficient solve is the streaming form of the reference document (Sahin,
"A 32-bit floating-point module design for 3D graphic transformations",
section "Transformation module design") in fixed point. The matrix sits in
registers and the moment vector streams through ``SOLVE_MULTIPLIERS``
parallel 18 x 24 multipliers and an adder tree, one matrix row every
``4 / SOLVE_MULTIPLIERS`` cycles.

Size
----

We counted cells at the first synthesis of the whole design and set
``SOLVE_MULTIPLIERS`` from the counts. With four multipliers, synthesis of the
RTL at commit a8e697d gave 31,852 cells and its placement 36,205 cells (record
"Placement of the full netlist"), 17% over the planned 31,000 placed cells.
Two multipliers take about 3,700 cells off the fit, so the parameter is 2.

The table gives the synthesis of each unit on its own at two multipliers
(slow corner, 7.407 ns, buffers included) for the frozen RTL of commit
f82a7d6, in the clean rebuild of the record "Clock trees, routing and the
whole sign-off". The flat synthesis in the same rebuild gave 28,036 cells,
4,857 of them registers. That count includes the seven SRAMs, which the
sign-off's count of 28,029 leaves out. After routing, the block has 33,276
placed cells (same record).

================ ======= ======== ==============
unit             cells   buffers  cell area um2
================ ======= ======== ==============
wdf_input        317     31       7,087
wdf_tracker      6,313   1,192    96,291
wdf_resampler    924     137      15,919
wdf_fit          12,237  1,536    174,276
wdf_sched        906     263      16,016
wdf_history      1,317   363      29,752
wdf_round        1,404   195      20,773
wdf_linear       1,292   150      25,813
wdf_output       302     43       7,836
wdf_apb          1,831   536      32,936
wdf_config_cdc   1,289   480      26,557
wdf (top)        71      65       671
total            28,203  4,991    453,927
================ ======= ======== ==============

The seven SRAMs take 480,136 um2. The fit is the largest unit, because its
moment accumulators, the 18 x 24 solve lanes and the forward-difference
profile evaluator are all at full precision.

Floorplan
---------

The die is twice as wide as it is tall and the data flows west to east. The
floorplan script sizes the core from the measured cell area, without the
buffers that synthesis adds, and the macro area at 53% utilization, in whole
rows (3.78 um) and sites (0.48 um). The outline was frozen in the flow
settings at RTL freeze, from the floorplan step's measurement of the RTL of
commit f82a7d6 in the clean rebuild of the record "Clock trees, routing and
the whole sign-off".

=============================== ==============================
cells without synthesis buffers 443,037 um2
seven SRAMs                     480,136 um2
core asked at 53%               1,741,836 um2
core in whole rows and sites    1884.48 x 929.88 um (52.7%)
die                             1905.12 x 952.56 um
=============================== ==============================

The core spans (10.08, 11.34) to (1894.56, 941.22) um in the die.

::

    north   [window buffer 256x32]     APB pins      [column averages 256x32]
            input  tracker  resampler [band buffer 256x16]  fit | detectors  output
    west    pix_in_*       band path slices at mid-height, west to east     band_out_*, seam_out_*
    south   [history 0][history 1]  scan, test, pix_rst_n, pix_clk  [history 2][history 3]

- The north row holds the window buffer at the west end and the column
  averages at the east end (R0, pins facing south into the core). The gap
  between them, 478 um in the layout of commit e9191f1, faces the APB pins.
- The south row holds the four history memories (MX, pins facing north) in
  two pairs about 15 um apart with a hard placement blockage in each gap, and
  leaves 174 um at the centre for ``pix_clk``, ``pix_rst_n`` and the test
  pins in the same layout.
- The band buffer sits in the core, unrotated (R0, pins facing south), just
  north of the band path between the resampler and the fit, with a 20 um
  halo. Its Metal4 supply bars stay upright under the horizontal Metal5
  straps.
- The band path registers (``band_pixel_q``, ``moment_acc0_q`` to
  ``moment_acc3_q``, ``residual_q`` and ``detect_residual_q``) are placed by
  script in bit-ordered columns at mid-height, west to east in pipeline order,
  before global placement. A project script checks that each lies within 5 um
  of its site after detailed placement and that each column keeps its bit
  order.
- SRAM read data is captured by the wrappers' registers with no logic between
  DOUT and the register, since clock to DOUT takes 5.1 ns (256x16) to 5.3 ns
  (256x32) of the 7.407 ns period in the kit's slow-corner Liberty.

Power grid
----------

The grid has Metal1 follow-pin rails, vertical TopMetal1 straps over the whole
core with via stacks down to Metal1, and horizontal Metal5 straps over each
SRAM that cross its upright Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars.
``VDD!`` and ``VDDARRAY!`` join ``VDD`` and ``VSS!`` joins ``VSS``. The
TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the
chip. The straps of each net are 50.4 um apart. With every input toggling at
0.2 per cycle (146 mW at the typical corner) the grid analysis of the flow
(record "Placement of the full netlist") gave a worst drop of 2.81% at a 100.8 um
pitch and 0.68% at 50.4 um, so we took the narrower pitch for margin under
the 3% limit. At the workload's measured 22.8 mW the whole sign-off run
(record "Clock trees, routing and the whole sign-off") gave a drop of 0.05%.

Clock tree and scan
-------------------

- Each clock gets its own tree, and the Liberty fanout limit of 8 binds the
  trees too. The SRAM clock pins are taken off the register tree, and each
  SRAM is clocked from a tap of its own about 0.8 ns ahead of the mean
  register arrival, to cover the SRAM input hold time at the slow corner. The
  leads were 0.72 to 0.88 ns in the record "Clock trees, routing and the
  whole sign-off".
- Full scan with eight chains, stitched by location after global placement:
  chains 0 to 6 on ``pix_clk``, balanced within 10% of each other, and chain 7
  on ``apb_clk`` holding that whole domain. No chain mixes domains or ends on a
  synchronizer's first stage. Clock gates take ``scan_en`` on their test
  enable, ``test_mode`` bypasses the reset synchronizers, and SRAM enables are
  held off while ``scan_en`` is 1.

Clock path depth
~~~~~~~~~~~~~~~~

The tree step of release 1.0 warns that the clock paths of two registers
differ in 17 cells. No two registers of one clock differ that much in depth.
In the release 1.0 layout (record "Release 1.0") every pix_clk register is
17 to 20 cells from its port, counting buffers, inverters and clock gates,
and every apb_clk register is 7 cells from its port. All pix_clk paths share
their first three cells (``clkbuf_0_pix_clk`` to ``clkbuf_2_0_0_pix_clk``) and
then part into two branches. A register 20 cells deep therefore has 17 cells
of its own against any register on the other branch. We take these to be the
17 cells of the warning, since no other count in the tree comes to 17. All
840 registers at 20 cells are on one branch and 1,152 registers are on the
other, so many pairs reach 17. The clock depth
script (``scripts/clock_depth.tcl``) names the pair with the worst setup path
between them. Its latencies are those of the slow corner with the SPEF and
propagated clocks, early and late with the 5% derate.

========= ======================================= ===== ========= ==================
role      register                                cells own cells latency, slow
========= ======================================= ===== ========= ==================
launch    ``u_config_cdc.matrix_q[4]``            17    14        1.692 to 1.871 ns
capture   ``u_fit.u_solve.matrix_change_q[0][4]`` 20    17        1.527 to 1.688 ns
========= ======================================= ===== ========= ==================

The capture register is one of the 840 registers behind the clock gate of the
coefficient solve (``u_fit.u_solve_gate``), the largest gated group. Its path
reaches the gate after 11 cells, and the gate drives a tree of eight
inverters of its own. The launch register holds the pixel-domain copy of the
coefficient matrix and has no gate on its path, which ends in six buffers of
0.12 to 0.20 ns each at the slow corner. The inverters behind the gate take
0.05 to 0.12 ns each. The tree builder balances delay and not cell count, so
the deeper register is clocked about 0.18 ns before the shallower one. The
two registers are about 120 um apart, but the gate hangs on one branch and
the launch register on the other, so their paths part right after the three
shared cells. The SRAM clock pins (8 to 11 cells) were held off the tree when
the warning was printed, and apb_clk has a tree of its own, so neither is
part of it.

The only timing path between the two runs from the launch to the capture
register through two cells, the load of the applied matrix into the solve.

================================= ========== ========== ========= =========
worst slack (ns)                  setup slow setup fast hold slow hold fast
================================= ========== ========== ========= =========
launch to capture                 5.780      6.618      0.873     0.323
into the launch register          3.884      5.825      0.542     0.193
out of the launch register        5.780      6.618      0.666     0.234
into the capture register         3.730      5.742      0.727     0.257
out of the capture register       5.284      6.437      0.363     0.116
================================= ========== ========== ========= =========

The 5% derate on the 31 cells that the two paths do not share costs
0.137 ns of setup slack at the slow corner and 0.059 ns of hold slack at
the fast corner, against the same path with the clock derate set to 1.
Common path pessimism removal gives back 0.033 ns for the three shared cells
at setup. With a 17-cell register next to the capture register on the same
branch (``u_config_cdc.matrix_q[96]``) in its place the charge would be
0.139 ns and 0.059 ns, so the three extra cells cost nothing. The derate is a
share of delay, and the deeper path is the faster one. Our constraints time
by the library tables with a flat derate and no rule on cell counts, so the
tree is not changed.

The figures come from the router on the routed database of the release 1.0
layout. OpenROAD on its DEF gives the same depths and pair, setup slacks at
the slow corner within 0.001 ns and the other slacks within 0.05 ns.

Spare cells
-----------

Release 1.2 carries spare cells, so that a fix after tape-out can be made in
the metal and via layers alone. We sized the pool from the fixes that this
block is likely to need: a changed constant (tie cells and inverters), a
compare (XOR2, XNOR2 and a NAND2 or NOR2 tree), a select (MUX2, AOI21,
OAI21), a new flag (a scan flip-flop with reset and a gate or two) and a hold
fix (a buffer or delay cell). The change of release 1.1 is such a patch. Made
by hand, the added half pixel is a 14-bit incrementer on bits 18 to 5 of the
tracker's base offset (14 XOR2 and 13 AND2 gates, or about 30 gates of the
pool), and the new ``ID`` value moves two read data bits from one tie level
to the other. The ECO of release 1.1 copied whole cones (260 cells), which is
not the measure here. We aim at a patch of about 30 gates and 4 flip-flops
that finds what it needs within about 100 um of any unit's region.

The spares stand in clusters at the centres of 17 x 9 equal tiles of the
core (110.9 x 103.3 um). Every tile with free rows within 55 um of its
centre gets the basic set. A tile whose logic cells fill more of its rows
than the median tile's (55%) gets the full set instead. The 29 tiles whose
centres lie over an SRAM get none.

==================== ========== ========= =====
cell                 basic set  full set  total
==================== ========== ========= =====
sg13g2_sdfrbpq_1     1          2         185
sg13g2_inv_1         2          2         248
sg13g2_nand2_1       1          2         185
sg13g2_nor2_1        1          2         185
sg13g2_a21oi_1                  1         61
sg13g2_o21ai_1                  1         61
sg13g2_xor2_1                   1         61
sg13g2_xnor2_1                  1         61
sg13g2_mux2_1                   1         61
sg13g2_buf_2                    1         61
sg13g2_dlygate4sd1_1            1         61
sg13g2_tielo         2          5         431
clusters             63         61        124
==================== ========== ========= =====

This gives 1,230 spares and 431 tie cells, 5% of the placed cells. Every
logic cell has a spare inverter, NAND2, NOR2 and flip-flop within 100 um
(straight line between cell centres). A patch spread over about 100 um, as
the change of release 1.1 is (its 14 registers lie within 97 x 57 um), finds
the spares within 100 um of its area, or about 150 um of its centre. There
are at least 30 spare gates and 4 spare flip-flops within 150 um of 97% of
the logic cells. The rest lie along the SRAM edges, where the fewest are 8
gates and 2 flip-flops, so a patch there takes its spares from both sides of
the channel.

- The clusters are placed by ``tapeout/spares.tcl`` into the free sites of
  the routed release 1.1 layout nearest their grid point, with every other
  cell locked, so no cell of release 1.1 moves. Their names begin with
  ``spare_``.
- Every spare input is tied low by a tie cell of its own cluster, at most
  eight loads to a tie cell, and outputs stay open. A spare flip-flop has
  its clock, data, scan and reset pins low, so it is held in reset with a
  known output and never switches. It is on no scan chain.
- Spares and their tie nets are marked dont_touch.
- ``tapeout/check_spares.py`` measures these promises on the final DEF
  (``make tapeout-spare-check``), and the hand-off carries the list of
  spares with their places (``spares.txt``).

Metal-only change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 turns a detector's flag off when its threshold is 0 and reads
0x57444603 in ``ID`` (interface, Releases). It is made on the routed, filled
layout of release 1.2 with spare gates alone, so only metal and via masks
change. The new next state touches three registers.

- Each flag register takes (score >= threshold) and (threshold != 0). Four
  NOR2 gates find the zero pairs of the active threshold, two NAND2 gates
  the non-zero halves, an O21AI gives the inverted flag from the halves and
  the old compare net, and an inverter drives the register's data pin. That
  is 8 gates a detector.
- ``ID`` bit 0 now reads 1 like bit 1. Bit 1's next state is 0 at every
  other word whose address bits 6 to 3 are zero: ``CTRL`` at word 1 reads
  0, and the rest of those words are unmapped and answer with an error and
  data 0. So bit 0 of the read data register takes bit 1's next state when
  address bits 6 to 3 are zero, and its old next state otherwise. Two NOR2
  gates take the address pairs behind their port buffers, a NAND2 combines
  them and a MUX2 selects. That is 4 gates. The equivalence proof of the
  hand-off netlist against the patched RTL covers this reading of the
  register map.

================= ===== ===== ===== ===== ===== =====
gates             NOR2  NAND2 O21AI INV   MUX2  total
================= ===== ===== ===== ===== ===== =====
linear detector   4     2     1     1           8
round detector    4     2     1     1           8
``ID`` bit 0      2     1                 1     4
total             10    5     2     2     1     20
================= ===== ===== ===== ===== ===== =====

No spare flip-flop and no buffer is needed. The threshold inputs change only
between rows, while the compare net now passes an O21AI and an inverter on
its way to the flag register; sign-off times both paths like any other.
Two threshold bits (linear bit 5 and
round bit 6) reset to 1, so their flip-flops store the complement, and the
patch takes their value behind the inverter on their output.

The patch joins 21 existing nets, each of which gains one pin: the 16
threshold bits, 4 address bits and bit 1's data net. No driver on them has
more than seven loads, so none reaches the library's fanout limit of
eight. These keep their
wiring, Metal5 included, and each new pin is tapped in at the nearest old
pin of its net. The compare nets of the two flag registers and bit 0's old
data net lose a register pin and are routed again, as are the tie nets that
the used spares leave. The plan therefore changes 20 new nets, 21 tapped
nets, 3 nets that lose a pin and at most 26 tie nets, 70 in all.

Only Metal1 to Metal4 and Via1 to Via3 change, wires and fill. Metal5,
TopMetal1, Via4 and TopVia1, which hold the grid and the slice crossings,
keep every shape, and no cell, filler or decap cell moves.

The steps are scripts on the release 1.2 database (``make
metal-eco-layout``):

- ``metal_eco/patch.tcl`` finds the registers and port nets by name, draws
  each gate to the pins that it joins, and gives it the nearest free spare of
  its type. A spare is free while its inputs are tied, its output is open,
  its tie nets have no wiring on Metal5 or TopMetal1, and a Metal2 track over
  its output pin is clear of the neighbours' wiring. The used spares leave
  their tie nets.
- ``metal_eco/route.tcl`` reads the patched DEF in a scratch session, turns
  every other net into a special net with its wiring as special wires, takes
  the fill out within 2 um of each changed net, routes the changed nets on
  Metal2 to Metal4, and fills Metal1 to Metal4 again there with the rules of
  release 1.2. ``metal_eco/route.py`` repeats the session with the next
  nearest pin for a tap that leaves a marker against held wiring.
- ``metal_eco/splice.py`` adds the taps' wiring to the kept wiring of their
  nets and puts the routed nets and the new fill into the patched DEF.
  ``metal_eco/finish.tcl`` checks antennas and wiring, and the flow variant's
  final report and stream follow. ``metal_eco/masks.py`` counts the shapes
  that each mask gained and lost and fails on any change to a held layer.

The spares that the script chose in the release 1.3 run, with the farthest
pin that each joins:

================ ============== ================ ================= ==========
gate             cell           spare            place (um)        reach (um)
================ ============== ================ ================= ==========
linear_pair0     nor2_1         spare_98_4       1505, 686         7.8
linear_pair1     nor2_1         spare_97_4       1394, 686         113.1
linear_pair2     nor2_1         spare_84_7       1511, 584         9.2
linear_pair3     nor2_1         spare_83_7       1402, 584         103.5
linear_half0     nand2_1        spare_98_3       1507, 679         115.9
linear_half1     nand2_1        spare_84_3       1505, 576         155.5
linear_flag_n    o21ai_1        spare_99_9       1623, 679         155.5
linear_flag      inv_1          spare_100_1      1731, 682         108.1
round_pair0      nor2_1         spare_83_4       1400, 584         148.8
round_pair1      nor2_1         spare_67_4       1510, 478         4.8
round_pair2      nor2_1         spare_65_7       1291, 516         1.9
round_pair3      nor2_1         spare_82_7       1283, 584         68.4
round_half0      nand2_1        spare_67_3       1505, 478         157.5
round_half1      nand2_1        spare_65_3       1289, 516         125.1
round_flag_n     o21ai_1        spare_83_9       1392, 588         158.7
round_flag       inv_1          spare_67_1       1506, 478         158.7
id_pair0         nor2_1         spare_121_4      946, 890          1.9
id_pair1         nor2_1         spare_121_7      944, 890          3.8
id_word_set      nand2_1        spare_121_3      948, 890          16.5
id_read0         mux2_1         spare_121_12     954, 875          137.9
================ ============== ================ ================= ==========

The reach is the straight-line distance from the spare to the farthest
pin of the nets that it joins. The longest, up to 159 um, are the nets from
the threshold gates to the flag gates, where the free spares lie one cluster
apart.

Speed grade of 165 MHz (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs ``pix_clk`` at 165 MHz for a detector of 120 frames per
second. Its RTL, testbench and cycle counts are those of release 1.3, and
``ID`` reads 0x57444603 in both grades. The outline, the pins, the eight scan
chains and the tape-out preparation of release 1.2 are kept, so the grade is
a drop-in.

The detector streams 1,312 x 1,024 x 120 = 161.2 M pixel cycles per second
(lines of 1,312 cycles with 32 of blanking, 1,024 rows), and 165 MHz
(6.061 ns) is 2.3% above that. A row then takes about 1,343 cycles, inside
the accepted 1,312 to 1,948. ``apb_clk`` stays at 20 ns and both clocks run
at 40 ns in ``shift``. As in the base grade, setup uncertainty is 0.22 ns on
``pix_clk`` and 0.6 ns on ``apb_clk``, hold uncertainty 0.05 ns, and cell
and net delays are derated by 0.95 and 1.05.

The base grade's worst path, the tracker's 32-bit moment sum, has +1.23 ns
of slack at 7.407 ns (record "Release 1.3 sign-off"), so it needs about
6.18 ns with the uncertainty, 0.12 ns over the new period. Synthesis and
repair at 6.061 ns come first, from the base grade's macro places, grid and
band path columns. The RTL changes only for a path that a timing report shows
the layout cannot close, as a further patch that keeps every cycle count.

SRAM read data is captured within 30 um of ``DOUT`` with no logic between.
The SRAM clock leads the mean register arrival (1.77 ns at the slow corner)
by 0.8 ns nominally, and by 0.72 to 0.88 ns as measured in the record "Clock
trees, routing and the whole sign-off". A read is budgeted with the smallest
lead, both clock paths derated and clock to ``DOUT`` of the kit's SRAM timing
models at a 0.1 ns clock slew and 5 to 10 fF. The fast corner's lead is an
estimate, scaled by 0.43, the ratio of the block's clock tree paths at the
two corners (record "Hand-off view checks").

=================================== ========== ========== ==============
read capture (ns)                   256x32     256x16     256x32, fast
                                    slow       slow       (estimate)
=================================== ========== ========== ==============
period                              6.061      6.061      6.061
SRAM clock lead                     0.72       0.72       0.31
derates on both clock paths         -0.14      -0.14      -0.06
clock to ``DOUT``, 1.05 derate      -5.57      -5.38      -2.02
wire of 30 um                       -0.01      -0.01      -0.01
capture flip-flop setup             -0.32      -0.32      -0.13
setup uncertainty                   -0.22      -0.22      -0.22
margin                              0.52       0.71       3.93
=================================== ========== ========== ==============

A read of the window buffer or the column averages keeps about 0.5 ns at the
slow corner, without the common path credit. A capture register clocked
before the mean (1.668 to 1.873 ns) loses the difference.

An SRAM input loses the early clock's advance instead, 1.01 ns at the slow
corner with the largest advance and the derates. The table leaves the rest of the period to
clock to Q, logic and wire at the largest setup of the kit's SRAM timing
models. At the fast corner at least 4.9 ns are left (estimate).

============================= ============ ============= ==========
SRAM input, slow corner       largest      setup at 0.1  left (ns)
                              setup (ns)   ns clock (ns)
============================= ============ ============= ==========
``MEN``, ``WEN``              0.97         0.53          3.85
``REN``                       0.65         0.20          4.18
``ADDR``                      -0.07        -0.52         4.90
``DIN``, ``BM`` of 256x16     -0.12        -0.50         4.95
``DIN``, ``BM`` of 256x32     -0.34        -0.72         5.17
============================= ============ ============= ==========

The third column is at 0.19 ns of data slew. Input hold at the slow corner
(0.1 ns clock, data up to 0.1 ns) is 0.98 to 1.07 ns on ``DIN`` and ``BM``
of the 256x32 and 0.85 to 0.94 ns on ``ADDR``. It does not depend on the
period, so the SRAM clocks stay 0.8 ns early and hold at the fast corner is
unchanged.

Port budgets keep their nanoseconds from the mean clock arrival, and the
block keeps the period less the budget and the setup uncertainty.

====== ======================================= ======== =========== ==========
mode   ports                                   clock    budget (ns) block (ns)
====== ======================================= ======== =========== ==========
func   ``pix_in_*``                            pix_clk  3.3         2.54
func   ``band_out_*``, ``seam_out_*``          pix_clk  3.7         2.14
func   ``scan_in[6:0]``, ``scan_out[6:0]``     pix_clk  3.7         2.14
func   ``scan_in[7]``, ``scan_out[7]``         apb_clk  3.7         15.7
shift  ``scan_in[6:0]``, ``scan_out[6:0]``     pix_clk  10.0        29.78
shift  ``scan_in[7]``, ``scan_out[7]``         apb_clk  10.0        29.4
====== ======================================= ======== =========== ==========

In the base grade the worst pixel input (``pix_in_tlast``) has a setup arc of
-0.44 ns from the clock pin, 1.33 ns after the mean arrival. The worst output
(``seam_out_tdata[31]``) takes 2.578 ns, about 0.94 ns after the mean arrival
with the 1.05 derate (record "Hand-off view checks", unchanged in the record
"Release 1.0"). Both leave about 1.2 ns.

Every crossing between the clocks and the path from each reset pin is bounded
to 5.7 ns without clock latency, where the base grade has 7.0 ns. The shift
constraints read the same crossing constraints, so the bounds hold at 40 ns
too, and there the reset path through the ``test_mode`` bypass binds.

===== =========================================== ====== ============ ========
mode  paths (ns)                                  bound  base grade   slack
===== =========================================== ====== ============ ========
func  pix_clk to apb_clk, apb_clk to pix_clk      5.7
func  reset pins to their synchronizers           5.7
shift both crossings                              5.7
shift ``apb_rst_n`` to ``u_apb.lin_thr_q[1]``     5.7    5.395        +0.31
shift the same, with metal fill                   5.7    5.512        +0.19
===== =========================================== ====== ============ ========

The shift path ends on the clear pin. Its slack against 7.0 ns was
+1.605 ns in the release 1.3 sign-off and +1.488 ns with fill (record
"Timing with fill"). The ``test_mode`` net of ``apb_rst_n`` gets a
shallow fanout tree like the pixel reset's, and its slack is read at the
first placement, as are the crossings in function.

The release 1.3 sign-off gave 22.89 mW for the workload at 135 MHz, 43 uW
of it leakage. The dynamic part scales with the clock, which gives about
28 mW at 165 MHz (estimate). The static IR drop of 0.05% on each rail scales
to about 0.06% (estimate), far under the 3% limit.

Power of the 135 MHz grade (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a new layout of the release 1.3 function on the same outline,
pins, scan chains and flow scripts, with more clock gates and with the
half-up roundings above and the STATUS crossing of the interface document
(Releases). It must draw
20.6 mW or less on the testbench workload at 7.407 ns (10% under release
1.3) and keep +0.25 ns of setup slack at the slow corner. The floor covers
the gap between sign-off and the views' SPEF with fill at the corners' RC
(0.12 ns on release 1.3, 0.08 ns of it the fill) and the 0.11 ns that the
kit's newer cell Liberty costs. The clock gates show at no port: every
cycle count is that of release 1.3, and ``ID`` reads 0x57444604 for the
roundings.

Breakdown of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^

The release 1.3 sign-off gives 22.89 mW at the typical corner over the
363 us workload. By group:

============== ======= ============================================
group          mW      note
============== ======= ============================================
sequential     12.68   flip-flops, almost all clock pin power
clock          5.66    973 tree cells
macro          3.78    seven SRAMs
combinational  0.77
leakage        0.04
internal       18.96   of the total
switching      3.89    of the total
============== ======= ============================================

By unit (``low_power/breakdown.py`` on the sign-off's
``power/instances.tsv``; the logic that synthesis flattened into top-level
names is not in a unit):

============================= ========= ======
unit                          instances mW
============================= ========= ======
``u_tracker``                 963       5.98
clock tree                    973       5.63
SRAM macros                   7         3.78
``u_config_cdc``              388       2.25
``u_apb``                     427       0.92
``u_fit``                     1,623     0.85
``u_history``                 1,040     0.84
other top-level cells         26,349    0.74
``u_input``                   106       0.65
the other units               1,549     1.22
fill, decap, spares and ties  62,286    0.04
============================= ========= ======

A register is behind a gate when its clock runs back through buffers and
inverters to a gate. Otherwise it is on a free-running clock, with a load
enable or loading every cycle. In the typical Liberty an idle flip-flop on
``pix_clk`` takes 5.79 uW and one on ``apb_clk`` 2.15 uW, and one behind a
gate of 9% duty about 0.5 uW.

============== ======= ========= ======= ==============================================
class          clock   registers mW      largest units (registers)
============== ======= ========= ======= ==============================================
behind a gate  pix_clk 2,646     1.21    ``u_fit`` 1,395, ``u_history`` 325, ``u_linear`` 307
load enable    pix_clk 1,250     7.51    ``u_tracker`` 769, ``u_config_cdc`` 374, ``u_input`` 48
every cycle    pix_clk 533       3.04    ``u_tracker`` 194, ``u_history`` 129, ``u_input`` 58
load enable    apb_clk 372       0.80    ``u_apb`` 372
every cycle    apb_clk 56        0.12    ``u_apb`` 54
============== ======= ========= ======= ==============================================

Levers
^^^^^^

Each lever is estimated from these tables before it is built. A register
counts in one lever only. The clock tree cells behind a new gate stop with
their registers; at eight registers to a leaf buffer and about 10 uW a leaf
buffer, that is about 1.2 uW a gated register on ``pix_clk``.

====================================== ============================= ========= =========
lever                                  registers or ports            estimate  built
                                                                     (mW)
====================================== ============================= ========= =========
holding copy behind a gate             360 in ``u_config_cdc``       2.1 + 0.4 yes
                                                                     (tree)
APB staged registers behind a gate     366 in ``u_apb``              0.8       yes
SRAM capture registers behind a gate   208 on 11 read ports          1.0 + 0.3 yes
                                                                     (tree)
``REN`` and ``WEN`` only on an access  11 read, 3 write-only ports   0.6       yes
tracker box sums outside the window    451 in ``u_tracker``          2.1       no
scheduler timers                       about 23 in ``u_sched``       0.1       no
clock tree settings                    buffer sizes, clusters        few 0.1   no
downsizing off the critical paths      0.77 mW of logic in all       few 0.1   no
====================================== ============================= ========= =========

The four built levers give about 5.2 mW against the 2.3 mW that 20.6 mW
needs, so the tracker, the timers, the tree settings and sizing stay as in
release 1.3. The tracker lever would need a new window enable whose rules
(design review P1) change the tracker's timing at the window edges, for a
saving that the target does not need.

Clock gates of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each new gate is a ``wdf_clock_gate`` written in the RTL, like the ten gates
of release 1.3. The synthesis script and its register policy stay those of
the base grade, so the gates are instantiated rather than inferred, and the
sign-off's RTL check and the equivalence proof follow them as they follow
the older gates. Every gate takes ``scan_en`` on its test enable and is open
while its domain is in reset.

================================== ========= ======================================== ==========
gate                               clock     enable                                   registers
================================== ========= ======================================== ==========
``u_config_cdc.u_hold_gate``       pix_clk   ``apply_sample``, the holding copy's     360
                                             own load condition
``u_apb.u_staged_gate``            apb_clk   ``write_fire``, a completed write with   366
                                             no error
``u_a_capture_gate``,              pix_clk   the port's read of the last edge         16 or 32
``u_b_capture_gate`` in each                                                          a port
SRAM wrapper
================================== ========= ======================================== ==========

- The holding copy and the staged registers load only under their gate's
  enable, so their values are those of release 1.3 in every cycle. The
  staged registers' reset values still come from the asynchronous reset.
- ``DOUT`` of the SRAM changes only at an edge where ``MEN`` and ``REN`` are
  high and holds between reads, so a capture register that loads only at the
  edge after a read of its port holds the same value as one that loads every
  edge. After a scan shift the capture registers keep the shifted values
  until the next read, and no consumer reads a capture register before a
  new read.
- Each SRAM wrapper takes its domain's reset, which opens its capture gates
  and clears its read flags, so the wrappers follow the gate rule too.
- ``WEN`` is raised only for a write and ``REN`` only for a read, both with
  ``MEN``, so an idle edge draws nothing (0.50 pJ and 0.30 pJ before). On a
  read-only port ``REN`` and ``MEN`` are the same function. Both are timed
  at the early SRAM clock with the hold check of ``MEN``.
- The write-only A ports never read, so their read flags are constant and
  synthesis removes them with their capture registers.
- A gate's enable is timed to the gate's own clock arrival, which is earlier
  than that of its registers. The capture gates' enables are registers, and
  the other two are their units' release 1.3 load conditions, which the APB
  gate takes from the APB ports.

The power report takes the SRAM control pins as independent signals when it
weighs the SRAM's clock pin energy by the state of ``MEN``, ``WEN`` and
``REN``. In release 1.4 ``WEN`` and ``REN`` are each ``MEN`` and an access,
so the report counts a read at the square of its duty and the macros low.
``low_power/sram_power.py`` weighs the same Liberty energies by the accesses
themselves, which the three duties give exactly in release 1.4, and the run
record gives both figures.

Metal2 fill
^^^^^^^^^^^

Metal2 runs vertically, and the fill of release 1.2 offers it only 2 um
strips, which left its global density at 35.31% in release 1.3 against the
kit's 35% minimum. Release 1.4 offers Metal2 every rectangle from 5 x 5 um
down to 2 x 2 um in 1 um steps (the kit's largest fill width and its
smallest), largest first, with the kit's spacings. The other layers keep
the fill of release 1.2. Every density rule on the block's own layers must
pass with one point of margin over its minimum, which
``low_power/density_margin.py`` reads from the density run's report.

Release 3.0's full rows leave too few gaps for 2 um shapes, so its fill
follows the filler rules of the kit's layout rules ("SG13G2 Layout Rules",
section 5.18) in place of the kit's technology values: on Metal1 to Metal4
every rectangle from 5 x 5 um down to 1 x 1 um in 1 um steps, largest first
and along the routing direction first, 0.42 um apart and 0.42 um from drawn
metal. Metal5 keeps release 1.4's strips, since the larger shapes over the
SRAMs would take it over its 60% maximum. The kit's extra rules check the
filler's width and spacing.

Power of the 165 MHz grade (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is a new layout of the 165 MHz grade with the RTL of release
1.4, that is with the clock gates and SRAM controls of
``eco/wdf_1_4.patch``. It keeps the clocks and constraints of release 2.0,
the outline, the pins and the eight scan chains. It must draw 22.8 mW or
less on the testbench workload at 6.061 ns, which is release 1.3's workload
power at 135 MHz, so that one power budget holds for both grades. Setup
slack at the slow corner must be +0.25 ns or more. The function is that of
release 1.4, ``ID`` reads 0x57444604 and every cycle count is unchanged.

Breakdown of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^

The release 2.0 sign-off gives 28.26 mW at the typical corner over the
297 us workload (the testbench workload at 6.061 ns). By group:

============== ======= ============================================
group          mW      note
============== ======= ============================================
sequential     15.28   flip-flops, almost all clock pin power
clock          7.39    1,039 tree cells and the ten gates
macro          4.62    seven SRAMs
combinational  0.97
leakage        0.04
internal       23.42   of the total
switching      4.80    of the total
============== ======= ============================================

By unit (``low_power/breakdown.py`` on the sign-off's
``power/instances.tsv``):

============================= ========= ======
unit                          instances mW
============================= ========= ======
clock tree                    1,039     7.36
``u_tracker``                 963       7.29
SRAM macros                   7         4.62
``u_config_cdc``              388       2.75
``u_fit``                     1,621     1.04
``u_history``                 1,043     1.03
other top-level cells         27,058    0.94
``u_apb``                     427       0.92
``u_input``                   106       0.79
the other units               1,550     1.49
fill, decap, spares and ties  61,984    0.03
============================= ========= ======

Release 2.0 has the RTL of release 1.3 and the same register classes. An
idle flip-flop on ``pix_clk`` now takes 7.10 uW, and one on ``apb_clk``
still takes 2.15 uW.

============== ======= ========= ======= ==============================================
class          clock   registers mW      largest units (registers)
============== ======= ========= ======= ==============================================
behind a gate  pix_clk 2,646     1.48    ``u_fit`` 1,395, ``u_history`` 325, ``u_linear`` 307
load enable    pix_clk 1,250     9.18    ``u_tracker`` 769, ``u_config_cdc`` 374, ``u_input`` 48
every cycle    pix_clk 533       3.70    ``u_tracker`` 194, ``u_history`` 129, ``u_input`` 58
load enable    apb_clk 372       0.80    ``u_apb`` 372
every cycle    apb_clk 56        0.12    ``u_apb`` 54
============== ======= ========= ======= ==============================================

Against release 1.3, the ``pix_clk`` registers and the SRAMs draw 1.222
times as much, the ratio of the periods (7.407 / 6.061 ns). The ``apb_clk``
registers (0.92 mW) and their tree (0.36 mW) do not change, and leakage
stays at 43 uW. The ``pix_clk`` tree draws 7.00 mW, 0.55 mW more than
release 1.3's scaled by the same ratio, and the whole tree has 1,039 cells
against 973. Release 2.0 keeps release 1.3's SRAM controls, whose ``REN``
and ``WEN`` are constant on every port but the four history A ports.
``low_power/sram_power.py`` reads its SRAM clock pins at 4.50 mW both by
the report's weights and by access, and 28.26 mW is its workload power in
either reading.

Estimate of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^

We start from release 2.0 and take off each lever's saving as release 1.4
measured it. A saving is the change of the lever's unit or part between
the sign-off reports of releases 1.3 and 1.4, from ``low_power/breakdown.py``
on both (record "Release 1.4, power recovery of the 135 MHz grade",
section "Breakdown before and after"). The tree cells are split by the
clock port at the root of their tree.

- A saving on ``pix_clk`` scales by 1.222.
- ``apb_clk`` runs at 50 MHz in both grades. The staged registers and the
  ``apb_clk`` tree cells behind their gate save 1.00 mW at either clock.
- Leakage has no lever and does not scale.
- Sizing is estimated again. Release 1.4 saved 0.03 mW in the top-level
  logic with +1.1 ns of setup slack. Release 2.0 has +0.529 ns, and the
  gates cost about 0.12 ns at 135 MHz (+1.229 ns in the release 1.3
  sign-off, +1.108 ns in the release 1.4 sign-off). We count no saving from
  sizing at 6.061 ns.

====================================== ======= ============== ==============
lever                                  clock   release 1.4 at release 2.1 at
                                               135 MHz,       165 MHz,
                                               measured (mW)  estimate (mW)
====================================== ======= ============== ==============
holding copy behind a gate             pix_clk 2.08           2.54
APB staged registers behind a gate     apb_clk 0.79           0.79
SRAM capture registers behind gates    pix_clk 0.84           1.02
tree cells behind the new gates        pix_clk 1.06           1.29
tree cells behind the staged gate      apb_clk 0.22           0.22
``REN``, ``WEN`` on access, by access  pix_clk 0.54           0.66
sizing                                 pix_clk 0.03           0
units with no lever                    pix_clk -0.04          -0.05
all levers, by access                          5.50           6.47
``REN``, ``WEN`` in sign-off's report  pix_clk 3.32           4.06
all levers, in sign-off's report               8.28           9.86
====================================== ======= ============== ==============

The capture row is the change of the four units that hold SRAMs. It counts
the new capture gates and read flags, and is less than the 0.92 mW of the
capture registers alone. The row of units with no lever (``u_tracker``,
``u_input`` and ``u_output``) is the difference between the two layouts
where nothing was changed. Sizing is the change of the other top-level
cells.

Release 2.1 then comes to 28.26 - 9.86 = 18.40 mW in sign-off's report and
28.26 - 6.47 = 21.80 mW by access (estimate). The two figures differ
because sign-off's report takes ``MEN``, ``WEN`` and ``REN`` as independent
pins when it weighs the SRAM clock pin energy. With release 1.4's controls
that reads the clock pins 2.78 mW low at 135 MHz (14.61 against 17.40 mW
in the release 1.4 sign-off, ``low_power/sram_power.py``), and about
3.40 mW low at 165 MHz (estimate).

The figure by access binds. ``make low-power-165-tables`` runs
``low_power/sram_power.py`` on the release's sign-off report with a bound
of 22.8 mW and fails above it. The estimate leaves 1.0 mW of margin there.
Sign-off's own goal (``power_mw`` at most 22.8 mW) stays as the second
bound, with 4.4 mW of margin.

Scaling release 1.4's own figures instead (14.61 mW, 0.32 mW of it leakage
and ``apb_clk`` registers and tree, the rest by 1.222) gives 17.8 mW in the
report and 21.2 mW by access. The 0.6 mW between the two estimates is
mostly release 2.0's ``pix_clk`` tree. Release 1.4's tree has the same
1,039 cells as release 2.0's, and its saving measured against release 1.3
may be low. We keep the estimate from release 2.0 as the plan and read the
tree of the first routed layout.

Fallback lever
^^^^^^^^^^^^^^

The one lever left is the tracker's data registers outside the 256-pixel
search window, about 2.1 mW at 135 MHz and about 2.6 mW at 165 MHz
(estimate). Gated by their release 1.3 load conditions they would close
only in the 32 blanking cycles of a line (about 0.06 mW). The lever needs a
new window enable in a further RTL patch, built as design review P1
requires:

- The valid and first flags stay on the free-running clock.
- The data registers are gated by the window, widened over pixel 0 and the
  trailing stages.
- The gate of the box sums opens exactly at the window start.

It is built only if the figure by access misses 22.8 mW. The patched RTL
is then compared side by side with release 1.4's in every cycle at every
output port, and its setup cost in the tracker is read at placement.

Timing and layout
^^^^^^^^^^^^^^^^^

- The setup floor stays at +0.25 ns. In release 2.0's timing with fill,
  which has release 1.2's fill, the worst path in function lost 0.12 ns
  between sign-off and the views' SPEF with fill at the corners' RC (+0.529
  to +0.410 ns, 0.01 ns of it on the nominal views' SPEF). The worst shift
  path lost 0.15 ns (+1.123 to +0.973 ns, 0.03 ns on the nominal SPEF). Release 2.1 takes
  release 1.4's heavier Metal2 fill. The timing with fill on the views'
  SPEF at both corners in both modes must show no negative slack, and the
  gap is measured on the filled layout of release 2.1.
- A gate is open while its domain is in reset, and takes the reset in its
  enable. In shift ``apb_rst_n`` reaches the enable of
  ``u_apb.u_staged_gate`` through the ``test_mode`` bypass. The enable is
  timed to the gate's clock, which leads the registers behind it, against
  the 5.7 ns bound. Release 2.0 had +3.73 ns
  on ``apb_rst_n`` in shift at placement (record "Release 2.0, the 165 MHz
  grade") and +3.63 ns in its sign-off. The endpoint's slack is read at the
  first placement.
- The static IR drop was 0.06% at 28.26 mW in the release 2.0 sign-off,
  far under the 3% limit.
- The clock tree keeps release 1.4's settings (clusters of 8, 200 um
  between buffers, a skew bound of 0.25 ns) and the SRAM clocks' early
  taps.
- The fill rules are those of release 1.4, so that every density rule on
  the block's own layers keeps one point of margin. Release 2.0's Metal2
  is at 35.00% against the 35% minimum.

Compact derivative (release 3.0)
--------------------------------

A second chip takes the 135 MHz grade but gives the block a slot of 1,700 x
850 um. Release 3.0 is release 1.4's function (the release 1.0 RTL with the
1.1, 1.3 and 1.4 patches, ``ID`` 0x57444604) on an outline of at most
1,445,000 um2, which is at least 20% under the 1,814,741 um2 of releases 1.0
to 2.1, still twice as wide as tall. It is a derivative, not a drop-in. Its
abstract has a new outline and new pin positions, and keeps every pin's
name, direction, layer, edge and order. Clocks, constraints, port budgets,
modes, scan chains, clock gates, routing layers and the IR limit are release
1.4's. Setup must keep +0.25 ns at the slow corner, and the workload power
must stay at 20.6 mW or less, in sign-off's report and by access.

Area budget
~~~~~~~~~~~

The die is the largest rectangle twice as wide as tall inside the slot on
the 0.48 um site and 0.42 um track grids, 1,699.20 x 849.60 um
(1,443,640 um2). The core keeps the margins of the earlier outline, 10.08 um
at the sides and 11.34 um at the bottom, in whole sites and rows, which
gives 1,679.04 x 824.04 um (218 rows). Release 1.4's areas set the budget.

=============================================== ============ ===========
item                                            area (um2)   of the core
=============================================== ============ ===========
core                                            1,383,596
seven SRAMs                                     480,136      34.7%
cells at the floorplan, without synthesis       443,243      32.0%
buffers (release 1.4)
starting utilization                                         66.7%
logic after routing in release 1.4 (tree, hold  about 571k   41.3%
and repair buffers)
spares, ties and decaps of release 1.4          about 24k    1.7%
routed utilization, planned                                  about 78%
=============================================== ============ ===========

The free rows are the core without the macros, their 10 um halos and the
gaps of the history rows (about 70k um2), and without the channel between
the history rows, which holds only the history unit's capture logic. They
come to about 795k um2, so the logic fills about 73% of them after routing,
against about 47% in release 1.4. This is dense for Metal2 to Metal5 with
every SRAM closing Metal1 to Metal4, so the layout is judged at global route
before anything else.

Release 3.0's starting utilization comes from the slot, not from the 53%
rule, which stays that of releases 1.0 to 2.1. Its own flow configuration
(``compact/config.mk``) sets the floorplan's utilization to 66% and the
ceiling of the target check to 80%, for the tree, hold and repair buffers,
spares and ties that take the routed layout to about 78%.

Floorplan
~~~~~~~~~

The four history SRAMs are 419.95 um wide each, 1,679.8 um in a row before
any gap, so they no longer fit along the south edge of a 1,679.04 um core.
The history memories are written by the residual stage and read, seven slots
a column in one cycle, by the round detector and the output stage, all in
the east half. They become a 2 x 2 block in the south-east corner.

::

    north   [window buffer 256x32]      APB pins     [column averages 256x32]
            [band buffer, R0]  capture rows             linear detector  output
    west    pix_in_*   band path slices at mid-height, west to east    band_out_*, seam_out_*
            input, tracker        moments  residual   round detector
                                               [history 2][history 3]
                                               ====== channel ========
    south   scan, test, pix_clk, pix_rst_n     [history 0][history 1]

- The north row is that of the earlier outline. The window buffer sits in
  the north-west corner and the column averages in the north-east corner
  (R0, pins facing south). The 273 um between them hold the 83 APB pins at
  1.92 um (159 um).
- The lower history pair lies on the south edge, mirrored (MX) so that its
  pins face north, 15 um apart with a placement blockage in the gap. The
  upper pair is upright (R0), pins facing south. Both face one channel that
  holds the capture registers within 30 um of ``DOUT``. Only Metal5 crosses
  a macro, so the channel's nets leave it by its west mouth, by the gap
  between the upper pair, and by its east mouth. The gap between the upper
  pair (48 um) holds no cells and no rows but is open to routing, and the
  round detector sits above it.
- The history block stands off the east core edge by a 30 um column of rows,
  which takes the channel's east mouth up to the output stage.
- The band buffer stays upright in the core, north of the band path, pins
  facing south onto the slices, and lies under the window buffer so that it
  does not close the APB gap from the south. Its bottom keeps the macro halo
  from the top slice row, which leaves six rows (24.5 um) between the two
  macros' halos for the window buffer's read capture registers. The slice
  script sets the columns from its west edge, and the detector input
  columns (eight 16-bit columns, 142 um) start 1.15 buffer widths east of
  it. The buffer is placed so that these columns end 20 um west of the
  history block's halo, so that their nets into the channel do not all
  climb along the block's west side.
- The band path slices keep their bit-ordered columns at mid-height
  (423.36 um), west to east, placed by the base grade's script from the band
  buffer's west edge. Every column, the 151 um tall 42-bit moment columns
  among them, lies west of the history block.
- The south-west quarter takes the input stage and tracker beside the west
  pins. ``pix_clk``, ``pix_rst_n`` and the test pins stay on the south edge,
  west of the history block, centred on that quarter.
- No SRAM is turned, so every Metal4 supply bar stays under the horizontal
  Metal5 straps.

East edge stack
~~~~~~~~~~~~~~~

Metal3, the pins' layer, cannot cross a macro, so the east pins lie between
the history block and the column averages. From the south edge of the core
(y = 11.34 um):

============================ ============ ==================
item                         height (um)  top (um)
============================ ============ ==================
lower history pair           136.97       148.31
channel C                    59.59        207.90
upper history pair           136.97       344.87
halo                         10           354.87
103 east pins at 2.52 um     257.04       357.42 to 614.46
free                         71.06
halo                         10           695.52
column averages              136.97       832.49
============================ ============ ==================

The pins need 257 um, so the channel can grow to about 130 um before they
no longer fit. The lowest pins (``band_out_*``) run along the band path.

The channel's height comes from the nets that leave it. About 190 nets
enter or leave it: 128 capture outputs, write data, addresses, enables, the
clocks and the scan chains. Leaving by the west mouth alone, on Metal3 (half
of its tracks kept for pin access) and Metal5, they would need about 60 um
of mouth besides the channel's own traffic. With the gap open, the read
data bound for the round detector leave north. The channel is 16 rows
(59.59 um), 39.6 um of rows between the halos.

We judged the arrangement at global route, straight after the macro and
slice placement, before freezing it (record "Release 3.0, the compact
derivative"). The first floorplan, with a 25 um gap and the block against
the east core edge, left 374 tracks of overflow, most of it in the gap and
in the core margin east of the block. Sixty-three nets left north through
a 30 um gap, which holds 54 at the router's Metal2 reserve, so the gap is
48 um and the block stands 30 um off the east edge. The router's macro step
adds soft blockages that cover the east half of the channel, and the spare
cells take them for used rows, so the tap-cell step removes them. Global
routing keeps 60% of Metal2 back for pin access, against 65% in the base
grade, and then ends without overflow.

Power grid, clock tree and tape-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The grid is release 1.4's: Metal1 rails, vertical TopMetal1 straps at
  50.4 um per net, Metal5 straps over every SRAM across its Metal4 bars.
  The requirements share the IR limit between the levels of a hierarchy.
  The block is flat, and its 3% per rail is its share at its TopMetal1
  pins; the chip's drop from its bumps comes on top, as the integration
  notes say. The drop is computed with the chip grid's feed points on the
  new outline: TopMetal2 straps east to west, 100.8 um per net, VDD at
  y = 50.4 um, landing on every TopMetal1 strap that they cross
  (``signoff/wdf_compact_block.toml``).
- The clock tree keeps release 1.4's settings and the SRAM clocks' early
  taps, and hold is repaired at the fast corner. The ECO stage of release
  1.1 mends the last violations on the routed database.
- Tape-out preparation is that of release 1.2 on the new layout: spare
  clusters on the same tile rule, decaps, metal fill and the kit's extra
  rules. Denser rows raise the drawn Activ and metal density and leave
  fewer wide gaps between the wires, so the fill rules are derived for this
  layout from the kit's layout rules (section "Metal2 fill"), and every
  density rule on the block's own layers must keep one point inside both
  of its limits, the 800 um window rules included.
