Scan shift and reset checks
===========================

Both checks ran on the placed netlist of the flow (``3_place.odb.v``), in
which every flop is a scan flop and the eight chains are stitched after global
placement. No routed netlist (``6_final.v``) was there yet, so neither check
has seen the clock trees.

Scan shift
----------

``scripts/scan_shift.py`` reads the chain file of the flow
(``scan_chains.txt``) and checks the order of every chain in the netlist. The
shift input of each flop must come from the Q of the flop before it, through
buffers or delay cells at most, and ``scan_out[i]`` from the last Q. It then
simulates the netlist with the bench (``tb/scan_shift_tb.sv``), which holds
``test_mode`` and ``scan_en`` at 1 and both resets high, clocks both clock
ports in phase at 40 ns and shifts a pseudo-random bit stream into each chain
for the longest chain plus 64 cycles. Each ``scan_out[i]`` must repeat its
``scan_in[i]`` exactly the chain length later.

The runs in this section and under Routed netlist used Verilator, with cell
models read from the typical Liberty, the clock gate model in ``tb/cells`` and
the kit's SRAM models with ``FUNCTIONAL``. Registers started at random values.

=========== ======= ================ ==========
chain       length  bits compared    result
=========== ======= ================ ==========
0           632     66               PASS
1           633     65               PASS
2           633     65               PASS
3           632     66               PASS
4           633     65               PASS
5           633     65               PASS
6           633     65               PASS
7 (apb)     428     270              PASS
=========== ======= ================ ==========

A run took 53 to 83 s, almost all of it the Verilator build. The shift itself, 697 cycles,
takes a few milliseconds.

The self-test (``--self-test``) ties the shift input of the middle flop of
chain 3 low in a copy of the netlist. It passes only if chain 3 alone fails
both the order check and the shift::

    self-test: chain 3 cut at the shift input of u_fit.u_solve.scaled_q[3][7]$_DFFE_PP0P_
    chain 3 order FAIL
      position 316: u_fit.u_solve.scaled_q[3][7]$_DFFE_PP0P_ shifts from 1'b0
    chain 3 cycle 632: scan_out 0, expected 1
    chain 3 length 632 compared 66 mismatches 29 FAIL
    SCAN SHIFT FAIL: 1 of 8 chains
    self-test: PASS, the cut chain 3 alone failed

Note that the shift alone cannot see two flops that trade places in a chain,
because the length stays the same. The order check catches that case. We
tried it by swapping two entries of chain 0 in a copy of the chain file, and
the check reported positions 10 to 12.

Reset from unknown state
------------------------

``tools/reset_xcheck.sh`` runs ``tb/reset_xcheck_tb.sv`` in the four-state
simulator, on the RTL and on the netlist with the kit's cell models and no
specify blocks. Every register of the netlist starts at X. Both resets are
asserted at time 0 and released after four rising edges of their own clock
(7.407 ns and 20 ns), with every input idle and ``test_mode`` and ``scan_en``
at 0. The control outputs (``band_out_tvalid``, ``band_out_tlast``,
``band_out_tuser``, ``seam_out_tvalid``, ``seam_out_tuser``, ``apb_pready`` and
``apb_pslverr``) are sampled at every falling edge of their clock for 2,000
cycles after the release. The data outputs are sampled as well and only
reported.

============ ============================ ==========
design       unknown samples (control)    result
============ ============================ ==========
RTL          0                            PASS
netlist      0                            PASS
self-test    5,982                        FAIL, as intended
============ ============================ ==========

Each run takes about a second.

We first tied off the reset pin of the ``band_out_tvalid`` register itself,
and the check passed. That register has no enable, so it loads a known 0 at
the first clock edge inside reset, and the fault cannot be seen from the
ports. The self-test therefore ties off the reset of the nearest register in
the fan-in of ``band_out_tvalid`` that feeds its own input. For this netlist
that is ``u_history.sweep_q``, eight register stages back::

    self-test: reset of \u_history.sweep_q$_DFFE_PP0P_ tied off
       74.1 ns control output band_out_tvalid is x
       74.1 ns control output band_out_tlast is x
       74.1 ns control output band_out_tuser is 0x0
       74.1 ns note: data output band_out_tdata is 00xx0000
    checked 2000 pix_clk and 2000 apb_clk cycles after reset
    unknown control samples 5982, unknown data samples 1994
    RESET XCHECK FAIL
    self-test: PASS, the tied-off reset was seen

