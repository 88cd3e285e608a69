Design review
=============

The findings below were raised against the specification before design work, again
later, and after the first full layout, when the clock budget, the rules for closing the
layout and the size estimate changed.
Each row gives the failing case that was shown, its severity, the fix, and the test or
run that covers it. Bench runs are the ``+test=`` runs of ``tb/hog_tb.sv``; layout runs
are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With five columns only three of eight register-file entries fill while five are
       scored, so a group takes about 1,345 clocks, 271 per block position against 200.
     - serious if five columns are chosen
     - Five columns only with a normalizer of at most 189 clocks a block and a two-block
       buffer; otherwise four
     - ``+test=workload``: 238.24 clocks per block position at ``COLUMNS = 4`` (sign-off
       of runs r14 to r16, r18, r19, r23 and r24); the register file has two halves of ``COLUMNS``
       entries, so five columns would get ten entries
   * - R2
     - The first block row needs 21 pixel rows, so a short workload counted from the
       first beat reads 260 clocks per block position.
     - moderate
     - The sustained figure is measured on full rows over whole block rows after the
       first, on at least 16 block rows; the fill counts in the frame time
     - ``+test=workload``; ``make frame`` (five levels in 30.85 ms, 3,624,914 clocks, on
       the RTL of release 1.3 at commit eb9a338; 3,624,901 clocks on the RTL of commit
       1b7fc99 in run r15)
   * - R3
     - Two window updates in one step that share a P0 word (windows 4 and 6 at offset
       (1,0) of group 1) overwrite each other with read, read, write, write.
     - moderate
     - Same-word updates of one step are merged into one read-modify-write
     - ``+test=partial`` and ``+test=workload`` compare every score with the model, at
       every alignment of a group to a word
   * - R4
     - The input stage takes one beat in about 30 clocks at level 0, not one in 8.
     - minor
     - No change in the design. The specification gives the clocks of each level
       (Processing) and the interface the pixels of a beat (Pixel format),
       from which the beat rate follows
     - Documentation only
   * - R5
     - Nothing crosses a macro row from north to south, and the first floorplan's 60 um
       channel had 119% of its vertical tracks in demand.
     - serious
     - A 150 um channel for the configuration bus and an east gap of about 334 um for
       the memory-test bus and the register-file writes
     - Run r03: no global-route overflow on any layer; run r06: units split across
       the middle row cost 1.3 mm detours, fixed by the band ratio; run r07: no
       overflow after the clock tree and repair, with the overflow table in its record,
       and 303 nets through the channel and 156 through the east gap by
       ``scripts/crossing_nets.py``; ``scripts/check_floorplan.py`` in CI
   * - R6
     - ``cells = 68000`` with the size check's factor of 1.5 allowed three times the
       specified size.
     - moderate
     - ``cells = 45400`` in the locked limits
     - ``size`` check of the sign-off command
   * - R7
     - 7,100 scan flip-flops alone are 0.45 mm2, so the cells are 0.72 to 0.77 mm2 and
       the placed count nears 40,000.
     - moderate
     - Revised area and outline, tie cells shared by up to eight pins, south band 1.7
       times the north band
     - Runs r01 and r03: 0.87 mm2 of cells with scan and 54,188 placed cells, more
       than this finding's estimate too; run r07: cells and area at every stage
       (``make stage-counts``), 58,903 cells and 1.05 mm2 at global route; run r09:
       59,801 cells and 1.063 mm2 after the closing ECO; run r10: 60,736 cells and
       1.078 mm2 after the closing ECO with its second repair round; run r16: 62,190
       cells and 1.109 mm2 on the final database; run r19, with the clock branches: 62,788
       cells and 1.122 mm2; run r23, with the buf_16 tree: 61,435 cells and 1.116 mm2;
       run r24 (release 1.3): 61,338 cells and 1.112 mm2
   * - R8
     - The SRAM read time was taken at the smallest slew and load; at 0.19 ns and 5 fF
       it is 6.48 ns, leaving about 1.0 ns to the capture register.
     - minor
     - Corrected budget; capture registers at the macro pins and the macro clock
       advance
     - The SRAM read paths in ``flow/eco.tcl``'s last report and the advance in
       ``scripts/clock_report.tcl``. In run r24 every advance lies within 0.411 to
       0.501 ns on the final extraction, and the read paths keep 1.46 to 1.57 ns at the
       slow corner (OpenSTA on the views' slow extraction, the worst path through each
       macro's read data; run r23: 0.433 to 0.512 ns and 1.45 to 1.57 ns; run r19: 0.351
       to 0.560 ns and 1.32 to 1.65 ns; run r16: 0.398 to 0.483 ns and 1.34 to 1.56 ns).
       Earlier runs kept
       0.63 to 1.07 ns at placement (r03) and 0.91 to 1.35 ns after the ECO (r10), where
       W led by 0.637 ns. In run r14 L1 led by only 0.138 ns
   * - R9
     - An asynchronous reset assertion clears ``pix_tready`` in mid-cycle, so the DMA
       counts a beat that the block dropped, and SRAM inputs move in their hold window.
     - serious
     - The reset is asserted and released through the synchronizer, at least 3 clocks
     - ``+test=reset`` (``rst_n`` falling at several points of a cycle and in every
       phase of a transfer, no beat lost or duplicated, W unchanged)
   * - R10
     - A weight packet cut by reset resumes at a data beat that a fresh input stage
       decodes as a header.
     - serious
     - ``pix_tuser[1]`` marks each packet's first beat, and after reset beats are dropped
       until one is seen
     - ``+test=reset`` (reset in a weight load and in a level, then a clean level)
   * - R11
     - The height register says 270 rows and the level has 269, so an engine that counts
       rows waits for row 270 while the next beat is a header.
     - moderate
     - TLAST alone ends a level; the height only sets the flags of the end-of-level
       record
     - ``+test=height`` (one row too many and one too few)
   * - R12
     - Raising ``bist_en`` while the columns read W switches the macro under them,
       against the datasheet's rule of no access one clock around the change.
     - moderate
     - The engine's accesses and ``pix_tready`` are held off while memory test is on and
       one clock around each change
     - ``+test=bist`` (every macro written and read back, weights reloaded, clean level)
   * - R13
     - With a ring stride of 120, pixels 956 to 959 vote into cell 120, which aliases
       cell 0 of the next ring row.
     - minor
     - Stride 128 and votes outside the level dropped
     - ``+test=edges`` (full width, strong edges at both sides)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A detection packet cut by a reset has no TLAST, and the next level's records
       continue it. The receiver across the interconnect gets stale and new records under
       one end-of-level record, and an interconnect that holds its grant until TLAST
       stays locked to the port.
     - serious
     - After every reset the detection output first sends an end-of-level record with
       TLAST and the ``reset`` flag; the receiver discards the packet that it closes
     - ``+test=reset`` (the first beat after each reset is the reset record)

