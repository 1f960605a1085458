Hand-off view checks
====================

The hand-off views are checked by five scripts under ``scripts/views/``,
which ``views.mk`` runs as ``make view-checks`` after ``make views``, or as
``make view-checks-only`` on the views already in ``VIEWS_DIR``. Each check
exits non-zero on a fault and runs a second time in its self-test, which
plants one fault in a copy of a view and passes only if the check reports
that fault.

We ran them on the routed layout of the clean rebuild in ``build/full4``,
which is the layout of commit e9191f1. The views were made by hand with the
commands of ``make views``, so that no stamp of that build would be touched::

    R=build/full4/flow/results/ihp-sg13g2/wdf/base
    V=build/viewchk/views
    cp $R/6_final.gds $V/wdf.gds; cp $R/6_final.v $V/wdf.v; cp $R/6_final.spef $V/wdf.spef
    cp build/full4/flow/reports/ihp-sg13g2/wdf/base/pin_order.txt $V/pin_order.txt
    grep -v '^set_driving_cell' $R/6_final.sdc > $V/wdf.sdc
    for corner in slow fast; do RESULTS_DIR=$R VIEWS_DIR=$V VIEW_CORNER=$corner $(PNR) -exit flow/views.tcl; done
    make -f Makefile -f views.mk view-checks-only VIEWS_DIR=build/viewchk/views \
      VIEW_DEF=build/full4/final/wdf.def VIEW_CHECKS_DIR=build/viewchk/make

``$(PNR)`` is the router's command line from ``tools/tools.mk``. The checks
used OpenSTA 3.1.0, OpenROAD 26Q2 and KLayout 0.30.12 in Python 3.11. The
whole run took 2 minutes 4 seconds, most of it in the timer sessions.

Results
-------

========== ====================== ====== ============================================================
check      script                 result self-test fault and the line that reported it
========== ====================== ====== ============================================================
Liberty    ``check_liberty.py``   PASS   setup arc of ``pix_in_tvalid`` dropped from the slow model:
                                         ``slow: pix_in_tvalid setup has no arc in the model``
LEF        ``check_lef.py``       PASS   ``pix_in_tvalid`` moved 0.42 um north: ``pin pix_in_tvalid
                                         at (0.0, 494.24, 0.72, 494.44) in the abstract and (0.0,
                                         493.82, 0.72, 494.02) in the DEF``
GDS        ``check_gds.py``       PASS   ``sg13g2_nand2_1`` cleared: ``cell sg13g2_nand2_1 is
                                         referenced and has no shapes``
SDC        ``check_sdc.py``       PASS   ``create_clock`` of apb_clk dropped: ``clock apb_clk is not
                                         defined``, with ``There are 428 unclocked register/latch
                                         pins`` and ``There are 891 unconstrained endpoints``
pin order  ``pin_table.py``       PASS   ``pix_in_tdata[1]`` and ``[2]`` swapped: ``west 1:
                                         pix_in_tdata[1] in the layout, pix_in_tdata[2] in the pin
                                         order file``
========== ====================== ====== ============================================================

Every self-test passed, that is, each planted fault failed its check.

Liberty
-------

A top (``wdf_top``) with the block's ports is written from the abstract's
pins and instantiates ``wdf``. OpenROAD reads it with the technology and cell
LEF, the abstract and one corner's model, and OpenSTA reads the routed netlist
with its SPEF and the same corner's cell and SRAM Liberty. Both sessions load
one set of constraints. The clocks, their uncertainty and the port budgets
are the specification's (``signoff/wdf.limits.toml``), with a
``sg13g2_buf_4`` driving every budgeted input and 30 fF on every budgeted
output. The clock of each port, the case analysis and the derates of 0.95 and
1.05 are taken from the hand-off SDC. Clocks are propagated in both sessions.

