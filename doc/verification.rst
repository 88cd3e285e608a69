Benue-HOG verification
======================

The reference model (``model/hog_model.py``) follows the specification's arithmetic
step by step, and its generator writes the vectors of the top-level testbench into
``tests/cases/``. The testbench ``tb/hog_tb.sv`` was written from the specification and
the interface, without reading the RTL; its ``resetkeep`` run and the two checks named
after the run table were added later from the interface's Reset and Memory test
sections, with the RTL known. It drives the pixel stream with random gaps,
checks every level beat and every detection record against the model, and checks the
stream rules, the reset rules and the memory-test latency on its own (not while
``scan_en`` is high, see Not covered yet).

Top-level runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=workload``
     - 960 x 260, every window reported; prints ``FIGURE cycles_per_block`` over 16 whole
       block rows and ``FIGURE columns``; gives the activity for power; the level
       output's last beat leaves as soon as the last output row is complete
   * - ``+test=backpressure``
     - Stalls of hundreds of clocks on ``lvl_tready`` and ``det_tready``, apart and
       together
   * - ``+test=config``
     - New registers and weights between levels, dropped and overlapping packets
   * - ``+test=edges``
     - Full width with strong edges at both sides (design review, R13)
   * - ``+test=partial``
     - Partly filled last groups at every alignment of a group to a P word (design
       review, R3)
   * - ``+test=height``, ``+test=rowcut``
     - Too many and too few rows, and a cut last row (design review, R11)
   * - ``+test=reset``
     - Resets of 3 clocks from random points, ``rst_n`` falling at several points of a
       clock and in every phase of a transfer on each stream, a transfer in the first
       cycle after reset, the reset record, and resets in a weight load and in a level
       followed by a clean level (design review, R9, R10 and S1)
   * - ``+test=bist``
     - Every macro written and read back through the memory-test bus, ``pix_tready``
       held low, weights reloaded, then a clean level (design review, R12)
   * - ``+test=bistreset``
     - A reset falling in the middle of memory-test writes, which go on while the
       internal reset is asserted. The words written then read back unchanged in a second
       memory test, and a level after a weight reload matches the model
   * - ``+test=testmode``
     - ``test_mode`` raised and lowered with ``rst_n`` low. In ``test_mode`` the first
       transfers after reset come exactly two edges sooner than through the synchronizer,
       a falling ``rst_n`` clears the outputs by the next edge, and a whole session
       matches the model. Scan shift and capture with random inputs follow, and after a
       reset and a weight reload a level matches the model
   * - ``+test=resetkeep``
     - A memory-test read of a macro, with a write of the same word on the edge before
       it, overtaken by a reset whose ``rst_n`` is first sampled low 2 to 6 edges after
       the read: ``bist_dout`` is 0 on every edge of the internal reset. Then the
       ``queued_write`` case: a one-word weight write presented right behind a 64 x 128
       level, and a reset 16 to 2,000 clocks after the level's last beat. The DMA sends
       the write again after the reset only if the port had not taken all of it before
       ``rst_n`` was first sampled low, and all 473 weight words read back through the
       memory-test bus. Last, the same write with other data on the idle engine, with
       ``rst_n`` first sampled low on the edge after its last beat was taken

Every run also checks that a packet's first beat is taken only once the previous level
has left ``lvl_`` and ``det_``, and that the outputs are held from the first edge on
which the internal reset is asserted.

``make frame`` streams a full 960 x 540 frame and its four pyramid levels and compares
every beat with the model, outside sign-off.

Project checks
--------------

