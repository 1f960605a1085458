Design review
=============

The plan was reviewed twice by readers who had no part in it, from the
requirements and the plan alone. The plan of the 165 MHz grade was reviewed
once more, on its budgets, by a reader with no part in it (one round), and
its findings are the rows whose id starts with G. The power plan of release
1.4 was read by two readers with no part in it, each on their own, and
their merged findings are the rows whose id starts with P. The plan of
release 2.1 was read once more by a reader with no part in it. It had no
serious finding, three medium and two minor, and they are the rows whose
id starts with Q. The plan of release 3.0, the compact derivative, was read
by one reader with no part in it, from the requirements and the plan alone.
It had two medium and three minor findings, the rows whose id starts with
A. Every finding below was worked through on a concrete case
and the plan was changed as stated. The last column names the testbench run (``+test=NAME``) or the flow run that
covers the case. Rows whose id starts with T come from warnings of the tools
on the RTL, and rows whose id starts with E from defects found after a
release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a vertical blank of about 4,600 cycles, row 0 of the next frame is
       written into the history ring while the last row of the old frame is
       still read; one memory then needs two reads and a write.
     - high
     - The history write always has port A. The only read that can meet it is
       of the slot being written, which holds a row of another frame and is
       absent from the box, so that read is not issued.
     - vblank (blanks of 0, about 2,000 and about 4,600 cycles)
   * - R2
     - The 16 matrix words take at least 640 ns of APB writes; a start of
       frame after the eighth write would fit a frame with half an old and
       half a new matrix.
     - high
     - An apply commits the staged set as one; the staged registers are frozen
       while PENDING and the holding copy while LOADING.
     - apply_race, config, apb_regs
   * - R3
     - A strong linear indication at the end of frame f leaves large column
       averages, and the clean row 0 of frame f+1 is flagged. After reset the
       averages memory is random.
     - high
     - On a frame's first band row the linear detector writes the initial
       averages from that row and ignores the read data. Rows before the first
       start of frame after reset are discarded.
     - vblank (linear indication, then a clean frame), reset_live (which also
       replays the reset_pix case)
   * - R4
     - A band buffer turned R90 to fit the north row would have its Metal4
       supply bars parallel to the Metal5 straps and stay unpowered.
     - high
     - The band buffer always sits in the core, unrotated (R0), north of the
       band path. The north row holds only the window buffer and the averages.
     - floorplan target check, grid check of the sign-off run
   * - R5
     - With no vertical blank, rows of the old frame still in flight would be
       fitted and thresholded with the next frame's set.
     - medium
     - Each stage loads a new set only for the first row of the frame that
       took it, carried as a flag with that row.
     - config, vblank
   * - R6
     - A 2,000-cycle pause inside a frame makes a row write its slot after
       the output reads of an earlier row; lines of 1,000 pixels overflow the
       output queue.
     - medium
     - The input checks line length, gaps, blanking (32 cycles) and the period
       (at most 1,948 cycles inside a frame); a failing line is discarded with
       the rest of its frame.
     - periods, input_errors
   * - R7
     - A prediction of -1.5 pixels wraps to 4,094.5 in unsigned 12.6 and the
       window jumps to the right end.
     - medium
     - The filtered and predicted centres saturate to [0, 1,279] before any
       clamp; the window start is computed signed and clamped.
     - seam_edges
   * - R8
     - Reads up to column 130 would take column 0 of the neighbouring row
       from the other half of a history memory.
     - medium
     - Only columns 0 to 127 are read; columns outside the band count as
       absent.
     - vblank (indications at band columns 0 to 2 and 125 to 127)
   * - R9
     - The residual burst bounds subtracted the read depth twice and ignored
       the finished solve.
     - medium
     - 190 <= W < 733, W = 600, derived in the specification.
     - workload, periods (latency asserted on every row)
   * - R10
     - Slow-corner hold on SRAM data and mask inputs is 1.03 to 1.2 ns; a
       0.4 ns early SRAM clock leaves about -0.5 ns.
     - medium
     - SRAM clocks about 0.8 ns early at the slow corner, delay cells for the
       rest, budgeted from the Liberty.
     - hold at both corners in the sign-off run (after clock tree)
   * - R11
     - The apb_clk domain has about 450 flops, so one chain on it cannot lie
       within 10% of seven pix_clk chains of about 650.
     - medium
     - The seven pix_clk chains are balanced within 10%; the apb_clk chain
       holds its whole domain.
     - scan target check
   * - S1
     - No starting centre is defined; a seam at column 300 with the window at
       512 to 767 gives a zero contrast sum, the tracker coasts and never
       finds the seam.
     - high
     - TRACK_START is part of the staged set. At each start of frame the
       tracker loads it as the predicted centre with zero slope. A coasting row
       keeps its centre and zeroes the slope.
     - seam_edges (non-default start centre, flat plate)
   * - S2
     - An APB reset during an apply could leave the detectors without the new
       set while the fit has it, or change staged bits while the pixel domain
       samples them.
     - high
     - The set is copied into one pixel-domain holding copy, committed only if
       the request is still present three cycles after sampling, and loaded by
       every stage from that copy, which an APB reset neither clears nor
       cancels.
     - reset_apb (APB reset at each apb_clk offset of the handshake)
   * - S3
     - A pixel reset drops the configuration while PENDING falls as after a
       completed transfer, and the host cannot tell.
     - medium
     - A pixel reset returns the active and holding copies to the reset values
       and sets DEFAULTS, which stays until an applied set has been loaded by
       every stage. An apply is taken after the reset unless the holding copy
       had already taken it, which can happen while PENDING still reads 1.
       Such an apply is lost, and once PENDING is 0, LOADING 0 with DEFAULTS 1
       shows it.
     - reset_live (pixel reset while the detector streams), apb_regs
   * - T1
     - Synthesis warns that the six-entry output event queue of ``wdf_sched``
       is read through 3-bit pointers (``read_pointer_q``,
       ``write_pointer_q``, ``newest_q``) that could index entries 6 and 7,
       where simulation gives X and the netlist any value.
     - low
     - None in the logic. Each pointer resets to 0 and steps from 5 back to 0
       by compare, and ``newest_q`` only copies the write pointer, so no input
       takes one past 5. An assertion in ``wdf_sched`` checks that all three
       stay below 6 in every cycle out of reset.
     - every bench run (the assertion), workload (six rows pending at the
       shortest period)
   * - E1
     - Release 1.0 weights the contrast at ``q(j) = j - 12``, but the middle
       box of ``K(j)`` is centred at ``j - 11.5``. A straight seam whose bead
       is symmetric about column 640 gives ``m = 40,928`` in every row, and
       ``xf`` settles at 40,928 instead of 40,960, 32 LSB west (reference
       model, default set, 60 rows; the same offset at columns 200, 333, 641,
       900.5 and 1,100).
     - medium
     - Release 1.1 adds 32 to ``m`` where the tracker forms ``e = m - P``
       (``base_offset_q``), which is the centroid at ``q(j) = j - 11.5``, in
       the same cycle. ``ID`` reads 0x57444602. Made as an ECO on the routed
       release 1.0 layout.
     - seam_edges with the straight-seam case of release 1.1 (settled centre
       error in the bench figure ``centre_error_max_lsb``), and the release
       1.1 sign-off
   * - E2
     - The contrast weight, the round score and the linear score were
       floored where every rounding is half up. Beat 2 of a frame's first row
       left with round score 7 for ``|B_2|`` from 960 to 1,023 (half up gives
       8), and a linear score of 0 for ``|S - L|`` from 4 to 7 (half up
       gives 1).
     - medium
     - The release 1.4 RTL adds 4, 64 and 4 before the three shifts, and
       the model and the cases do the same. ``ID`` reads 0x57444604. The
       layouts of releases 1.4, 2.1 and 3.0 were run again.
     - model tests, the rounding case in the config run (remainders at and
       above the half in all three quantities), and the three sign-offs
   * - E3
     - ``LOADING`` and ``DEFAULTS`` change at one ``pix_clk`` edge at the end
       of a load and crossed through two synchronizers. If the first stages
       resolve one ``apb_clk`` edge apart, a STATUS read at the end of a
       first load returns 0x4 (``PENDING`` 0, ``LOADING`` 0, ``DEFAULTS``
       1), which tells software that its set was lost.
     - medium
     - The APB domain passes the pair on only once both synchronizer
       outputs have read the same at two edges, one edge later than before.
       No Gray code serves, because a pixel reset takes every state to the
       reset state at once.
     - status_sync trains in the apb_regs run, and the same trains with a
       late-edge model in every synchronizer (``make
       low-power-status-skew``)
   * - G1
     - The 165 MHz port budgets were first given without the setup
       uncertainty, as 2.76 ns for a west input and 2.36 ns for an east
       output. The capture loses 0.22 ns of that, which leaves 2.54 and
       2.14 ns. The base grade's worst arcs (2.578 ns clock to output on
       ``seam_out``, -0.44 ns pixel input setup) leave about 1.2 ns of each.
     - low
     - The specification gives 2.54 and 2.14 ns, and the same for the scan
       ports in function.
     - sign-off's port budget and slack checks on the release 2.0 layout
       (``signoff/wdf_165.toml``)
   * - G2
     - The 5.7 ns bound binds in shift too, since the shift constraints read
       the same crossing constraints. The base grade's worst shift path,
       ``apb_rst_n`` to the clear pin of ``u_apb.lin_thr_q[1]`` under
       ``test_mode``, takes 5.395 ns (5.512 ns with fill), so its slack falls
       from +1.605 ns to about +0.31 ns (+0.19 ns with fill).
     - low
     - The ``test_mode`` net of ``apb_rst_n`` gets a shallow fanout tree, and
       its slack is read at the first placement.
     - shift timing of the sign-off run, and timing with fill on the views'
       SPEF
   * - G3
     - The first SRAM read margin of 0.9 ns derated ``DOUT`` but not the
       clock paths and took the nominal 0.8 ns lead. With the measured
       0.72 ns lead, both clock paths derated and the capture flip-flop's
       0.32 ns setup at the slow corner, a 256x32 read keeps about 0.5 ns
       (0.7 ns on a 256x16).
     - low
     - The specification gives the read budget with the measured spread of
       the early SRAM clock and the clock derates at both corners.
     - setup at the slow corner in the sign-off run on the release 2.0
       layout
   * - P1
     - A gate on the tracker enabled by the search window misses the
       line-start clears at pixel 0 (``weight_first_q`` clears
       ``weight_sum_q``, ``product_first_q`` clears ``moment_sum_q`` a cycle
       later), so from the second row of a frame each row's sums start from
       the last row's totals, and the sums trail the window by 2 to 4 cycles,
       which a window ending on pixel 1,023 cuts off. With the valid flags
       behind the same gate, ``win_valid`` holds 1 and window buffer port A
       rewrites address 255 for about 1,056 cycles a line (about +3.6 mW).
     - serious
     - Only data registers may be gated, each with its own load condition
       widened over pixel 0 and its trailing stages, and the valid and first
       flags stay on the free-running clock. Release 1.4 leaves the tracker
       on its release 1.3 clocks, because gating coverage and the SRAM ports
       saved more than the 2.3 mW target without it.
     - side-by-side runs of the release 1.3 and 1.4 RTL with the window at
       0, 500 and 1,024 and with coasting rows, and the unchanged testbench
   * - P2
     - The SRAM estimate of 1.5 mW counted the three write-only A ports,
       whose ``REN`` is already 0 and whose capture flip-flops synthesis
       removes, and left out the idle ``WEN`` edges of those ports (0.49 pJ).
       208 capture flip-flops and 11 read ports remain, and a load-enable
       mux saves nothing.
     - medium
     - A clock gate per read port enabled by the registered read, ``REN`` as
       an access with ``we`` low and ``WEN`` as an access with ``we`` high,
       estimated at 1.2 to 1.3 mW.
     - power breakdown by register class before and after (record
       "Release 1.4, power recovery of the 135 MHz grade")
   * - P3
     - The clock tree lever assumed that gating takes leaves off the tree
       and that the 0.22 ns setup uncertainty leaves room for skew. Gated
       flip-flops stay leaves, each gate adds a level, and sign-off adds the
       uncertainty on top of propagated clocks. Fast-corner hold keeps
       +0.066 ns at 0.205 ns of skew (+0.055 ns with the hand-off SDC), so
       about 0.07 ns more skew turns such paths negative.
     - minor
     - The tree's own saving is counted from buffer sizes, clusters and wire
       alone, skew is bounded by the measured fast-corner hold, and delay
       cells that repair adds are counted against the lever.
     - clock tree figures before and after, and sign-off hold at the fast
       corner
   * - P4
     - ``REN`` on the read ports and ``WEN`` on the write-only ports turn
       from constants into timed pins at the early SRAM clock, inside the
       hold window that set the 0.8 ns early clock.
     - minor
     - They get the hold check and delay cells of ``MEN``. On a read-only
       port ``REN`` and ``MEN`` are the same function.
     - sign-off hold at both corners, SRAM input class of the path report
   * - P5
     - The SRAM wrappers have no reset input, so a capture gate inside one
       cannot follow the rule that a gate is open while its domain is in
       reset.
     - minor
     - Each wrapper takes its domain's reset, which opens its capture gates
       and clears its read flags.
     - four-state reset check on the routed netlist and the reset tests of
       the unchanged testbench
   * - P6
     - The plan's timer group is about 23 flip-flops (0.1 mW), the output
       unit is already gated and ``time_q`` counts every cycle. The setup
       floor's 0.12 ns is the gap between sign-off and the views' SPEF with
       fill, not the fill alone (0.08 ns). No sign-off check measures the
       one-point density margin, and release 1.3's Metal2 (35.31% against
       35%) misses it.
     - minor
     - The timers stay ungated. The floor's wording is corrected and the
       floor stays at 0.25 ns. A script of the project's own reads the margin
       from the density run's report, and the Metal2 fill shapes of release
       1.4 are widened.
     - power breakdown before and after, and the density margin report of
       the release 1.4 density run
   * - Q1
     - Sign-off's power report takes ``MEN``, ``WEN`` and ``REN`` as
       independent pins, and with release 1.4's SRAM controls it reads the
       power low, 14.61 mW against 17.40 mW by access at 135 MHz and about
       3.4 mW low at 165 MHz (estimate). With ``power_mw`` at most 22.8 mW as the only
       bound, a layout of about 26 mW by access would pass. One of 24.0 mW
       by access reads about 20.6 mW.
     - medium
     - The figure by access is the binding one. ``low_power/sram_power.py``
       holds it to 22.8 mW and fails the release's own checks above it. A
       miss stands as a pending row with its figure, and the README gives
       both figures. Sign-off judges only its own figures, so the figure by
       access cannot be one of its locked goals, and ``power_mw`` stays as
       the second bound.
     - the release run's own checks (``make low-power-165-tables``)
   * - Q2
     - ``apb_clk`` runs at 50 MHz in both grades, and its share of release
       1.4's saving does not scale with ``pix_clk``. Release 1.4's sizing had
       +1.1 ns of slack that release 2.0 (+0.529 ns) does not have. Scaling
       the whole saving by 165/135 gives a margin by access of about
       1.3 mW, where the estimate lever by lever gives about 1.0 mW.
     - minor
     - The specification estimates lever by lever from release 2.0. Only the
       ``pix_clk`` shares scale, the staged registers and their ``apb_clk``
       tree cells keep their 1.00 mW, and sizing is estimated again at
       6.061 ns (no saving).
     - power breakdown by group, unit and register class before and after,
       on the sign-off reports of releases 2.0 and 2.1
   * - Q3
     - The tracker's data registers outside the search window are the only
       lever left (about 2.6 mW at 165 MHz, estimate). Gated by their own
       release 1.3 load conditions they close only in the 32 blanking cycles
       of a line (about 0.06 mW). The plan allowed an RTL patch only for a
       path that the layout cannot close, so a miss by access had no lever
       that works.
     - medium
     - The fallback is a new window enable in a further RTL patch, built as
       row P1 requires. The valid and first flags stay on the free-running
       clock, the data registers are gated by the window widened over pixel
       0 and the trailing stages, and the gate of the box sums opens exactly
       at the window start. A power miss is a reason for such a patch. Its
       setup cost in the tracker is read at placement.
     - side-by-side runs of the release 1.4 RTL and the patched RTL in every
       cycle at every output port, if the patch is built
   * - Q4
     - The +0.25 ns setup floor took 0.08 ns for the fill from release 1.3.
       With release 1.2's lighter fill, release 2.0's worst shift path lost
       0.15 ns between sign-off and the views' SPEF with fill at the
       corners' RC (0.03 ns on the nominal views' SPEF), and release 2.1
       takes release 1.4's heavier Metal2 fill.
     - minor
     - The floor stays. Timing with fill on the views' SPEF at both corners
       in both modes must show no negative slack, and the gap is measured
       on the filled layout of release 2.1.
     - timing with fill of release 2.1 (``make low-power-165-fill-timing``)
   * - Q5
     - A gate that is open while its domain is in reset takes the reset in
       its enable. Under ``test_mode``, ``apb_rst_n`` reaches the enable of
       the APB staged registers' gate against the 5.7 ns bound, timed to the
       gate's own clock, which arrives ahead of its registers' clock. The
       endpoint is not at risk, since release 2.0 had +3.73 ns on this reset
       at placement, after the fanout tree of its net.
     - minor
     - The endpoint's shift slack is read at the first placement.
     - shift timing of the sign-off run, and the path classes at placement
       (``make low-power-165-paths``)
   * - A1
     - Nothing but Metal5 crosses a macro, so the history channel's nets
       (about 190: 128 capture outputs, write data, addresses, enables,
       clocks and scan) leave only by its west mouth if the gap between the
       upper pair is a hard blockage. A capture flip-flop under history 3's
       ``B_DOUT[15]`` then routes about 1.49 mm to a round detector above
       the block (about 0.95 mm at worst in release 1.0), and the channel
       must be at least 50 um tall.
     - medium
     - The gap between the upper pair carries a placement blockage only and
       stays open to routing, with the round detector above it. The channel
       height comes from the nets that leave by each exit and is written
       into the flow configuration (59.59 um). The plan's 20 to 30 um of gap
       was widened to 48 um, and the block stands 30 um off the east core
       edge, because the global route showed 63 nets leaving north through
       a 30 um gap (record "Release 3.0, the compact derivative").
     - global route straight after the macro and slice placement, and the
       placed timing of the SRAM read class (``make compact-paths``)
   * - A2
     - The slot gives about 67% starting utilization, and the project's
       target check holds a placement between the flow's utilization setting
       and 70%. Wired in unchanged, release 3.0 fails it, or the check is
       loosened without a reason.
     - medium
     - The 53% rule stays that of releases 1.0 to 2.1. Release 3.0's
       utilization (66%) and the target check's ceiling (80%) are set in its
       own flow configuration, with the slot as the reason. Utilization is
       not a sign-off limit.
     - the target check on the release 3.0 placement and routed layout
   * - A3
     - The east edge check left out the column averages in the north-east
       corner. 828 - 137 - 274 - 40 - C >= 260 um leaves the channel height
       C between about 50 and 117 um, and a 151 um tall 40-bit slice column
       cannot stand over the history block at mid-height.
     - minor
     - The specification derives the whole east edge stack, and the 40-bit
       moment columns lie west of the block.
     - the slice check and the pin table of release 3.0
   * - A4
     - The channel rows (about 43k um2 at 50 um) hold only about 10k um2 of
       history cells, so the free-row density after routing is about 71%,
       not 68%.
     - minor
     - The figure leaves the channel out, and the target check measures it.
     - the free-row density of the target check, in the release record
   * - A5
     - The requirements share the IR limit between the levels of a
       hierarchy. The block is flat.
     - minor
     - Its 3% per rail is its share at its TopMetal1 pins, and the chip's
       drop comes on top, as the integration notes say. The specification
       states the share and the feed points assumed on the new outline.
     - sign-off's IR check with the feed points of
       ``signoff/wdf_compact_block.toml``
