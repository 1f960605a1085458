Weld defect finder interface
============================

This document gives what is seen at the ports and registers of ``wdf``. The
arithmetic behind the data fields is in the specification.

Ports
-----

===================== ===== ===== ========= =============================================
port                  dir   width clock     function
===================== ===== ===== ========= =============================================
pix_clk               in    1               pixel clock, 135 MHz
pix_rst_n             in    1     async     pixel domain reset, active low
pix_in_tvalid         in    1     pix_clk   pixel valid
pix_in_tdata          in    16    pix_clk   pixel, unsigned
pix_in_tuser          in    1     pix_clk   start of frame, on the frame's first pixel
pix_in_tlast          in    1     pix_clk   end of line, on the line's last pixel
band_out_tvalid       out   1     pix_clk   band pixel valid
band_out_tdata        out   32    pix_clk   [15:0] residual, [23:16] linear score,
                                            [31:24] round score
band_out_tuser        out   3     pix_clk   [0] start of frame, [1] linear flag,
                                            [2] round flag
band_out_tlast        out   1     pix_clk   last pixel of a band row
seam_out_tvalid       out   1     pix_clk   seam record valid
seam_out_tdata        out   64    pix_clk   seam record
seam_out_tuser        out   1     pix_clk   record of a frame's first row
apb_clk               in    1               APB clock, 50 MHz
apb_rst_n             in    1     async     APB domain reset, active low
apb_psel              in    1     apb_clk
apb_penable           in    1     apb_clk
apb_pwrite            in    1     apb_clk
apb_paddr             in    12    apb_clk   byte address
apb_pwdata            in    32    apb_clk
apb_prdata            out   32    apb_clk
apb_pready            out   1     apb_clk
apb_pslverr           out   1     apb_clk
test_mode             in    1     static    1 in every test mode, 0 in function
scan_en               in    1     static    scan shift enable
scan_in               in    8     pix_clk   scan chain inputs (chain 7 on apb_clk)
scan_out              out   8     pix_clk   scan chain outputs (chain 7 on apb_clk)
===================== ===== ===== ========= =============================================

Neither stream has backpressure. All outputs are registered. In function
``test_mode`` and ``scan_en`` are held at 0.

Scan ports are timed on the clock of their chain: ``scan_in[6:0]`` and
``scan_out[6:0]`` on ``pix_clk``, ``scan_in[7]`` and ``scan_out[7]`` on
``apb_clk``. In the shift mode (both clocks at 40 ns) their budget is 10.0 ns
for input and for output delay, counted from the mean clock arrival like the
other ports. In function they carry the 3.7 ns budget of the east outputs.

Pixel input
-----------

A pixel is taken on every ``pix_clk`` edge at which ``pix_in_tvalid`` is 1
and the pixel domain is out of reset. A line is 1,280 pixels on consecutive
cycles, the last with ``pix_in_tlast``. The first pixel of a frame carries
``pix_in_tuser``. Cycles with ``pix_in_tvalid`` at 0 between lines are
blanking.

The row event of an accepted line is the cycle ``T`` in which its last pixel
is taken. A line is accepted when it meets every rule below. The first line
that breaks a rule sets its bit in ``ERROR``, is discarded, and so are all
later lines up to the next start of frame, which is checked like any line.
Only the rule that starts the discard sets a bit. When one pixel breaks more
than one rule, blanking comes before line period, and line period before
short and long line. Rows already accepted are processed to the end.

========================= ============================================================ ============
rule                      broken when                                                  ERROR bit
========================= ============================================================ ============
short line                ``pix_in_tlast`` on a pixel before the 1,280th                 0 SHORT_LINE
long line                 the 1,280th pixel of a line without ``pix_in_tlast``            1 LONG_LINE
gap                       ``pix_in_tvalid`` at 0 inside a line                           2 GAP
start of frame mid-line   ``pix_in_tuser`` on a pixel that is not a line's first          3 SOF_MID_LINE
blanking                  a line's first pixel less than 33 cycles after the previous    4 BLANK
                          pixel that carried ``pix_in_tlast`` (under 32 idle cycles)
line period               inside a frame, a pixel taken more than 1,948 cycles after     5 PERIOD
                          the previous accepted row event
========================= ============================================================ ============

- After a start of frame in mid-line, the partial line is discarded and the
  pixel with ``pix_in_tuser`` starts a new frame. Its line is checked and
  normally accepted.
- After a short line, a gap or a long line the rest of the line is ignored.
  A long line's pixels are ignored up to the next start of frame.
- Lines before the first start of frame after a pixel domain reset are
  discarded without an error.
- While lines are discarded, any pixel with ``pix_in_tuser`` ends the discard
  and starts a line that is checked like any other.
- Blanking is measured from the last pixel with ``pix_in_tlast`` taken since
  the pixel domain reset, whether or not its line was accepted.