Each arc is worked out from the worst slack from or to its port and the
budget, so the budgets cancel and the two sides are compared directly. An arc
passes within 2% of the netlist's value or 10 ps, whichever is larger. The
budgets count from the clock port in both sessions, not from the mean register
arrival, because the model carries the arrival only as its clock tree path.
All 756 arcs of the 203 budgeted ports passed. ``apb_pwdata[31:18]`` connect to
nothing inside the block and have no arc on either side. The table gives the
worst arc of each group, the model's and the netlist's, and the largest
difference between the two for one port:

============ =================== ====== ===== ======== ========== =============== ======================
ports        arc                 corner count model ns netlist ns largest diff ps at
============ =================== ====== ===== ======== ========== =============== ======================
APB inputs   hold                fast   33    0.048    0.048      +1.7            ``apb_pwdata[7]``
APB inputs   hold                slow   33    0.053    0.053      +7.3            ``apb_pwdata[7]``
APB inputs   setup               fast   33    1.673    1.667      +7.8            ``apb_paddr[2]``
APB inputs   setup               slow   33    4.188    4.175      +13.3           ``apb_paddr[3]``
APB outputs  clock to output max fast   34    0.628    0.628      +0.2            ``apb_pready``
APB outputs  clock to output max slow   34    1.468    1.468      +0.5            ``apb_pslverr``
APB outputs  clock to output min fast   34    0.450    0.450      -0.5            ``apb_prdata[11]``
APB outputs  clock to output min slow   34    1.037    1.037      -0.8            ``apb_prdata[7]``
band outputs clock to output max fast   37    1.019    1.019      +1.1            ``band_out_tdata[27]``
band outputs clock to output max slow   37    2.397    2.396      +1.9            ``band_out_tdata[27]``
band outputs clock to output min fast   37    0.882    0.882      -0.3            ``band_out_tdata[27]``
band outputs clock to output min slow   37    2.070    2.070      -0.3            ``band_out_tdata[27]``
pixel inputs hold                fast   19    0.493    0.493      -0.2            ``pix_in_tvalid``
pixel inputs hold                slow   19    1.102    1.102      +0.4            ``pix_in_tlast``
pixel inputs setup               fast   19    -0.236   -0.236     -0.1            ``pix_in_tuser``
pixel inputs setup               slow   19    -0.440   -0.440     -0.3            ``pix_in_tlast``
seam outputs clock to output max fast   66    1.092    1.091      +0.4            ``seam_out_tvalid``
seam outputs clock to output max slow   66    2.578    2.578      +1.7            ``seam_out_tdata[31]``
seam outputs clock to output min fast   66    0.882    0.882      -0.4            ``seam_out_tuser``
seam outputs clock to output min slow   66    2.071    2.071      -1.7            ``seam_out_tuser``
============ =================== ====== ===== ======== ========== =============== ======================

The setup and hold arcs of the model carry the derates, and its clock to
output arcs do not, so the top's own derates apply to them as to any cell. In
a first trial without derates in the top, the setup and hold arcs agreed with
those of the netlist with derates, and the clock to output arcs came out 5%
shorter.

The check times the cells with the flow platform's copy of the cell Liberty
(revision 0.1.3), which the flow, ``flow/views.tcl`` and the sign-off read.
The kit's own copy under ``libs.ref`` is revision 0.1.4, with other delay
tables. Timed with it (``--cells kit``), the netlist differs from the model in
all 756 arcs, by up to 114 ps::

    liberty FAIL slow: apb_paddr[0] setup is 3.664 ns in the model and 3.749 ns in the netlist, more than 75 ps apart
    LIBERTY CHECK FAIL: 756 faults

The table gives the largest difference of each group, model less netlist,
with the kit's revision:

================================= ========= =========
arc                               slow, ps  fast, ps
================================= ========= =========
pixel input setup                 -79.2     -32.1
pixel input hold                  -85.2     -49.8
band output clock to output max   -106.5    -64.5
band output clock to output min   +101.5    +36.9
seam output clock to output max   -108.3    -65.3
seam output clock to output min   +102.0    +36.7
APB input setup                   -114.3    -58.4
APB input hold                    -79.4     -40.2
APB output clock to output max    -42.6     -24.5
APB output clock to output min    +49.7     +20.6
================================= ========= =========

