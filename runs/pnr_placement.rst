First placement of the full netlist
===================================

We placed the full design for the first time with the floorplan, pin, grid,
scan and slice hooks of ``flow/``, and took it on through the clock tree and
global routing to judge congestion. The netlist came from synthesis of the
RTL at commit 8e292e0 with ``constraints/wdf_func.sdc``. Timing below is from
the slow corner (1.08 V, 125 C) only, with ideal clocks at placement, the
specification's uncertainty and the 5% derates in.

Floorplan
---------

Synthesis gave 31,878 cells, 4,944 of them registers. Without the buffers
that the floorplan step removes, the cells take 483,340 um2, and the seven
SRAMs 480,136 um2. At 53% utilization that asks for a core of 1,816,870 um2.
With margins rounded up to whole sites and rows (10.08 um and 11.34 um) the
hook chose:

========================= ========================
core                      1922.40 x 948.78 um
die                       1942.92 x 971.46 um
utilization at floorplan  52.8 %
========================= ========================

=============================== ====== ================
macro                           orient lower left (um)
=============================== ====== ================
u_resampler.u_window_buffer     R0     10.08, 820.26
u_linear.u_column_averages      R0     1229.28, 820.26
u_fit.u_band_buffer             R0     761.28, 589.68
u_history.u_history0            MX     10.08, 11.34
u_history.u_history1            MX     444.96, 11.34
u_history.u_history2            MX     1077.12, 11.34
u_history.u_history3            MX     1512.48, 11.34
=============================== ====== ================

The north row keeps its two macros at the west and east ends of the core, so
that the APB pins at the centre of the north edge face 516 um of free core
instead of a narrow gap between two macros. The history memories of each south
pair are 14.9 and 15.4 um apart, with a hard blockage in each gap, and the
pairs leave 212 um for the pix_clk and test pins at the centre.

The band path slices, 292 registers, were fixed at mid-height before global
placement. The 128-bit detector input forms eight 16-bit columns.

Power grid estimate
-------------------

The strap pitch of 100.8 um on TopMetal1 rests on an estimate of 60 mW, of
which 35 mW in the cells, since no activity has been measured yet. That gives
about 23 mA/mm2 in the logic at 1.2 V. A Metal1 rail (0.44 um wide, 0.31
ohm/um) between straps 100.8 um apart then drops 0.03 mV, and each via stack
carries under 10 uA. The drop is far below the 3% limit, so the pitch was
chosen for routing, not for drop, and must be checked once power is
measured.

Results
-------

============== ======== ======== ========= ========== =========== ==========
stage          WNS (ns) TNS (ns) hold (ns) overflow   cells       util (%)
============== ======== ======== ========= ========== =========== ==========
placement      +1.08    0.00     -0.58 (1) \-         36,180      59.0
clock tree     +0.85    0.00     \-        \-         \-          \-
global route   +1.06    0.00     \-        0          37,345      59.9
============== ======== ======== ========= ========== =========== ==========

(1) Ideal clocks, before hold repair, mostly SRAM inputs.

The worst setup path at placement is the reset recovery into
``u_input.port_user_q``. The worst pix_clk path is a solve product
(``u_fit.u_solve.high_product_q[0][27]``, +1.15 ns). Global routing ended with
no overflow, the tightest area filled to 84% of what detailed routing can
take, and Metal2 to Metal5 at 31, 27, 20 and 17% use.

Both project checks pass on the placed and on the globally routed design::

    Slices: 292 registers in 7 slices, farthest 0.00 um from its site (limit 5.0)
    check_slices: PASS
    Utilization: 59.9 % (cells 612574 um2, macros 480136 um2, core 1823935 um2, target 53 %)
    Scan: scan_in[0] chain of 644 flops
    Scan: scan_in[7] chain of 430 flops
    check_targets: PASS

Runs that changed the scripts
-----------------------------

The first run of the placed DEF through ``check_targets`` failed on every
flop, because the tree that repair builds for scan_en uses inverter pairs.
The scan enable trace now counts inversions through buffers and inverters and
passes on an even count.

The first globally routed design failed ``check_targets`` on four shift
inputs and then on four chain ends, although the chains were intact: hold
repair had put delay cells on those nets, and the tree had added buffers
before the scan_out pins. The traces now pass through buffers, inverters and
delay cells in both directions.

Failing inputs
--------------

Each check was shown to fail on a copy of the placed DEF with one fault put
in by ``awk``. Moving one accumulator bit 10 um east::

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

- Detailed routing, extraction and sign-off timing were not run here.
- Hold was not judged beyond the tree step's own repair, which put in 206
  hold buffers.
- Power and static IR drop were not measured, so the strap pitch is an
  estimate.
- The fast corner was loaded by the flow but not reported here.