Each check that the project writes must be seen to fail on a bad input. The table gives
the bad input that each one failed on, or says that it has not been seen to fail yet:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that it failed on
   * - ``tb/hog_tb.sv``
     - A corrupted expected record (``det_ beat 2: expected ..., got ...``); a
       rescaler whose last-row flag is stuck at 0 (the workload fails). Scratch copies
       of the RTL in which a reset leaves memory test on (``bistreset`` reads back the
       words written in reset), and in which ``test_mode`` does not bypass the
       synchronizer, bypasses it one edge late, stays in effect after ``test_mode``
       falls, or opens the input stage's clock gates (``testmode`` fails on each).
       The RTL of release 1.2: ``resetkeep`` fails on it (``bist_dout`` not 0 on the
       first edge of the internal reset for each of the five reset points, and W word
       311 read back with its old word), and the check on first beats fails its
       ``backpressure``, ``config``, ``partial``, ``reset`` and ``bist`` runs.
       ``tests/bist_latency_bad.sh`` builds three broken copies of the memory-test mux
       (the earlier E+3 latency, no hold of the south word, ``bist_dout`` cleared a clock
       late) and requires the ``bist`` run to fail on each; CI runs it
   * - ``scripts/xcheck.sh``
     - An undriven ``scan_out`` in a scratch copy of the RTL, a missing file, and the
       memory-test read mux before its select had a reset
   * - ``scripts/check_floorplan.py``
     - ``tests/cases/floorplan_mirrored_macro.json`` (W mirrored); CI runs this case
       and requires the failure. ``tests/floorplan_capture_bad.sh`` moves one W capture
       register 100 um from its pin, drops one L0 capture register and moves the P1
       capture clock gate 100 um, and requires each copy to fail for its own reason
   * - Flow stages
     - Scratch copies with an unconstrained endpoint, an SDC name that matches
       nothing, an overlapping macro, a mirrored (MY) macro, an unconnected
       ``VDDARRAY!`` pin and a floating Metal5 strap each stopped the flow
   * - Unit testbenches in ``tb/unit/``
     - Each has a run with a deliberately wrong expectation that must fail; the
       runners report an error when it passes. On the RTL of release 1.2 the input
       bench fails (a first beat taken at the port while the engine was busy), and so
       does the memory-test bench (``bist_dout`` not 0 in a reset asserted 1 to 5 edges
       after a read)
   * - ``scripts/scan_shift.sh``
     - ``tests/scan_shift_bad.sh`` makes three broken copies of a netlist (one chain
       relinked to another's input, one cut, one flip-flop that does not shift) and
       requires each to be rejected for its own reason; CI runs it on the placed netlist
   * - ``scripts/rf_net_length.py``
     - ``tests/rf_net_length_bad.sh`` routes the small block in
       ``tests/cases/rf_net_length_long.*``, whose read net is 932 um long, and
       requires the check to reject it routed and unrouted and to pass it under a
       2,000 um limit; CI runs it
   * - ``scripts/clock_report.tcl``
     - The tree of run r06 before the fanout split, with three clock nets of 16 loads,
       failed it. The final database of run r10 fails it on a register skew of 1.336 ns
       and the W advance of 0.637 ns. A scratch copy of run r10's tree database with the
       W capture gate's output cut fails it with no registers behind that gate. The
       final database of run r16, built before the SRAM branches, fails its branch
       check for all seven macros (no buffer shared between a macro's clock and its
       capture and launching registers). A tree database that the clock-tree stage of
       commit 5f54770 built on run r16's placement at 4 threads (its log lines match run
       r17's), with one scheduler register moved onto W's branch, fails it at the fast corner on a branch that clocks one
       other register
   * - ``scripts/branch_picture.py``
     - The final database of run r16 stops it with no branch buffer found
   * - ``scripts/stage_counts.py``
     - A scratch copy of run r10's tree database with one scan input moved to a NAND
       output stops it with an error on the unparsed scan link
   * - ``flow/gds.py``
     - ``tests/gds_check_bad.sh`` drops one via from the final DEF and adds a missing-LEF
       line to the stream log, and requires the check to pass the streamed GDS and
       reject both; ``make signoff`` runs it after the views
   * - ``scripts/views_check.py``
     - ``tests/views_check_bad.sh`` breaks eight views of the built block (a TopMetal2
       obstruction and a missing pin in the LEF, a west pin on Metal2, an unknown cell
       in the netlist, a Liberty view without a pin, a TopMetal2 shape in the GDS, an
       unknown SPEF net and an SDC name that matches nothing) and requires each to be
       rejected for its own reason. ``make signoff`` runs it after the views, and in runs
       r14 to r16 it rejected all eight
   * - ``scripts/pin_table.py``
     - ``tests/pin_table_bad.sh`` writes a small abstract and ten broken copies of it (a
       port without a layer, a pin without a port, a layer without a rectangle, an
       unparsable line, a rectangle with three numbers, a pin off the edge, two
       overlapping pins, no supply pins, a file cut short, a missing file), and requires
       the table from the good one and a rejection with no table for each broken one; CI
       runs it
   * - ECO limit report (``flow/eco.tcl``)
     - ``tests/eco_limits_bad.sh`` feeds the ECO's limit report made-up reports in nine
       cases: a good report, an empty one with no pin over, an empty one while the timer
       counts pins over, a violation outside a section, an unparsed line, pins listed
       while the timer counts none, an empty list with a worst pin just over its limit, a
       worst-pin report it cannot read, and a failing report command. It requires the
       right count from the first two and the just-over one and a stop on each of the
       other six. It failed against the former ``with_output_to_variable`` call, which
       the limit reports of runs r10 to r12 used, and its good case stopped on the
       worst-pin reading until the made-up verbose report went in; CI runs it
   * - ``scripts/antenna_strict.sh`` and ``scripts/antenna_report.py``
     - ``tests/antenna_strict_bad.sh`` writes three small layouts with
       ``tests/cases/antenna_cases.py``: an NMOS gate of 0.2 um2 behind a Metal1 wire at a
       ratio of 400, the same at 210, and the first with a 1 um2 diffusion contacted to the
       wire. It requires the check to reject the first, pass the second with its gate
       listed at 210, pass the third with no gate listed, and reject a missing GDS. CI and
       ``make signoff`` run it
   * - ``scripts/crossing_nets.py``
     - Not yet seen to fail. It counts the nets by gap and judges no limit. It stops
       when a macro is missing or a net has no global-route guides, but no bad-input
       test exists yet
   * - ``scripts/power_sources.py``
     - Not yet seen to fail. ``make signoff`` compares its output with
       ``signoff/hog.power.toml``, but it has not yet been run on a changed grid

Mutants
-------

The sign-off command's mutant check passes in runs r14 to r16, r18, r19, r23 and r24.
On the RTL of releases 1.0 to 1.2 each caught 30 of 30 mutants in its main draw, with two
more proved equivalent and one set aside, and 17 of 20 in its control draw. On the RTL of
release 1.3 (run r24's release run, twelve runs) it caught 30 of 30 in the main draw,
again with two proved equivalent and one set aside, and 18 of 20 in the control draw.
The control mutants that survive are ones that no test at the ports can tell from the
design:

* ``u_gradient.u_cordic.stage_vote`` without its reset. Stale vote bits leave the
  CORDIC within nine clocks of a reset, before any level can start, and the next
  ``level_start`` clears the accumulator's column state.
* ``u_cell_accumulator.level_done`` stuck at 1 in the logic of ``level_cell_rows``.
  The value it loads is the one that the level ends with, and nothing reads it before
  ``cells_final``.
* ``u_normalizer.rf_write_enable`` stuck at 1 (drawn on the RTL of releases 1.0 to 1.2,
  not in release 1.3's draw). The data and quad registers load only with a real write,
  and the entry register moves only when the next block starts in a half that is free,
  so the extra writes repeat the last quad or put it into the entry being filled, whose
  quad is written again before its group is offered.

These are readings of the RTL and not proofs. The mutant check could not decide them.

Four edits of the input stage's port logic were also run by hand on scratch copies
against the input unit bench and the twelve top-level runs. With ``pix_tready`` no
longer held low between packets, five top-level runs and the input bench fail. Without
the empty-buffer term or without the term for a level starting on the edge, only the
``config`` run fails, on the level of one beat that ``config_between`` carries for this
purpose. With ``port_expect`` following ``pix_tlast`` alone (no beat treated as dropped),
every run passes. That copy differs from the design only after a beat that the framer
drops, where it takes the next beat one clock sooner, with the engine idle as before;
it then decodes the same packets at the same edges, so no port check can tell them
apart. This is a reading of the RTL, not a proof.

Coverage
--------

In the sign-off of runs r14 to r16, r18, r19 and r23 the eleven runs reach 99.4% of the RTL's
lines (1,248 of 1,256) and 99.1% of its branches (458 of 462). On the RTL of release 1.3
the twelve runs reach 99.8% of the lines (1,264 of 1,266) and 99.6% of the branches (469
of 471) in run r24's release run; the lines left are two in the CORDIC, and the branches
one in the normalizer and one in the CORDIC. The eleven runs of the bench of commit
a14170c reach 99.4% and 99.2% on the same RTL (1,258 of 1,266 and 467 of 471, run r24's
sign-off).

Not covered yet
---------------

The chains are stitched in layout, so in the RTL and the synthesized netlist ``scan_en``
only opens the clock gates. Sign-off's gate-level runs drive ``scan_en`` and ``test_mode``
from the testbench as on the RTL, since both are RTL ports. On the final netlist of run
r10 the ``testmode`` run therefore shifted every stitched chain in four bursts of 30 to
59 clocks, with capture clocks between (read from sign-off's gate-level logs and the
flattened netlist, not observed cycle by cycle). No output is judged in that window, so
the run shows that shift and capture leave nothing behind that a reset does not clear,
not what the chains carry, and captured values are compared nowhere. The gate-level logs
of later runs were not read again. Full-length scan shift through all 16 chains is
simulated on gate-level netlists by ``scripts/scan_shift.sh``: in CI on the placed
netlist, and in ``make signoff`` on the final one. The simulation has no delays, so it
shows the chains' connections and the clock gates' and reset bypass's behaviour in
shift, not shift timing, which the shift mode's timing covers.

The interface leaves open whether memory test goes on when ``bist_en`` is still high as
the reset ends, so the ``bistreset`` run lowers it while ``rst_n`` is low. It also leaves
open whether a falling ``rst_n`` in ``test_mode`` clears the outputs before the next
edge, so the ``testmode`` run checks them only after that edge.