Every difference is one that makes the netlist worse than the model. The
views agree with the layout as it was built and signed off, but a chip that
times with the kit's revision will find the block's arcs up to 0.11 ns worse
at the slow corner and 0.07 ns at the fast one, until the flow moves to that
revision.

With ideal clocks in the top, OpenSTA takes the model's clock tree path out of
every check at the block, as for a top before its tree is built. In a trial
session at the slow corner the pixel input setup arcs then moved by 0.67 ns
and the hold arcs by 1.66 ns, the minimum and maximum clock tree path of
pix_clk. The check therefore propagates the clocks of the top.

LEF
---

The abstract passed on every point that was checked:

- ``CLASS BLOCK`` and ``SIZE 1905.12 BY 952.56``, the ``DIE_AREA`` of
  ``flow/config.mk``, which the final DEF's die area equals.
- Each of the 225 signal pins on its edge and layer of the pin plan (Metal3
  on the west and east edges, Metal2 on the north and south edges), with the
  same shape as the final DEF's pin.
- ``VDD`` (``USE POWER``) with 37 and ``VSS`` (``USE GROUND``) with 38 shapes,
  all on TopMetal1, each equal to a pin shape of the DEF and lying on a
  TopMetal1 strap of its net.
- Obstructions on Metal1 to Metal5 and TopMetal1, each over the whole outline,
  and nothing on TopMetal2.

The abstract carries antenna data. Every input that reaches a gate has
``ANTENNAGATEAREA`` with ``ANTENNAMODEL OXIDE1`` and the largest area, side
area and cut ratios, 66 of the 80 inputs. The 14 without are
``apb_pwdata[31:18]``, which connect to nothing. All 145 outputs have
``ANTENNADIFFAREA``, and the partial metal and cut areas are given by layer.
The check reports this data but does not judge its values.

GDS
---

The merged stream has the one top cell ``wdf``, and both SRAMs with all 169
cells and the outline of the kit's own stream. All 210,875 placed cells of
the DEF are instances of the same 56 masters, besides 276,418 via
instances. Of the 320 cells under the top, four are empty, and each of them is
empty in the kit's SRAM stream as well:
``RM_IHPSG13_2P_BITKIT_16x2_CORNER``, ``_EDGE_TB``, ``_LE_con_corner`` and
``_LE_con_edge_lr``. The check takes the empty cells of the kit's streams at
run time, so these four pass and any other empty cell fails.

Each pin of the DEF is covered by a shape on the pin purpose of its layer in
the kit's layer map and has a text of its name inside it on the text purpose:
103 pins on Metal2 (10/2, text 10/25), 122 on Metal3 (30/2, 30/25) and the 75
supply shapes on TopMetal1 (126/2, 126/25).

SDC
---

``wdf.sdc`` loads in plain ``sta`` with the netlist, the slow cell and SRAM
Liberty and the SPEF, without the sign-off command's Tcl. Reading the
constraints gives no warning or error. ``check_setup -verbose`` reports only the two reset inputs without
an input delay, which the ``set_max_delay -from`` of the crossing constraints
times (worst slack 6.58 ns on ``apb_rst_n`` and 6.18 ns on ``pix_rst_n``),
and they have no hold check by a ``set_false_path -hold``. Both clocks have
the specification's periods and clock 4,436 registers (pix_clk) and 428
(apb_clk). No register is unclocked and no endpoint unconstrained.

============================== ===== ===================================================
ports                          count how they are timed
============================== ===== ===================================================
``pix_clk``, ``apb_clk``       2     clock sources
data, APB, scan and resets     207   at least one constrained path each
``scan_en``, ``test_mode``     2     held at 0 by case analysis
``apb_pwdata[31:18]``          14    connected to nothing inside the block
============================== ===== ===================================================

The SPEF names an antenna diode, ``ANTENNA_1`` (``sg13g2_antennanp``), that
the netlist leaves out, and reading the SPEF gives nine warnings of it. The
check lets warnings of a missing object pass only for instances of that
master in the SPEF and lists them. Every other SPEF warning fails.

