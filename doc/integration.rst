Integration notes
=================

These notes are for the chip team that places ``wdf``. The ports and their
behaviour are in the interface document; the figures of the current layout
are in the run records under ``runs/``.

Block and pins
--------------

The block is one flat macro, twice as wide as it is tall, with its data
flowing west to east. The outline is set from the measured cell area at 53%
starting utilization and is fixed at RTL freeze.

========= =================================================================
edge      pins
========= =================================================================
west      ``pix_in_tdata``, ``pix_in_tvalid``, ``pix_in_tuser``,
          ``pix_in_tlast`` on Metal3, centred on the band path at mid-height
east      ``band_out_*`` then ``seam_out_*`` on Metal3, centred at mid-height
north     ``apb_*`` on Metal2, at the centre of the edge
south     ``scan_in``, ``test_mode``, ``scan_en``, ``pix_rst_n``,
          ``pix_clk`` (centre of the edge), ``scan_out`` on Metal2
========= =================================================================

West and east pins run south to north and north and south pins west to
east, each bus lowest bit first. The placed order is written by the pin
script to ``pin_order.txt`` in the flow's reports and goes with the hand-off
views.

Supplies
--------

``VDD`` and ``VSS`` are block pins on the vertical TopMetal1 straps. The
straps of each net are 50.4 um apart, and VDD and VSS alternate every
25.2 um. The chip connects them from TopMetal2 by vias onto the straps; the
block uses nothing above TopMetal1. The SRAM array supply ``VDDARRAY!`` is
tied to ``VDD`` inside the block.

The static drop limit of 3% of the supply holds for the block alone, measured
from its TopMetal1 pins. The sign-off run feeds each strap where a chip
TopMetal2 strap of its net would cross it, every 100.8 um of its length. The chip's own drop, from its bumps to those pins,
adds to it, so the chip's budget must leave the block its 3%.

Clocks and resets
-----------------

``pix_clk`` (135 MHz) enters at the centre of the south edge and ``apb_clk``
(50 MHz) at the north edge. The two are asynchronous and every crossing is
inside the block, so the chip needs no constraint between them. Each reset is
asserted asynchronously and released through a synchronizer in its own
domain; the interface document gives each minimum length. ``test_mode``
bypasses both reset synchronizers and must be 0 in function.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers:
pixel inputs 3.3 ns, band and seam outputs 3.7 ns, APB inputs and outputs
8 ns, with a ``sg13g2_buf_4`` driver and 30 fF of load assumed on every port.
The Liberty views of the block are written for the slow and fast corners,
each in a session of its own, from constraints without the driving cell.

Test
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``:
chains 0 to 6 on ``pix_clk`` and chain 7 on ``apb_clk``, which holds that
whole domain. ``scan_en`` is the shift enable, and ``test_mode`` is 1 in
every test mode. Shift runs at 25 MHz on both clock ports.
