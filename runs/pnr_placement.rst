Placement of the full netlist
=============================

We placed the full design with the floorplan, pin, grid, scan and slice hooks
of ``flow/``, and took it on through the clock tree and global routing to
judge congestion. Each netlist came from synthesis of the RTL of the commit
named below with ``constraints/wdf_func.sdc``. Timing is from the slow corner
(1.08 V, 125 C) alone, with ideal clocks at placement, the specification's
uncertainty and the 5% derates in.

Floorplan
---------

For the RTL of commit a8e697d, synthesis gave 31,852 cells, 4,880 of them
registers. Without the buffers that the floorplan step removes, the cells
take 478,702 um2 and the seven SRAMs 480,136 um2. At 53% utilization that
asks for a core of 1,809,000 um2, and with margins rounded up to whole sites
and rows (10.08 um and 11.34 um) the hook chose:

========================= ========================
core                      1914.72 x 945.00 um
die                       1935.36 x 967.68 um
utilization at floorplan  53.0 %
========================= ========================

=============================== ====== ================
macro                           orient lower left (um)
=============================== ====== ================
u_resampler.u_window_buffer     R0     10.08, 816.48
u_linear.u_column_averages      R0     1221.60, 816.48
u_fit.u_band_buffer             R0     757.44, 585.90
u_history.u_history0            MX     10.08, 11.34
u_history.u_history1            MX     444.96, 11.34
u_history.u_history2            MX     1069.44, 11.34
u_history.u_history3            MX     1504.80, 11.34
=============================== ====== ================

The north row keeps its two macros at the west and east ends of the core, so
that the APB pins at the centre of the north edge face 509 um of free core
instead of a narrow gap between two macros. The history memories of each
south pair are about 15 um apart, with a hard blockage in each gap, and the
pairs leave 205 um for the pix_clk and test pins at the centre.

The band path slices, 292 registers, are fixed at mid-height before global
placement. The 128-bit detector input forms eight 16-bit columns. The scan
chains are stitched after global placement: seven pix_clk chains of 636 flops
and one apb_clk chain of 428.

Reset nets
----------

With an earlier netlist (31,747 cells) the placed design failed recovery by
1.79 ns (TNS -725 ns), although the tree step later repaired it. The reset
of every pix_clk flop ran through a chain of up to 70 buffers in series::

    0.49 ^ _29009_/X (sg13g2_mux2_1)
    0.59 ^ rebuffer4437/X (sg13g2_buf_1)
    0.68 ^ rebuffer5012/X (sg13g2_buf_1)
    ...
    8.73 ^ u_history.detect_residual_q[77]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
         -1.79   slack (VIOLATED)

Timing-driven global placement had built these chains. Turning it off gave a
fanout tree on the reset nets but lost 0.5 ns on the solve paths. We kept it
on and remove every buffer between a reset synchronizer and the reset pins
before design repair (``flow/reset_buffers.tcl``), which then builds a fanout
tree:

========================== ============ ============ ==========
netlist of 31,747 cells    recovery     pix_clk      TNS
========================== ============ ============ ==========
timing-driven, as it was   -1.79 ns     +0.22 ns     -725 ns
not timing-driven          +3.01 ns     -0.29 ns     -4.6 ns
timing-driven, rebuilt     +3.49 ns     +0.35 ns     0
========================== ============ ============ ==========

Power grid pitch
----------------

The first grid had TopMetal1 straps every 100.8 um, from a hand estimate of
60 mW that put the drop of a Metal1 rail between straps far below 1 mV. The
grid analysis of the globally routed design of the RTL of commit 8e292e0
(31,878 cells) disagreed. With every input toggling at 0.2 per cycle and the
typical corner (146 mW, since no workload activity has been measured yet),
the worst drop sat halfway between two straps, at (384, 260), and repeated
with the strap pitch::

    Net              : VSS
    Worstcase IR drop: 3.37e-02 V
    Percentage drop  : 2.81 %