Pin order
---------

``pin_order.txt`` lists the 225 signal pins once each, 19 on the west, 103 on
the east, 83 on the north and 20 on the south edge, and each edge's order
follows the DEF's placement from south to north or from west to east. This
check is ``scripts/pin_table.py``, which ``make views`` runs on the pin order
file and on the pin tables of the integration notes. The LEF check holds each
pin to the DEF's place.

Netlist and SPEF
----------------

The views first took the stock flow's ``6_final.v``, which leaves out every
cell of a physical-only LEF class. Besides the fill cells this dropped the
one antenna diode of the global router's repair, ``ANTENNA_1``
(``sg13g2_antennanp``, LEF class ``CORE ANTENNACELL``) on
``u_history.u_history1.b_rdata_q[12]``. The SPEF names the diode's pin on that
net and in its coupling to two other nets, so ``sta`` printed nine warnings
and the router's timer six::

    Warning 1648: .../wdf.spef line 912136, instance ANTENNA_1:A not found.
    [WARNING STA-1647] .../wdf.spef: net u_history\.u_history1\.b_rdata_q\[12\] has no pin ANTENNA_1:A.

``make views`` now writes the netlist from the final database with
``scripts/views/write_netlist.tcl``, which leaves out only the cells without
a signal pin. We kept the diode rather than taking it out of the SPEF,
because its cell holds two diodes that a layout-versus-netlist check finds in
the layout, and its pin load belongs to the net. The new check,
``check_spef.py`` (``make view-spef``), reads the netlist and the SPEF in
``sta`` with the slow cell and SRAM Liberty. It fails on any line that the
reading prints and on a driver without parasitics that drives a pin. Its
self-test adds a diode that the netlist lacks to the first net of a copy of
the SPEF. The constraints and Liberty checks no longer let the diode's
warnings pass.

================================= ============ ============
                                  flow netlist views netlist
================================= ============ ============
cells                             33,282       33,283
``sta`` warnings                  9            0
router timer warnings             6            0
================================= ============ ============

``make view-checks`` on the release 1.0 layout of commit e33b247 passed all
six checks in 2 minutes 59 seconds, with all 756 Liberty arcs again within
13.3 ps. The new check's self-test failed as planted::

    spef FAIL parasitics: Warning 1648: .../planted_cell.spef line 67093, instance planted_diode:A not found.

The 80 drivers without parasitics are SRAM ``A_DOUT`` pins that drive
nothing. The equivalence proof of ``make equiv-final`` was run once by hand
on this netlist, which has the same hash as the one that the views wrote. It
passed in 17 s and set the diode aside as a cell that only loads a net. The
scan and reset simulations still read the flow's netlist and were not run on
this one.

``make eco-view-checks`` was run with ``ECO_FLOW_RESULTS`` and
``ECO_FINAL_DEF`` pointing at a copy of the release 1.0 results and DEF,
because the ECO layout did not exist yet. All six checks passed in 3 minutes
32 seconds. With ``pix_in_tvalid`` moved 0.42 um north in another copy of the
DEF, ``make eco-views`` stopped where the pin order file is compared with the
pin plan of release 1.0.

In the release run of commit bbb6c47 (record "Release 1.1"), ``make eco``
built the views of the real ECO layout and all six checks passed on them.
The Liberty models agree with the routed netlist on 756 arcs at both corners
within 7.8 ps, and the pin order file equals that of release 1.0. ``make
view-checks`` passed on release 1.0's views of the same build (179 s).

Not checked
-----------

- ``make view-checks`` itself, which runs ``make views`` first, was not run,
  so that the build in ``build/full4`` kept its stamps. The same commands were
  run by hand as shown above.
- The constraints check ran at the slow corner only.
- The antenna values of the abstract and the layouts of the cells in the
  stream against the kit's were not compared, only their presence.
- No chip-level timing or routing run has used the views.
