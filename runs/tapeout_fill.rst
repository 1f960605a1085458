Metal fill and density of release 1.2
=====================================

Release 1.2 prepares the routed layout of release 1.1 for tape-out with no
change of function. Its fill stage (``tapeout/fill.mk``,
``tapeout/fill.tcl``) reads the database of the spare stage and writes
``6_1_fill.odb`` of the flow variant ``tapeout``, whose stock final report and
stream then give the release 1.2 GDS and DEF. The spare stage did not exist
yet, so we started the fill stage from a copy of the release 1.1 database::

    make build/tapeout/final/wdf.def NUM_CORES=4 \
      TAPEOUT_SPARES_ODB=build/tapeout/dev/start.odb

The fill stage took 3 s and the final report with the stream 26 s.

Stage
-----

The stage makes three changes, none of which moves a cell or touches a
signal wire:

- Filler cells are replaced by ``sg13g2_decap_8`` and ``sg13g2_decap_4``
  wherever they fit, and by the flow's filler cells elsewhere. A decap cell
  has Metal1 fingers between its rails, which can break M1.b against routed
  Metal1, so every decap whose fingers come within 0.185 um of a routed
  Metal1 shape (wires, via landings, supply vias off the rails) is removed
  again and its gap refilled. None was that close: 43,731 ``decap_8`` and
  5,190 ``decap_4`` stayed, and 13,574 filler cells fill the rest.
- Metal1 to Metal5 and TopMetal1 are filled by the flow's density fill,
  up to 3 um inside the outline (the TopMetal1 fill's spacing to metal).
- Nothing is drawn on TopMetal2, which belongs to the chip.

The rule file is written at run time into ``build/tapeout/fill.json`` by
``tapeout/fill_rules.py``. It is the platform's file without its TopMetal2
entry, and with the kit's own fill rule values for Metal1 to Metal5: fill
shapes 0.6 um apart (MFil.b) and 0.42 um from other metal (MFil.c), from
the platform's 5 x 2 um down to 2 x 2 um (MFil.a1 and MFil.a). With the
platform's values alone (1.2 um apart, 1.0 um from metal, 5 x 2 um only, core
area only), Metal2 to Metal5 reached only 23.4, 27.1, 28.8 and 32.1%.

========== ======== ==============
layer      shapes   size (um)
========== ======== ==============
Metal1     7,073    2 x 2 to 2 x 5
Metal2     40,268   2 x 2 to 5 x 2
Metal3     40,453   2 x 2 to 2 x 5
Metal4     50,822   2 x 2 to 5 x 2
Metal5     79,707   2 x 2 to 2 x 5
TopMetal1  7,632    10 x 5
========== ======== ==============

The stock stream puts the fill in a cell ``wdf_DEF_FILL`` placed once in
``wdf`` at the origin, on datatype 22 of each layer (Metal1 8/22, Metal2
10/22, Metal3 30/22, Metal4 50/22, Metal5 67/22, TopMetal1 126/22), as the
platform's layer map says. The GDS has no shape on TopMetal2 (134) or
TopVia2 (133), so no copy of the stream setup was needed.

Density
-------

Both columns come from ``signoff/wdf_tapeout_density.toml``, which runs the
kit's density deck with ``--only drc``. The release 1.1 column ran on the
release 1.1 stream and DEF (``-D stream=... -D layout=...``). Global figures
are from the deck's density table, and a window rule (800 x 800 um) shows a
figure only where it fails, as the lowest and highest failing window.

========== ========= ============================= ===================
rule       bar       release 1.1                   release 1.2
========== ========= ============================= ===================
AFil.g/g1  35 to 55% 31.82%, fails                 38.54%
AFil.g2/g3 25 to 65% passes                        passes
GFil.g     15% min   18.11%                        23.43%
M1.j/k     35 to 60% 27.26%, fails                 42.17%
M1Fil.h/k  25 to 75% passes                        passes
M2.j/k     35 to 60% 15.31%, fails                 35.67%
M2Fil.h/k  25 to 75% 8 windows fail, 11.8 to 14.5% passes
M3.j/k     35 to 60% 17.95%, fails                 38.86%
M3Fil.h/k  25 to 75% 8 windows fail, 13.9 to 17.8% passes
M4.j/k     35 to 60% 15.49%, fails                 42.71%
M4Fil.h/k  25 to 75% 8 windows fail, 10.9 to 14.7% passes
M5.j/k     35 to 60% 7.03%, fails                  50.14%
M5Fil.h/k  25 to 75% 8 windows fail, 6.0 to 9.2%   passes
TM1.c/d    25 to 70% 8.46%, fails                  29.49%
TM2.c/d    25 to 70% 0.00%, fails                  0.00%, fails (open)
LBE.i      20% max   0.00%                         0.00%
========== ========= ============================= ===================