The analysis lumps each rail segment between straps into one resistor and
feeds its cells through the via stacks at its ends (0.48 mA in the worst
stack), so the drop grows with the pitch faster than the hand estimate. We
halved the pitch to 50.4 um:

=================== ========== ========== ============== ==============
TopMetal1 pitch     VDD drop   VSS drop   GRT overflow   WNS at GRT
=================== ========== ========== ============== ==============
100.8 um            1.78 %     2.81 %     0              +1.06 ns
50.4 um             0.68 %     0.63 %     0              +0.86 ns
=================== ========== ========== ============== ==============

The extra via stacks took 3.5% of the global routing resources, and the
tightest area rose from 84% to 86% of what detailed routing can fill. The
drop must be checked again with the workload's activity.

Results
-------

The current flow on the RTL of commit a8e697d, taken on to the end of the
stock flow to see that the floorplan routes:

============== ======== ======== ========= ========== =========== ==========
stage          WNS (ns) TNS (ns) hold (ns) overflow   cells       util (%)
============== ======== ======== ========= ========== =========== ==========
placement      +0.68    0.00     -0.56     \-         36,205      59.2
clock tree     +0.65    0.00     \-        \-         \-          \-
global route   +0.61    0.00     \-        0          37,174      60.1
final          +0.71    0.00     \-        \-         37,174      60.1
============== ======== ======== ========= ========== =========== ==========

Hold at placement has ideal clocks and no repair yet, and is mostly on SRAM
inputs; the tree step then put in 220 hold buffers. The worst setup path at
placement is a solve product (``u_fit.u_solve.high_product_q[3][28]``), and
the worst recovery has +3.02 ns. Global routing ended without overflow, with
the tightest area at 90% of what detailed routing can fill and Metal2 to
Metal5 at 33, 27, 22 and 16% use. Detailed routing reported no violations,
and the final figure is the flow's own, from its extracted parasitics.

Both project checks pass on the placed, the globally routed and the final
design::

    Slices: 292 registers in 7 slices, farthest 0.00 um from its site (limit 5.0)
    check_slices: PASS
    Utilization: 60.1 % (cells 606483 um2, macros 480136 um2, core 1809410 um2, target 53 %)
    Scan: scan_in[0] chain of 636 flops
    Scan: scan_in[7] chain of 428 flops
    check_targets: PASS

The first runs of ``check_targets`` failed on good layouts, and the traces
were widened each time. The tree that repair builds for scan_en uses
inverter pairs, so the enable trace counts inversions. Hold repair puts delay
cells on shift inputs and the tree adds buffers before the scan_out pins, so
both traces pass through buffers, inverters and delay cells. The fill of the
routed design is left out of the utilization and the keep-outs.

Failing inputs
--------------

Each check was shown to fail on a copy of the placed DEF of the RTL of commit
8e292e0 with one fault put in by ``awk``. Moving one accumulator bit 10 um
east::

    awk '/^    - u_fit.moment_acc2_q\\\[5\\\]\$_DFF_PP0_ /{$7=$7+10000} {print}' \
      3_place.odb.def > slice_moved.def

gave exit status 1 and::

    FAIL: moment_acc2 bit 5 is 10.00 um from its site (908.16 438.48), at (918.16 438.48)
    FAIL: moment_acc2 bit 6 at (908.16 442.26) breaks the bit order
    check_slices: FAIL (2 misses)

Mirroring the band buffer::

    awk '/^    - u_fit.u_band_buffer.u_sram RM_/{$10="FN"} {print}' \
      3_place.odb.def > macro_flipped.def

gave exit status 1 and::

    Macro: band_buffer      MY  at   761.28   589.68
    FAIL: band_buffer is MY, not R0
    check_targets: FAIL (1 misses)

Not checked
-----------

- Sign-off was not run on these layouts, beyond the early constraint check
  (``signoff run --early`` on the placed DEF of commit a8e697d, which
  passed its lock, sdc, constrained and exceptions checks).
- Hold was not judged beyond the flow's own repair.
- The grid was analysed with a uniform input activity, not the workload's,
  so the drop figures are estimates.
- The fast corner was loaded by the flow but not reported here.