Not checked
-----------

- The routed netlist, with clock trees and hold buffers, was not yet
  available. Both scripts take the newer of ``6_final.v`` and
  ``3_place.odb.v`` and should be run again once it exists.
- Both simulations have no delays, so shift timing and hold across the clock
  trees are left to static timing.
- No capture cycle was simulated (``scan_en`` at 0 with ``test_mode`` at 1).
- The reset check holds the inputs idle, so an unknown that only a row or an
  APB access can reach is not seen. The data outputs are reported but not
  judged.

Routed netlist
--------------

Both checks then ran on the routed netlist of the clean rebuild at commit
e4f9ed6 (``build/full3``, ``6_final.v``). The reset check and its self-test
passed as on the placed netlist. The chain order check first failed seven
links in chains 2 to 6::

    chain 2 order FAIL
      position 108: u_fit.product1_d_q[6]$_DFF_PP0_ shifts from net2968

although the shift itself passed on all eight chains. Timing repair had put
inverter pairs (``rebuffer*`` inverters) on those shift paths, which the
trace did not follow. It now follows inverters and counts them, and an odd
count is a break. After that change the order check and the shift pass on
all eight chains, and the self-test still fails the cut chain 3 alone.

Four-state shift
----------------

The scan shift now runs in the four-state simulator, with the kit's own cell
and SRAM models and no specify blocks, as the reset check does. Every
register starts at X, so a flop that is never loaded through its shift input
shows up as X at ``scan_out`` instead of a random bit that can match by
chance. The command is given in Team tools, section Scan shift simulation.

We ran ``make scan`` on the routed netlist of commit e9191f1 (``build/full4``,
``6_final.v`` and ``scan_chains.txt``), once with each simulator. The order
check is the same code in both and passed on all eight chains. The shift
results match bit for bit:

=========== ======= ================ =============== ===============
chain       length  bits compared    Verilator       four-state
=========== ======= ================ =============== ===============
0           632     66               PASS            PASS
1           633     65               PASS            PASS
2           633     65               PASS            PASS
3           632     66               PASS            PASS
4           633     65               PASS            PASS
5           633     65               PASS            PASS
6           633     65               PASS            PASS
7 (apb)     428     270              PASS            PASS
=========== ======= ================ =============== ===============

==================== ================= ==================
                     Verilator         four-state
==================== ================= ==================
build and run        51 s              0.7 s
cell models          from Liberty      the kit's Verilog
start state          random            X
==================== ================= ==================

The self-test on the same netlist still cuts chain 3 alone::

    self-test: chain 3 cut at the shift input of u_fit.u_solve.scaled_q[3][7]$_DFFE_PP0P_
    chain 3 order FAIL
      position 316: u_fit.u_solve.scaled_q[3][7]$_DFFE_PP0P_ shifts from 1'b0
    chain 3 length 632 compared 66 mismatches 29 FAIL
    SCAN SHIFT FAIL: 1 of 8 chains
    simulator exit 1 after 0.7 s
    self-test: PASS, the cut chain 3 alone failed

A run with the simulator missing from the path ended with ``scan shift:
FAIL``, as it must. We also gave the bench a length of 631 for chain 0, and
chain 0 alone failed (35 of 67 bits), its first compared bit still X::

    chain 0 cycle 631: scan_out x, expected 0
    chain 0 length 631 compared 67 mismatches 35 FAIL

The scan shift no longer needs a model of its own for the clock gating cell,
because the kit's model of that cell has a function, so the earlier model
was removed. Shift timing and the capture cycle are still not simulated.