Activ and GatPoly come from the decap cells, whose layout has more of both
than a filler cell's. No filler shape on the kit's Activ or GatPoly filler
datatypes was needed. Metal2 passes by 0.67 points only, and only because the
fill also covers the core margin: with the core alone it stood at 33.7% in
our own estimate of the same stage.

TM2.c cannot pass on a block that draws no TopMetal2, and sign-off has no
setting that leaves a single density rule to the chip, so it stands in
``signoff/pending`` for this configuration alone. The density run ended::

    OPEN  drc          3 of 4 items passed, 959 s
    SIGNOFF PARTIAL wdf_tapeout_density (not signed off): 0 passed; open: drc; ...

Main rules and frozen layout
----------------------------

``signoff/wdf_eco.toml`` ran with ``--only drc,lvs,routing`` on the release
1.2 stream and DEF and passed all three (drc 0 markers, 1,437 s; lvs 11 of 11
items, 744 s; routing 6 of 6 items, 1,229 s). ``signoff/wdf_tapeout.toml``
with ``--only frozen`` passed, with 0 cells added, removed, resized or moved.
It counted one rerouted net, which we did not trace. The signal nets of the
release 1.1 and release 1.2 DEF have the same wiring and connections, by a
comparison of each net's NETS entry.

Extraction
----------

The two extractions treat fill differently:

- The flow's final report, whose SPEF the views take, counts fill. We
  extracted the release 1.2 database with the platform's rules once as it is
  and once with its 225,955 fill shapes deleted: the total net capacitance
  fell from 247.37 to 228.74 pF (8.1%), and 32,161 of 33,706 nets changed.
  ``u_resampler.u_window_buffer.b_rdata_q[22]``, for example, went from
  0.133 to 0.164 pF. The same extraction of the release 1.1 database gave
  226.66 pF, so the decap cells add 0.9%.
- Sign-off's parasitics step does not. Its database, read from the DEF,
  holds every fill shape and decap cell, yet ``--only parasitics`` on release
  1.2 gave the same figures as on release 1.1 (244.21 pF at the slow corner)
  and the same SPEF for every net. OpenROAD's extraction with the platform's
  rules on sign-off's own database also gave the same SPEF with and without
  the fill, so the difference lies in the extraction tool, not in the rule
  file.

The worst setup slack of the final report moved from +1.226 to +1.208 ns
and the worst hold slack from +0.072 to +0.077 ns. Sign-off's timing, which
sees no fill, was not run on release 1.2.

Abstract
--------

We wrote the slow corner's views from the release 1.2 database into a
scratch folder with ``flow/views.tcl``. The abstract obstructs Metal1 to
Metal5 and TopMetal1 over the whole outline, as that of release 1.1 does.
``scripts/views/check_lef.py`` now also requires, for every layer that the
DEF routes, straps or fills, an obstruction that covers the core. It passed
on that abstract, and its self-test, which cuts the Metal5 obstruction back
to the west half of the outline, failed the copy as planted.

Run times
---------

========================================== =========
run                                        time (s)
========================================== =========
fill stage                                 3
final report and stream                    26
density, release 1.1                       939
density, release 1.2                       963
drc, lvs, routing, release 1.2             1,440
parasitics, release 1.2                    133
frozen, release 1.2                        103
========================================== =========

Not checked
-----------

- The spare stage did not exist, so the fill ran on the release 1.1
  database and not on a database with spare cells.
- The kit's extra DRC rules were not run. Of the fill rules, the main
  rules check only MFil.c and MFil.a2.
- Sign-off's timing and IR drop were not run on release 1.2, and no views
  were built for it beyond the scratch abstract.