- A frame is a run of accepted rows that starts with an accepted first row.
  The frame number counts such frames. Rows of two frames never meet in one
  7x7 box.
- If the line started by a mid-line ``pix_in_tuser`` breaks a rule as well,
  both bits are set.
- The blanking rule and the line length give every accepted row event at least
  1,312 cycles after the previous one, and the period rule bounds it at 1,948
  inside a frame. There is no upper bound between frames.
- A frame should hold at most 1,024 rows. The row index in the seam record is
  kept modulo 1,024, and nothing else depends on it.

Band output
-----------

Each accepted row ``n`` gives one band row of 128 beats on consecutive
cycles. Beat ``k`` (band column ``k``) leaves at ``T + 6600 + k``: that is,
``band_out_tvalid`` is 1 at the ``pix_clk`` edge 6,600 + k cycles after the
edge at which the row's last pixel was taken. ``band_out_tlast`` is 1 on beat
127. ``band_out_tuser[0]`` is 1 on beat 0 of a frame's first row.

============ ========================================================
field        content
============ ========================================================
tdata[15:0]  residual ``r_k``, signed
tdata[23:16] linear score, unsigned
tdata[31:24] round score, unsigned
tuser[0]     start of frame (beat 0 of the frame's first row)
tuser[1]     linear flag
tuser[2]     round flag
============ ========================================================

A flag is 1 when its score is at least its threshold in ``DETECT_THRESH``
and that threshold is not 0. A threshold of 0 holds that flag at 0 on every
beat, and the score still goes out. The thresholds and the disable come from
the set that the row's output loaded, so the whole band row uses one set.

When ``band_out_tvalid`` is 0 the other band outputs are 0.

Seam record
-----------

Each accepted row gives one seam record, one beat, at ``T + 24``.
``seam_out_tuser`` is 1 for a frame's first row. When ``seam_out_tvalid`` is
0 the other seam outputs are 0.

============ ======================================================
bits         field
============ ======================================================
[17:0]       filtered centre ``xf``, unsigned 12.6
[31:18]      slope ``v``, signed, 6 fraction bits
[42:32]      next window start ``wsn``
[52:43]      row index in frame, modulo 1,024
[53]         coast (contrast sum ``SW`` was 0)
[54]         band clamped (``s != sc``)
[63:55]      contrast sum ``SW[23:15]``
============ ======================================================

APB
---

APB3 slave, 32-bit data, byte addresses ``apb_paddr[11:0]``. Reads have no
side effect. ``apb_pready`` is 1 in every access phase once the APB domain is
out of reset. It is 0 while the APB domain's internal reset is active, so an
access then waits. ``apb_pslverr`` is 1 in the access phase of an access to
an unmapped or unaligned address, of a write to a staged register while
``PENDING`` is 1, of a write of 1 to ``APPLY`` while ``PENDING`` is 1, and of
a write to ``ERROR`` while ``CLEARING`` is 1. Such a write changes nothing and
such a read returns 0.

====== ============= ====== ============== ===============================================
offset name          access reset          fields
====== ============= ====== ============== ===============================================
0x000  ID            RO     0x57444604     constant, [7:0] release (see Releases)
0x004  CTRL          WO     0              [0] APPLY: 1 commits the staged set; reads 0
0x008  STATUS        RO     0x4            [0] PENDING, [1] LOADING, [2] DEFAULTS,
                                           [3] CLEARING
0x00C  ERROR         W1C    0              [5:0] SHORT_LINE, LONG_LINE, GAP,
                                           SOF_MID_LINE, BLANK, PERIOD
0x010  TRACK_FLOOR   RW     0x100          [15:0] contrast floor
0x014  TRACK_GAIN    RW     0x2080         [7:0] ALPHA, [15:8] BETA, unsigned Q0.8
0x018  TRACK_START   RW     0xA000         [17:0] start centre, unsigned 12.6
0x01C  DETECT_THRESH RW     0x4020         [7:0] LINEAR_THRESHOLD, [15:8] ROUND_THRESHOLD
0x020  DETECT_SHIFT  RW     0x52           [2:0] short shift ``ss``, [6:4] long shift ``ls``
0x040  MATRIX        RW     default matrix sixteen words, ``H[i][j]`` at 0x040 + 16 i + 4 j,
 to                                        signed Q2.16 in [17:0]; reads return it
0x07C                                      sign-extended to 32 bits
====== ============= ====== ============== ===============================================

Bits not listed read 0 and ignore writes. The registers from 0x010 to 0x07C
are the staged set.

Applying a set
~~~~~~~~~~~~~~

Writing 1 to ``APPLY`` sets ``PENDING``. While ``PENDING`` is 1 the staged
registers are frozen. The pixel domain copies the staged set into its holding
copy once the holding copy is free, and ``PENDING`` then falls. ``LOADING``
is 1 from that copy until every stage has loaded the set: the tracker at the
start of the first frame whose first row is then accepted, the fit at that
row's solve and the detectors at that row's output. A new apply may be
written while ``LOADING`` is 1, and it stays ``PENDING`` until the holding copy is
free. The holding copy is free again from the output event of that row
(T+6,587 in the row schedule), and a waiting apply reaches it within 8
``pix_clk`` cycles of that event. ``DEFAULTS`` is 1 while the stages run on
the reset values, from a pixel domain reset until a set has been loaded by
every stage.

The copy into the holding copy is a four-phase handshake (request from the
APB domain, acknowledge from the pixel domain). The pixel domain samples the
staged set when it sees the request and commits it three cycles later only if
the request is still there, so a set sampled while an APB reset clears the
staged registers is discarded whole.

Timing of an apply against a start of frame. The apply reaches the holding
copy within 4 ``apb_clk`` cycles and 8 ``pix_clk`` cycles of the APB write
when the holding copy is free. A frame whose first pixel is taken more than
16 ``pix_clk`` cycles plus 4 ``apb_clk`` cycles after the write's access
phase uses the new set, and a frame that starts before the write uses the old
one. In between the order is free, and either set is used whole. ``PENDING``
falls within 7 ``apb_clk`` and 9 ``pix_clk`` cycles of the write's access
phase when the holding copy is free.

Error flags
~~~~~~~~~~~

The pixel domain keeps the six sticky error bits, and ``ERROR`` reads them through
synchronizers, 2 to 3 ``apb_clk`` cycles late, counted from the ``pix_clk``
edge that sets a bit to the ``apb_clk`` edge that samples the read's setup
phase. Writing 1 to a bit clears it. Every write to ``ERROR``, of 0 too, sets
``CLEARING``, and the mask reaches the pixel domain by the same kind of
handshake as an apply. In the cycle that the clear is applied, an error that
occurs in that same cycle stays set. An error between the write and that cycle
may be cleared or kept. ``CLEARING`` falls when the handshake completes,
within 7 ``apb_clk`` and 9 ``pix_clk`` cycles of the write's access phase.

Resets
------

============ =============== ===================================================================
reset        minimum length  what it does alone
============ =============== ===================================================================
pix_rst_n    4 pix_clk       Clears the pixel domain: rows in flight are dropped and no further
             cycles          band beat or seam record of them leaves; outputs go to 0 at once;
                             lines are discarded up to the next start of frame; the holding and
                             active copies return to the reset values and ``DEFAULTS`` rises; the
                             error bits clear. An apply is taken once the reset ends unless the
                             holding copy had already taken it, which can happen while
                             ``PENDING`` still reads 1. Such an apply is lost. Once ``PENDING`` is
                             0, ``LOADING`` 0 with ``DEFAULTS`` 1 shows that software must apply
                             again.
apb_rst_n    4 apb_clk       Clears the APB domain: staged registers return to their reset values,
             cycles          ``PENDING`` and ``CLEARING`` fall, a request in flight is withdrawn.
                             A set already in the holding copy is loaded as normal. The pixel
                             domain keeps running.
============ =============== ===================================================================

Both resets are asserted asynchronously and released through two-stage
synchronizers, so a domain leaves reset two of its own clock edges after its
reset input rises, with its clock running. While a domain is in reset no port
of it accepts a transfer: pixels are not taken, and ``apb_pready`` is 0.
If the first ``pix_clk`` edge that samples ``pix_rst_n`` high is edge ``e``,
the first pixel that can be taken is the one sampled at edge ``e + 2``. If
edge ``e`` is the first ``apb_clk`` edge that samples ``apb_rst_n`` high, the
first access phase that completes is sampled at edge ``e + 3``. The
input then discards lines up to the next start of frame. The
lengths cover the clearing of the other side of each handshake: an APB reset
of 4 ``apb_clk`` cycles keeps the request low for at least 10 ``pix_clk``
cycles, more than the 3-cycle commit check needs.

The two resets are independent. Each clears its own domain only, and either
may be released first. Both clocks must run while a reset is held for its
minimum length, because that length also clears the other side of each
handshake. With ``test_mode`` at 1 the synchronizers are bypassed and each
reset pin drives the clear pins of its domain directly, so both resets are
held high during shift.

An APB reset alone also restarts the synchronizers that carry ``ERROR`` and
the ``LOADING`` and ``DEFAULTS`` bits of ``STATUS`` from the pixel domain,
which keeps its flags. If the first ``apb_clk`` edge that samples
``apb_rst_n`` high is edge ``e``, a read whose setup phase is sampled at edge
``e + 3`` or earlier returns the reset values (``ERROR`` 0, ``LOADING`` 0,
``DEFAULTS`` 1). A read whose setup phase is sampled at edge ``e + 4`` or
later returns the pixel domain's flags. In releases 1.4, 2.1 and 3.0
``LOADING`` and ``DEFAULTS`` come one edge later (see Releases).

Releases
--------

Release 1.1 is release 1.0 with the half-pixel correction of the measured
centre that the specification's Seam tracker section gives. Release 1.2 is
release 1.1 with spare cells and metal fill, and behaves as release 1.1.
Release 1.3 is release 1.2 with a threshold of 0 that turns a detector's flag
off. Release 1.4 rounds the contrast weight and both scores half up.
Releases 2.1 and 3.0 carry the release 1.4 RTL, and release 2.0 that of
release 1.3. Every port, register, cycle and field is the same in all
releases except these:

======= ============ ============================== ===================== ==========
release ``ID``       settled ``xf`` of a straight   flags at a threshold  contrast
                     seam symmetric about ``c``     of 0                  weight and
                                                                          scores
======= ============ ============================== ===================== ==========
1.0     0x57444601   ``64 c - 32``                  1 on every beat       floored
1.1     0x57444602   ``64 c``                       1 on every beat       floored
1.2     0x57444602   ``64 c``                       1 on every beat       floored
1.3     0x57444603   ``64 c``                       0 on every beat       floored
1.4     0x57444604   ``64 c``                       0 on every beat       half up
2.0     0x57444603   ``64 c``                       0 on every beat       floored
2.1     0x57444604   ``64 c``                       0 on every beat       half up
3.0     0x57444604   ``64 c``                       0 on every beat       half up
======= ============ ============================== ===================== ==========

``c`` is a whole or half column. With ``TRACK_GAIN`` 0x60E0 the settled
``xf`` is exactly ``64 c``, and with the reset gains the filter's rounding
leaves it from ``64 c - 1`` to ``64 c + 2``.

The difference in ``xf`` also moves the band, whose start follows ``xf``, and
the next window start ``wsn`` wherever the prediction lies near a rounding
edge, so band beats and seam records of releases 1.0 and 1.1 differ for every
row that has a seam.

In release 1.3 a threshold of 0 holds that detector's flag
(``band_out_tuser[1]`` linear, ``band_out_tuser[2]`` round) at 0, and its
score in ``band_out_tdata`` is unchanged. Every threshold from 1 to 255 flags
as in release 1.1. In releases 1.0 to 1.2 every score is at least 0, so a
threshold of 0 flags every beat and no threshold turns a flag off. The
reset value of ``DETECT_THRESH`` (0x4020) is the same in every release, so
releases 1.2 and 1.3 give the same band beats and seam records until a
threshold of 0 is applied.

A host that reads ``ID[7:0]`` can tell which rules the seam records and the
flags follow.

Release 2.0 is the 165 MHz speed grade of release 1.3. Its ports,
registers, reset values, cycle counts and outputs are those of release 1.3
at every clock rate up to its own, and ``ID`` reads 0x57444603 in both
grades, so software cannot tell them apart and needs none of its own. The
grade is a property of the chip that instantiates the block, which takes
the views of one grade or the other (integration notes, Speed grades). A
detector of 120 frames per second on a 165 MHz ``pix_clk`` sends a line
about every 1,343 cycles, 1,280 pixels and about 63 cycles of blanking,
which lies inside the accepted line periods. Every rule of the section
"Pixel input" counts ``pix_clk`` cycles in both grades.

Release 1.4 is a layout of release 1.3 at 135 MHz that draws less power,
with two changes of function. First, the contrast weight ``w(j)``, the round
score and the linear score round half up, where release 1.3 floors them
(specification, Seam tracker and Indication detectors). The weight moves
``SW`` and ``SQ`` and through them the measured centre, so the seam records
and band beats of releases 1.3 and 1.4 can differ in every row that has a
seam, and the scores in every beat. A host that compares the block with the
reference model must use the rounding of the block's ``ID`` (0x57444604).
Second, the
``LOADING`` and ``DEFAULTS`` bits of ``STATUS`` are taken as a pair, only
once both synchronizers have read the same at two ``apb_clk`` edges, so a
read returns the pair either as it was before a load or a pixel reset or as
it is after it, never a mix of the two. They reach a read one ``apb_clk``
cycle later than in release 1.3: after an APB reset, a read whose setup
phase is sampled at edge ``e + 4`` or earlier returns ``LOADING`` 0 and
``DEFAULTS`` 1, and one sampled at edge ``e + 5`` or later the pixel
domain's state. Every other register, reset value and cycle count is that of
release 1.3. The holding copy of the configuration, the staged registers and
the SRAM read registers sit behind clock gates that open exactly when
release 1.3 loads them, so none of this shows at a port or a register. After a scan shift the SRAM read
registers keep the shifted values until the next read, where release 1.3
reloaded them on the first edge, and no output reads them before a new
read.