Review after the first full layout
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - At the first estimate of 0.72 mm2 of cells the starting utilization would be 62% to
       72%, and a placed count of 55,000 to 58,000 is below the 61,338 cells of run r24's
       final database, even with its 1,966 hold-repair cells and 875 cells on scan links
       taken out (``scripts/stage_counts.py``).
     - serious
     - None needed in the design, whose outline already came from the frozen netlist's
       0.87 mm2 of cells (die 2,131.68 x 1,530.90 um at 56%). The specification's
       floorplan and size sections give these figures and about 60,000 placed cells
     - ``scripts/check_floorplan.py`` in CI (die outline and starting utilization); cell
       counts at every stage by ``make stage-counts``; run r24: 61,338 placed cells on the
       final database (run r23: 61,435; run r19: 62,788; run r16: 62,190; run r10: 60,736)
   * - A2
     - A clock gate leads its own registers by its subtree, 0.5 to 1.8 ns under the
       fanout limit of 8, so a skew bound over register and gate pins together cannot be
       met, and a tree that balances gates with registers makes every gated register late
       by that much.
     - serious
     - Skew is taken over register clock pins only, gated or not. Gates are balanced
       through to their registers, and their lead is reported on its own line
     - ``scripts/clock_report.tcl`` on the extraction, with skew over register pins
       only and the gate leads on their own lines. In run r24 (release 1.3) the skew is
       0.448 ns on the final extraction at the slow corner, after the ECO's balance in
       each round, and the gate leads are 0.473 to 1.138 ns. Run r23 ended at 0.442 ns,
       run r19 at 0.447 ns,
       run r16 at 0.439 ns, runs r14 and r15 at 0.455 ns, and run r10 at 1.34 ns
   * - A3
     - The 3 ns insertion delay was taken to come out of the detection output's 4.3 ns
       budget.
     - none, not a fault
     - No change. The port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival`` in ``constraints/hog_func.sdc`` and ``hog_shift.sdc``), so
       the insertion delay cancels
     - Sign-off's ``clocks`` check holds the port registers near that mean. Run r24: every
       port register within 0.17819 ns of the mean arrival of 3.008 ns (slow corner,
       ``func``), against 0.5 ns (run r23: 0.20012 ns of 2.993 ns; run r19: 0.13469 ns of
       3.889 ns)
   * - A4
     - The SRAM advance is stated against the capture registers, but hold at the macro
       inputs depends on the registers that launch into it. A launching register 0.5 ns
       ahead of the capture registers, with an advance of 0.3 ns, clocks 0.2 ns before the
       macro, and the hold need rises to 1.31 ns.
     - moderate
     - Each macro's clock, its capture registers and its functional launching registers
       are clocked from one branch of the tree, one branch for each of L0, L1 and W and
       one for each of the H and P pairs, which share 31 launching registers
       (``flow/branches.tcl``). The memory test's registers launch into up to all seven
       macros and stay on the main tree. The closing ECO feeds a macro's clock buffer
       from another net of its own branch when its advance over either set leaves 0.34
       to 0.58 ns
     - ``scripts/clock_report.tcl``: each macro's branch, failing on a missing or shared
       one, and the advance of each macro against both its capture and its launching
       registers. Run r24 (release 1.3): every macro on a branch that clocks only its own
       registers, 0.411 to 0.501 ns against the capture registers and 0.390 to 0.577 ns
       against the mean of the launching registers, 1,966 hold-repair cells. Run r23: 0.433
       to 0.512 ns and 0.487 to 0.565 ns, 2,002 hold-repair cells. Run r19:
       0.351 to 0.560 ns and 0.363 to 0.495 ns, 2,441 hold-repair cells; run r16, without
       branches: 0.398 to 0.483 ns and 0.384 to 0.535 ns, 2,241 hold-repair cells
   * - A5
     - A south band 1.7 times the north band puts the front end's growth at synthesis in
       a band that would run at 52% to 84% density.
     - moderate
     - None needed in the design, whose bands were already set from the synthesized
       areas, the south band about 0.9 times the north (``BAND_RATIO`` in
       ``flow/config.mk``)
     - Placement picture of run r12 (``runs/r12_placed.png``);
       ``scripts/check_floorplan.py`` holds the band heights to that ratio in CI
